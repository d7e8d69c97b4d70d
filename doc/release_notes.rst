Release notes
=============

==========  ========  ==========================================================
release     commit    what it is
==========  ========  ==========================================================
1.2         f3659e6   release 1.1's layout with a functional ECO of the
                      partition's power-state controller (R21)
1.1         82fa81d   release 1.0's RTL with the top's clock rebuilt
1.0         46d1961   the first release
==========  ========  ==========================================================

Release 1.2
-----------

Commit: f3659e6. Recorded by run 032 (``RECORD=1 make signoff`` on a
clean checkout of 7ac5b68 with the locked files beside it, the RTL of
release 1.1 among them) and released by run 033 on a clean checkout of the
release commit (``make signoff`` against the record, ``signoff run
--release`` on each level, ``make handoff``), in which every step passed and
both levels' final DEFs came out byte-identical to run 032's.

What changed:

- The power-state controller forgets the far end's width request tag once its
  own request is answered (design review R21; interface specification,
  section on width changes). A request whose copies were all lost, ended by
  the leader's crossed request, can no longer bring the follower back to the
  tag that the leader kept. The RTL of release 1.1 stays frozen in ``rtl/``;
  the change is a patch in ``eco/`` that the build applies to a copy
  (``make eco-rtl``), and a second design description of each level names
  that copy (R27).
- The change went into release 1.1's routed partition as an ECO: one OA21x2
  in front of ``far_known``'s D pin, fed by two decodes that release 1.1's
  netlist already had, with four nets routed again and no start cell moved
  (flow document, section "Functional ECO of the partition"; run 031). The
  partition has no spare cells, so the ECO adds a cell and routes on the
  lower layers.
- The top keeps its own layout of release 1.1 and takes the new partition's
  views and GDS. Flat hold timing with the new partition finds no new miss,
  so the mend stage for such a miss (``flow/mend.tcl``) ran only in its
  trial (R28, run 031).
- The protocol models carry the rule, the open run with loss now passes, and
  an answered-request check and a run with data and grants at both ends were
  added (protocol model check, R30). The partition bench has the R21 case
  with the partition as leader (R29), the two-end test the same case and
  lossy random rounds, and the top bench real far-end requests with lost
  copies and a both-in-REQUEST probe (R31).
- The build checks that release 1.1's layouts come out with their recorded
  digests at 8 layout threads before the ECO (``make base-check``).

Before and after
~~~~~~~~~~~~~~~~

From the ECO report and sign-off's reports (run 030 for release 1.1, run 032
for release 1.2). Flat timing's boundary paths read 3.2 ps less at SS in
release 1.2 because the port budgets' reference register moved (run 032);
the paths inside and the top's own slack are unchanged.

=====================================  ====================  ====================
figure                                 release 1.1           release 1.2
=====================================  ====================  ====================
cells added, removed, resized          \-                    1, 0, 0
nets routed again                      \-                    4
partition cells without fill and taps  20,853                20,854
partition cell area                    3,039.828 um2         3,039.930 um2
partition setup / hold, SS             +106.9 / +50.7 ps     +106.9 / +50.7 ps
partition setup / hold, TT             +254.3 / +32.8 ps     +254.3 / +32.8 ps
partition setup / hold, FF             +300.4 / +19.5 ps     +300.4 / +19.5 ps
worst path through the new cell        \-                    +177.7 ps setup (SS),
                                                             +62.1 ps hold (FF)
partition power on the workload        57.49 mW              57.49 mW
top setup / hold at sign-off           +59.1 / +4.0 ps       +59.1 / +4.0 ps
top power on the workload              356.92 mW             356.93 mW
flat timing, setup SS, hold SS and FF  +52.1, +11.7, +4.0    +48.9, +11.7, +4.0
largest change of a partition          \-                    0.01 ps
Liberty arc
partition LEF                          \-                    equal
=====================================  ====================  ====================

