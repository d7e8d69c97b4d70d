Release notes
=============

==========  ========  ==========================================================
release     commit    what it is
==========  ========  ==========================================================
1.4         ff753c2   release 1.3's outlines with seven faults of the RTL mended
                      and both levels laid out anew
1.3         3bf9c26   a new layout of both levels from release 1.2's function,
                      with the partition's layer settings, the top's clock
                      retuned and its hold repair mended
1.2         f3659e6   release 1.1's layout with a functional ECO of the
                      partition's power-state controller (R21)
1.1         82fa81d   release 1.0's RTL with the top's clock rebuilt
1.0         46d1961   the first release
==========  ========  ==========================================================

Release 1.4
-----------

Commit: ff753c2. Recorded by run 038 (``RECORD=1 make signoff`` on a clean
checkout of 32a2c98 with the locked files beside it) and released by run 039
on a clean checkout of the release commit (``make signoff`` against the
record, ``signoff run --release`` on each level, ``make handoff``), in which
every step passed and both levels' final DEFs came out byte-identical to run
038's. The test command passed all 24 steps on 32a2c98 and on bfa340e.

Release 1.4 mends seven faults of release 1.3's RTL that break a rule of the
interface specification or of the requirements with legal input, each at its
cause:

- a link reset shorter than a link clock: the top's pipeline stage of the
  grant toggle is held at its reset value while the core reset is low, so
  both sides of every handshake agree after any reset (top bench,
  ``+test=link_reset``);
- the predictors' wanted width reads standby while the link is in standby
  and holds a window's result only while the link runs at the width that
  result was made from (top bench, ``+test=standby``);
- a flit taken at the edge after a far-end reset's or a grant's drain has
  begun is counted in ``ev_dropped`` or waits for its ack before the width
  message (partition bench, ``+test=reset_far`` and ``+test=widths``);
- a far-end reset drops an unsent width message, so a request ended before
  its first copy gives its tag back (partition bench,
  ``+test=review_cases``);
- a NAK inside the window restarts the replay timer, and a rewind frees the
  slot of the data flits it drops but never that of an LCF in the pipeline
  (partition bench, ``+test=latency``);
- only a copy of the controller's own request starts its next repeat
  interval (partition bench, ``+test=review_cases``);
- no width message is written over before it is sent: a drain ends only when
  no width message waits, so an answer to a far-end repeat goes out before
  the first copy of the end's own request, and a copy that such an answer
  went ahead of is queued again as soon as the answer is taken (partition
  bench, ``+test=review_cases``).

``make cases-1-3`` runs each new case on release 1.3's RTL (``make
rtl-1-3``), where each must fail on its own check. The partition bench's
latency run also aims NAKs around an LCF at quarter width and checks the ack
that every flit carries, which catches a select that frees an LCF's slot on a
NAK, and its review run checks that a repeat answered as the answer to its
request is taken still gets an acknowledge of its own.

What changed besides the RTL:

- Both levels are laid out anew from synthesis with release 1.3's flow and
  settings, and both outlines are held: the partition's as before, and now
  the top's, whose own cells would have widened its east region by one site
  column (the east region runs at 55.3% in place of 55%).
- The partition's route stage moves a tie cell whose net into an SRAM pin
  is left with markers out to the pin's edge, as it did for buffers; on
  release 1.4's partition one tie of a replay SRAM's write mask kept three
  markers through every retry seed (run 038).
- The test command runs ``make rtl-1-3``, ``make rtl-1-3-bad`` and ``make
  cases-1-3`` in place of the checks on release 1.1's controller, which run
  at b44b77f and before, and of the functional ECO stage's bad edit.

Before and after
~~~~~~~~~~~~~~~~

Release 1.3 is run 036's build, release 1.4 run 038's, each from sign-off's
reports, the wire check, the stage-margin table, ``make hold-buffers``
(FF, flow mode, OpenRCX of the routed top before fill), ``make
clock-arrivals``, flat timing and ``make cell-counts`` on that build.

