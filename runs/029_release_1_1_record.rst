Release 1.1, the record run
===========================

``RECORD=1 make signoff SIGNOFF_THREADS=10 PNR_THREADS=8`` on a clean
checkout of f8cb641 (RTL of 51e1a00, the testbench of release 1.0), with the
locked files beside it, where the lock check reads them. It built both levels from the
sources, the partition with the settings of run 027 and the top with the
clock of run 028 and a hold margin of 5 ps, and took 52.9 minutes::

   SIGNOFF PASS rll_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rll_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat-timing: all 4 runs passed
   signoff: both levels and every own check passed

The lock check applied the locked limits and the locked testbench (3 of 3
items at each level). The partition's final DEF is byte-identical to the one
of run 027's last build, and the top's routed DEF after the ECO stage to that
of run 028's candidate R, both built at 8 threads.

Sign-off figures
----------------

=========================================  ==============  ==============
figure (sign-off's report)                 release 1.0     release 1.1
                                           (run 024)       (run 029)
=========================================  ==============  ==============
partition setup / hold slack               +71.2 / +19.7   +106.9 / +19.5
top setup / hold slack                     +8.3 / +7.2     +59.1 / +4.0
partition power on the workload            57.47 mW        57.49 mW
top power on the workload                  358.73 mW       356.92 mW
of it the six partitions                   344.83 mW       344.91 mW
the top's own power                        13.90 mW        12.01 mW
the top's own clock power                  3.60 mW         3.40 mW
top cell area (standard cells)             4,882.1 um2     4,347.2 um2
top placed cells without taps              42,595          35,090
partition placed cells without taps        20,762          20,853
static drop, partition / top               0.27% / 1.38%   0.25% / 1.38%
top clock skew (sign-off's figure)         50.0 ps         49.2 ps
top clock slew, worst (limit 60 ps)        53.1 ps         59.4 ps
top port skew at SS (limit 50 ps)          22.0 ps         11.2 ps
top mean register arrival, SS              922.0 ps        821.8 ps
partition clock skew                       23.3 ps         28.4 ps
=========================================  ==============  ==============

The top's clock slew rose to 59.4 ps at TT against the limit of 60 ps, at a
pipeline band register (``g_link[2].u_pipe.link_nak_repeat[8]``), whose band
hangs on the last buffer of its chain; it passes, with 0.6 ps to spare. The
partition's clock skew rose with the clock gates that now stand at their
registers (run 027).

Own checks: flat timing of both levels on sign-off's netlists and extraction,
setup +52.1 ps at SS (func), hold +11.7 ps at SS and +4.0 ps at FF (func and
shift), against +53.4, +29.0 and +1.8 ps in run 024. The target checks, scan
shift through every chain at both levels with the flow's and the kit's
models, and the four-state runs passed.

Clock
-----

``make clock-arrivals`` on this build's sign-off netlists and extraction
(flat timing of both levels), arrivals of the rising edge from the
``link_clk`` port, each register midway between early and late, in ps:

==============================================  ==================  ==================  ==================
group                                           SS, 1.0 / 1.1       TT, 1.0 / 1.1       FF, 1.0 / 1.1
==============================================  ==================  ==================  ==================
partition clock pins, mean                      534.9 / 478.8       401.7 / 355.8       323.6 / 285.1
spread of the six pins                          14.4 / 6.8          12.4 / 6.0          11.3 / 5.3
partitions' registers (24,306)                  860.9 / 826.5       632.9 / 604.4       500.0 / 476.2
top, east region below the strip (2,569)        916.4 / 822.4       662.7 / 598.5       517.6 / 470.0
top, east region's top rows (646)               917.8 / 823.1       666.0 / 601.1       521.7 / 473.4
top, pipeline bands (996)                       939.4 / 820.0       692.7 / 601.1       549.2 / 475.4
top, all ``link_clk`` registers (4,211)         922.0 / 822.0       670.3 / 599.5       525.7 / 471.8
top less the partitions' registers              +61.1 / -4.5        +37.4 / -4.8        +25.7 / -4.3
``fab_clk`` registers (87)                      122.2 / 124.3       83.8 / 84.7         62.1 / 62.3
==============================================  ==================  ==================  ==================

The release 1.0 column is run 026's, the same command on run 024's files
(the 2,565 and 650 registers of its split stand as 2,569 and 646 here).

The top's own timing with the partition views (``make pnr-top-skew`` with
``RCX_SPEF`` naming sign-off's extraction)::

   corner     pin_spread partition_regs     top_mean   top_offset partition_mean  mean_offset   top_spread
   slow              7.9          856.2        822.0        -34.2          826.4         -4.4         49.3
   typical           7.1          623.1        599.5        -23.6          604.3         -4.8         41.0
   fast              6.3          488.5        471.8        -16.7          476.1         -4.3         37.1

So the six partition clock pins lie within 5.3 to 6.8 ps in flat timing and
6.3 to 7.9 ps on the top's own timing, and the top's registers 4.3 to 4.8 ps
before the partitions' registers at every corner, as both count them. Every
``link_clk`` group arrives 34 to 119 ps earlier than in release 1.0 at SS.
The ``fab_clk`` registers, whose tree the trunk does not touch and which the
tree builder built again with the rebuilt east region, arrive 2.1 ps later at
SS, 0.9 ps at TT and 0.2 ps at FF: the one group whose insertion delay grew.

Hold buffers
------------

``make hold-buffers`` (FF, flow mode, on the ECO stage's extraction): 7,355
hold buffers, 590.42 um2, in 4,765 chains to 4,798 endpoints, none of them
the ECO stage's (run 024: 14,364 and 379 of the ECO stage, 1,164.20 um2). The
ECO stage found 9 endpoints under its 5 ps window and none under its 2 ps
target (flat hold at FF +4.0 ps before and after it)::

   eco_targets: func FF 9 endpoints under 5.0 ps, 9 pins, worst hold 4.0 ps
   eco_targets: func SS 0 endpoints under 5.0 ps, 0 pins, worst hold 11.7 ps

``make cell-counts``::

   cell_counts: rll_link placed 22698: logic 14579, taps 1845, clock buffers 295, hold buffers 4419, ECO buffers 0, port buffers 1101, repair buffers 459; fill and decap 19546, macros 8
   cell_counts: rll_top placed 41096: logic 17502, taps 6006, clock buffers 590, hold buffers 7355, ECO buffers 0, port buffers 6195, repair buffers 3448; fill and decap 98125, macros 6

Partition tables
----------------

The stage-margin table (``make pnr-link-margins``) is that of run 027, every
stage within its margin (placement 62.9, clock tree 32.3 and global route
16.4 ps of worst loss against 80, 50 and 30); the wire check gives a median
net capacitance ratio of 1.004 and two of the 200 worst paths more than 5% off
(1.073 and 1.099), listed in signoff/pending.