How to rebuild earlier releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's layouts are the base of release 1.2 and build from this
commit: ``make base-check`` builds both levels from the frozen RTL at
``PNR_THREADS=8`` and checks their final DEFs against release 1.1's digests.
Its own sign-off configurations are those of 82fa81d: check that commit out,
with the locked files of release 1.1 beside it, and run ``make signoff``.
Release 1.0 rebuilds from 46d1961 as described under release 1.1 below.

Release 1.1
-----------

Commit: 82fa81d. Recorded by run 029 (``RECORD=1 make signoff`` on a clean
checkout of f8cb641 with the locked files beside it, the testbench of release
1.0 among them) and released by run 030 on a clean checkout of the release
commit (``make signoff`` against the record, ``signoff run --release`` on each
level, ``make handoff``), in which every step passed and both levels' final
DEFs came out byte-identical to run 029's.

The RTL and the testbench are those of release 1.0. What changed is the
layout:

- The top's clock (design plan, section Clocking; run records 026 and 028).
  The feed's last net drives a root buffer for each branch, for each side's
  band clocks and for the top's own tree, each with repeaters on its way; each
  kind of wire runs on its own line of the north strip; the top's tree hangs
  on a root, branch and leaf of the same kind as the partitions' path in place
  of the chain of eight buffers back east; the band chains and the
  partitions' register reference are set on the routed top.
- Hold at the top is repaired on the routed and extracted top only, with a
  margin of 5 ps in place of 15, and the ECO stage can now mend an output
  port.
- The partition's placement holds each clock gate at the middle of the cells
  it clocks, where the tree builder puts it, the tree stage's setup repair
  takes out no buffers, and the route stage moves a buffer that drives a
  macro pin from the far side of the macro where the router leaves markers
  there (run record 027). Requirement 6 now holds at every stage.
- New reports: ``make clock-arrivals`` (arrivals by group over both levels,
  as flat timing counts them), ``make hold-buffers`` (the top's hold buffers
  by the endpoints they serve), and ``make pnr-top-skew`` gives the
  partitions' register mean besides the views' figure.

Before and after
~~~~~~~~~~~~~~~~

Figures of the top, release 1.0 (run 024) against release 1.1 (run
029), each from sign-off's report, the project's flat timing, ``make
hold-buffers`` or ``make cell-counts`` on that run's build:

=============================================  ====================  ====================
figure                                         release 1.0           release 1.1
=============================================  ====================  ====================
hold buffers at the top (flow and ECO stage)   14,364 and 379        7,355 and 0
their cell area                                1,164.20 um2          590.42 um2
pins that the ECO stage mends                  379                   0
the top's own power on the workload (the       13.90 mW              12.01 mW
top's 358.73 / 356.92 mW less six
partitions' 344.83 / 344.91 mW)
the top's own clock power                      3.60 mW               3.40 mW
top's worst setup and hold at sign-off         +8.3 and +7.2 ps      +59.1 and +4.0 ps
flat timing, worst setup (SS) and hold         +53.4, +29.0 and      +52.1, +11.7 and
(SS and FF)                                    +1.8 ps               +4.0 ps
top's placed cells                             48,601                41,096
   logic                                       17,637                17,502
   taps                                        6,006                 6,006
   clock buffers                               601                   590
   hold buffers                                14,364                7,355
   ECO buffers                                 379                   0
   port buffers                                6,195                 6,195
   repair buffers                              3,419                 3,448
top's standard-cell area                       4,882.1 um2           4,347.2 um2
six partition clock pins, spread (flat, SS,    14.4, 12.4, 11.3 ps   6.8, 6.0, 5.3 ps
TT, FF)
the same on the top's own timing               17.6, 15.9, 14.8 ps   7.9, 7.1, 6.3 ps
top's registers less the partitions' (flat,    +61.1, +37.4,         -4.5, -4.8, -4.3 ps
SS, TT, FF)                                    +25.7 ps
mean arrival at the top's registers, SS        922.0 ps              822.0 ps
top's clock skew (sign-off) and worst clock    50.0 and 53.1 ps      49.2 and 59.4 ps
slew (limit 60 ps)
=============================================  ====================  ====================