=============================================  ====================  ====================
figure                                         release 1.3           release 1.4
=============================================  ====================  ====================
median net capacitance ratio                   1.001                 0.998
median path delay ratio, 200 worst paths       1.005                 1.004
least to greatest path delay ratio             0.959 to 1.056        0.962 to 1.050
paths more than 5% off                         3                     0
stage losses, placement / tree / global        71.7 / 11.0 / 13.4    75.6 / 35.2 / 14.2
route (ps; margins 80, 50, 30)
partition setup, SS / FF                       +87.3 / +304.3 ps     +91.2 / +293.5 ps
partition hold, SS / FF                        +51.0 / +20.0 ps      +44.1 / +19.1 ps
partition power on the workload                57.39 mW              57.51 mW
partition cell area                            3,017.8 um2           3,063.2 um2
partition synthesized cells                    13,774                13,836
partition placed cells (without taps)          22,400 (20,555)       23,261 (21,416)
top setup, SS / FF (sign-off)                  +31.1 / +268.6 ps     +44.6 / +271.1 ps
top hold, SS / FF (sign-off)                   +9.5 / +3.0 ps        +17.4 / +2.9 ps
flat timing, setup SS, hold SS and FF          +30.3, +9.6, +3.7     +28.5, +19.8, +3.7
top cell area                                  4,023.8 um2           4,108.9 um2
top's own synthesized cells                    16,825                17,081
top placed cells                               37,407                38,409
   hold buffers                                3,397 (263.27 um2)    4,033 (318.91 um2)
   logic, clock, port and repair buffers       17,683, 574, 6,195,   17,943, 639, 6,195,
                                               3,552                 3,593
top's registers less the partitions' (flat,    -15.8, -8.1, -3.4 ps  -15.3, -14.4, -13.0 ps
SS, TT, FF)
six partition clock pins, spread (flat, SS)    4.1 ps                8.6 ps
``fab_clk`` registers, SS / TT / FF            124.4 / 84.8 / 62.4   120.9 / 82.6 / 60.7
top power on the workload                      354.96 mW             356.13 mW
top's worst clock slew (limit 60 ps)           54.0 ps               53.2 ps
=============================================  ====================  ====================

Every one of the partition's 200 worst paths is now within requirement 5's
5%, so that open item closes, and the ``fab_clk`` registers arrive earlier
than in release 1.0 (122.2, 83.8 and 62.1 ps). The top's registers now come
13.0 ps before the partitions' at FF too, outside the design plan's 10 ps at
both corners (signoff/pending, ``top-clock-level``); the trunk was not tuned
again for release 1.4. The top's hold buffers rose from 3,397 to 4,033,
nearly all at the partitions' phy and fabric inputs (2,051 and 1,549).

Release 1.3
-----------

Commit: 3bf9c26. Recorded by run 036 (``RECORD=1 make signoff`` on a clean
checkout of a17884d with the locked files beside it, release 1.2's function
as the RTL and the benches among them) and released by run 037 on a clean
checkout of the release commit (``make signoff`` against the record,
``signoff run --release`` on each level, ``make handoff``), in which every
step passed and both levels' final DEFs came out byte-identical to run
036's. The test command failed one step on 3bf9c26, the ECO stage's bad
edit, which still named cells of release 1.1's netlist; 25a8cbb rewrites
that case and changes no layout input, and the test command passed there.

What changed:

- The RTL is release 1.2's function: the controller's patch of ``eco/`` is
  folded into ``rtl/``, the design descriptions name ``rtl/`` again, and both
  levels are laid out anew from synthesis with release 1.2's floorplan, pins,
  macro places, grid and margins (R33). ``eco/`` keeps release 1.2's patch
  and edit as the record of that change; the patch must reverse exactly on
  ``rtl/`` (``make rtl-1-1``), and the cases that must fail on release 1.1's
  controller take it from the reversed copy.
- The partition's global route keeps back 65% of M2's tracks and 50% of M3's,
  from the wire-by-layer table of release 1.2's partition, and the wire
  values were fitted again on that routing (run 034, R34, R35). The wire
  check now times each worst path again through its own pins and edges, and
  writes the table.
- The top's clock trunk has a third repeater on the top's own way, and the
  band chains aim 40 ps early in place of 50 (run 035, R39).
- The top's hold repair on the extracted wires carries its 5 ps margin in
  the hold uncertainty and aims just under 0, so it no longer pads ends that
  already meet the margin, and the hold-buffer report reads the constraints
  after the wires (run 035, R36).
- The checks: ``pair-link-old``, the gate-level runs of the final partition
  (``sim-link-gates``), the correlation check's bad case and flat timing's
  least hold by group are new; the base check of release 1.1's DEFs retires.

Before and after
~~~~~~~~~~~~~~~~

Release 1.2 is run 033's build (its partition that of run 027 with the ECO),
release 1.3 run 036's, each from sign-off's reports, the wire check, the
stage-margin table, ``make hold-buffers`` (corrected reading order, FF, flow
mode, OpenRCX of the routed top before fill), flat timing and ``make
cell-counts`` on that build.

