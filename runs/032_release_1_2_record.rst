Release 1.2, the record run
===========================

``RECORD=1 make signoff SIGNOFF_THREADS=10 PNR_THREADS=8`` on a clean
checkout of 7ac5b68, with the locked files beside it, where the lock check reads them
(the limits and the RTL of release 1.1). It built release 1.1's layouts of
both levels from the frozen RTL, checked them against their digests, ran the
partition's ECO, wrote the top's release 1.2 files and signed off both
levels, in 92 minutes, sharing the machine for its first 38 with a run of
the test command (26 of 26 steps passed on the same commit)::

   base_check: 6 files equal release 1.1's, built at 8 threads
   mend check: flat hold of the final top with the new partition misses nowhere
   SIGNOFF PASS rll_link: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rll_top: 30 passed; not applicable: antenna, rebuilt, faults, record
   signoff: both levels and every own check passed

The lock check applied the locked limits and the 27 locked RTL files
(``0 of 29 locked files are missing or changed`` at each level). The frozen
tables passed at both levels: the partition's against release 1.1's final DEF
(placement, clock tree, ports, pins, pin order, outline) with 1 cell added and
4 nets routed again, within the goals of 4 and 12, and the top's 27 items
(netlist, placement, clock tree, ports, pins, pin order, outline and the base
layers from M1 to Pad). The ECO'd partition's DEF is the one of run 031
(``80e13b18``).

The rebuilt release 1.1 layouts, the ECO'd partition's DEF and the top's
release 1.2 DEF (``4a41c80e``) have the digests that an earlier record run of
the same sources gave on a machine since replaced, whose commits did not land,
and runs/signoff.csv came out equal to that run's, figure for figure.

=========================================  ==============  ==============
figure (sign-off's report)                 release 1.1     release 1.2
                                           (run 029)       (run 032)
=========================================  ==============  ==============
partition setup / hold slack               +106.9 / +19.5  +106.9 / +19.5
partition setup / hold, TT                 +254.3 / +32.8  +254.3 / +32.8
partition power on the workload            57.485 mW       57.485 mW
partition cell area                        3,039.83 um2    3,039.93 um2
partition placed cells                     20,853          20,854
partition coverage, lines / branches       98.1% / 95.6%   98.1% / 95.6%
partition mutants, main / control          26/30, 19/20    26/30, 19/20
top setup / hold slack                     +59.1 / +4.0    +59.1 / +4.0
top power on the workload                  356.92 mW       356.93 mW
top coverage, lines / branches             98.1% / 95.6%   98.3% / 95.8%
top mutants, main / control                27/30, 17/20    27/30, 19/20
static drop, partition / top               0.25% / 1.38%   0.25% / 1.38%
top clock skew / worst clock slew          49.2 / 59.4 ps  49.2 / 59.4 ps
=========================================  ==============  ==============

The partition's synthesized cell count, sign-off's ``synth_cells``, reads
13,774 against 13,867, since it now counts the patched RTL's reference
netlist; the layout keeps release 1.1's netlist and its 20,853 placed cells
plus the OA21.

Own checks
----------

Flat timing of both levels, scan shift of every chain at both levels with the
flow's and the kit's models, the target checks (13) and the four-state runs
passed. Flat timing::

   func SS setup worst slack 48.9 ps     (run 029: 52.1)
   func SS hold worst slack 11.7 ps      (11.7)
   func FF hold worst slack 4.0 ps       (4.0)
   shift SS hold 11.7 ps, shift FF hold 4.0 ps

Every path across a partition boundary reads 3.2 ps less at SS, setup and
hold alike, while the paths inside and the top's own slack are unchanged.
The port budgets count from a register at the mean clock arrival, which
sign-off's constraint helper picks; with the new partition's extraction the
pick moved from ``u_counters.g_link[4].g_counter[3].value[20]`` (883.0 ps at
SS) to ``u_link3/u_rx_conv.beat_data[174]`` (886.2 ps), and the boundary
paths moved with it. The extraction changed 182 of the partition's 22,006
nets, by up to 1.4 fF on the two nets that the OA21 now loads and by 0.05 fF
or less on the clock nets.