Every ``link_clk`` group arrives 34 to 119 ps earlier at SS than in release
1.0; the ``fab_clk`` registers, whose tree the trunk does not touch, 2.1 ps
later (run 029). The partition itself: setup +106.9 ps (was +71.2), hold
+19.5 ps, 57.49 mW, requirement 6 met at every stage; two of its 200 worst
paths now read more than 5% off in the wire check (signoff/pending).

Hold buffers that stay
~~~~~~~~~~~~~~~~~~~~~~

``make hold-buffers`` on run 029's top lists every group of hold buffers by
the endpoints it serves. Seven hold more than 100. The delay is that of each
chain at FF (median and greatest), and the slack is the worst hold slack left
at the group's endpoints with the chains in place:

=================================  =========  =======  ===============  =========
endpoints                          endpoints  buffers  chain delay, ps  slack, ps
=================================  =========  =======  ===============  =========
output ports ``phy*_tx_data``      1,433      2,959    38.8 / 56.9      31.3
partition pins ``phy_rx_data``     1,516      1,761    16.3 / 36.0      13.8
partition pins ``fab_tx_payload``  1,249      1,660    16.9 / 34.6      13.8
top registers, D                   195        445      32.0 / 67.1      17.6
top registers, SI                  132        158      19.5 / 82.8      10.0
output ports ``phy*_tx_lane_en``   73         158      39.0 / 44.4      31.9
partition pins ``phy_rx_lane_en``  92         110      16.7 / 24.4      14.7
=================================  =========  =======  ===============  =========

Why the clock cannot give them their delay:

- Ports and partition pins. Every port budget counts from the mean arrival at
  the registers, with a minimum delay of 0. A top output that a partition
  drives sees data launched at about that mean, and a partition input fed from
  a top input sees data that starts at it, so each needs its clock-to-output,
  port buffer and wire to cover the 8 ps of hold uncertainty and the flow's
  5 ps margin against its capturing register. Moving the top's registers
  moves the reference with them: earlier, the outputs gain and the inputs
  lose the same time, later the reverse. With the top level with the
  partitions (run 029) both sides get the least they can; release 1.0's
  offset of 25.7 ps at FF had put 8,584 buffers on the two output groups.
- The outputs' chains deliver more than they need: at the end the least
  slack among ``phy*_tx_data`` is 31.3 ps, about 26 ps above the margin, while
  the partition inputs end within one buffer of it (13.8 ps). The route
  stage's repair read them short on the same extraction; the cause is not
  found, and it is listed in signoff/pending.
- The reconvergence credit that the new root gives up between a partition
  and a band, or between the two sides' partitions (about 2.6 ps at FF,
  estimated, design plan, section Clocking), shows in no group: the
  registers' D and SI inputs, where it would fall, hold 603 buffers against
  1,939 in release 1.0 (1,081 and 858), and the partition pins' groups end
  within one buffer of the margin.
- Registers' D and SI. These are paths between the top's registers with
  little logic between them, mostly from the east region into the pipeline
  bands and along the scan chains. The band registers spread 457.5 to 494.6
  ps at FF, since each band hangs on a chain of its own whose last buffer
  drives all of its registers, so a path between two registers of the top
  can see up to 37 ps of skew that no single trunk setting removes.


Release 1.0
-----------

Commit 46d1961, recorded by run 024 and released by run 025 (README of that
commit). Both levels passed sign-off with the locked limits; the top's
registers came out 25.7 ps (FF) to 61.1 ps (SS) after the partitions', the
partition clock pins spread 14.8 to 17.6 ps on the top's own timing, and
requirement 6 missed at placement.

To rebuild it: clone the repository, check out 46d1961 in a clean checkout
with the locked files beside it, where the lock check reads them (those of release 1.0's
time: the same limits, and the testbench that the locked files now hold is
that commit's own), link ``build`` to an empty folder, and run ``make
signoff``; ``RECORD`` is not needed, since the record of run 024 is in that
commit. The layouts depend on the layout tool's thread count: with the
default ``PNR_THREADS`` of 8 they came out byte-identical to run 024's in run
025.