=============================================  ====================  ====================
figure                                         release 1.2           release 1.3
=============================================  ====================  ====================
median net capacitance ratio                   1.004                 1.001
median path delay ratio, 200 worst paths       1.012                 1.005
least to greatest path delay ratio             0.984 to 1.099        0.959 to 1.056
paths more than 5% off                         2                     3
stage losses, placement / tree / global        62.9 / 32.3 / 16.4    71.7 / 11.0 / 13.4
route (ps; margins 80, 50, 30)
partition setup, SS / FF                       +106.9 / +300.4 ps    +87.3 / +304.3 ps
partition hold, SS / FF                        +50.7 / +19.5 ps      +51.0 / +20.0 ps
partition power on the workload                57.49 mW              57.39 mW
partition cell area                            3,039.9 um2           3,017.8 um2
partition placed cells (without taps)          22,699 (20,854)       22,400 (20,555)
top setup, SS / FF (sign-off)                  +59.1 / +268.1 ps     +31.1 / +268.6 ps
top hold, SS / FF (sign-off)                   +11.8 / +4.0 ps       +9.5 / +3.0 ps
flat timing, setup SS, hold SS and FF          +48.9, +11.7, +4.0    +30.3, +9.6, +3.7
the top's own power on the workload            12.01 mW              10.62 mW
(the top less six partitions)
top cell area                                  4,347.2 um2           4,023.8 um2
top placed cells                               41,096                37,407
   hold buffers                                7,355 (590.42 um2)    3,397 (263.27 um2)
   logic, clock, port and repair buffers       17,502, 590, 6,195,   17,683, 574, 6,195,
                                               3,448                 3,552
top's registers less the partitions' (flat,    -4.6, -4.9, -4.3 ps   -15.8, -8.1, -3.4 ps
SS, TT, FF)
six partition clock pins, spread (flat, SS)    6.8 ps                4.1 ps
``fab_clk`` registers, SS / TT / FF            124.3 / 84.7 / 62.3   124.4 / 84.8 / 62.4
top's worst clock slew (limit 60 ps)           59.4 ps               54.0 ps
=============================================  ====================  ====================

The top's setup at SS fell from +59.1 to +31.1 ps with the new partition and
its views; the top's registers now come 15.8 ps before the partitions' at SS,
outside the design plan's 10 ps (signoff/pending, ``top-clock-level``).

Hold buffers of the top by the endpoints they serve, in the seven groups of
release 1.1's table (endpoints, buffers, area in um2, least hold slack in the
hold-buffer report at FF, and least hold slack in flat timing of both levels
at SS and FF, both modes alike):

=================================  ==========================  ==========================  =================  =================
group                              release 1.2                 release 1.3                 flat SS, 1.2/1.3   flat FF, 1.2/1.3
=================================  ==========================  ==========================  =================  =================
output ports ``phy*_tx_data``      1,433, 2,959, 232.22, 36.3  157, 314, 27.06, 37.1       88.2 / 51.3        21.3 / 13.7
partition pins ``phy_rx_data``     1,516, 1,761, 146.75, 9.4   940, 1,057, 81.49, 3.2      56.5 / 40.5        12.9 / 5.3
partition pins ``fab_tx_payload``  1,249, 1,660, 133.67, 9.5   1,279, 1,545, 116.86, 3.1   60.6 / 46.0        12.6 / 6.2
top registers, D                   195, 445, 36.44, 17.6       52, 115, 9.61, 13.2         31.0 / 23.2        6.4 / 6.1
top registers, SI                  132, 158, 12.36, 9.5        81, 109, 8.62, 8.0          11.7 / 9.6         4.0 / 3.7
output ports ``phy*_tx_lane_en``   73, 158, 11.90, 36.8        15, 30, 2.54, 37.1          93.3 / 57.6        22.5 / 13.0
partition pins ``phy_rx_lane_en``  92, 110, 9.13, 10.4         91, 100, 7.41, 3.3          70.8 / 55.7        13.5 / 5.8
all hold buffers                   7,355, 590.42 um2           3,397, 263.27 um2
=================================  ==========================  ==========================  =================  =================

The phy outputs keep 314 buffers in place of 2,959, now only where the
global route stage's setup repair put them. The partition inputs end close
to the margin in the hold-buffer report (3.1 to 3.3 ps, which reads the top
through the partition's views) and at 5.3 to 6.2 ps in flat timing at FF.
Every group meets hold at SS and FF in both modes in flat timing and in
sign-off.

How to rebuild earlier releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each release builds from its own commit with the locked files of its time
beside it, where the lock check reads them, in a clean checkout with ``build`` linked to
an empty folder, by ``make signoff``; the record of each is in its commit, so
``RECORD`` is not needed. The layouts depend on the layout tool's thread
count, and every release was built with ``PNR_THREADS=8``. Release 1.2
(f3659e6) rebuilds release 1.1's layouts, checks their digests and applies
its ECO, with the RTL of release 1.1 and the benches of 903a427 locked;
release 1.1 (82fa81d) and release 1.0 (46d1961) as described below.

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

Release 1.1's layouts are the base of release 1.2 and build from release
1.2's commit f3659e6: ``make base-check`` builds both levels from the frozen RTL at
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
