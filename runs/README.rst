Runs
====

Each run that decided something has a record here, named by its number. The
table below lists every run that reached a stage, one row a run, with the
figures of the last stage it reached. Setup is at the slow corner in ps, hold
is the worst of the slow and fast corners, and TNS is the setup total. From
run 009 on the partition has a staging depth of 2, and final figures are the
flow's own, on its extraction. Overflow
is the global router's, DRC the detailed router's violation count. A dash means
that the stage gives no such figure, and "n.r." that the record does not give
it.

Layout
------

===  ===============================  ===================  ==========  ==========  ======  ==========  =====  ==========================
run  variant                          stage reached        WNS         TNS         hold    overflow    DRC    area or utilization
===  ===============================  ===================  ==========  ==========  ======  ==========  =====  ==========================
001  macro grids of their own         power grid, failed   \-          \-          \-      \-          \-     \-
001  band straps in the core grid     power grid           \-          \-          \-      \-          \-     \-
002  full core height                 floorplan, failed    \-          \-          \-      \-          \-     56%, 100.1 x 82.89 um core
002  band sets the width              floorplan            \-          \-          \-      \-          \-     56.0%, 108.22 x 76.68 um
003  no setup repair                  placement            +52         0           -7      0           \-     57.7%
003  setup repair to 80 ps            placement            +116        0           -7      0           \-     57.9%
004  top, no fence                    placement            -56 [1]_    -219        n.r.    0           \-     769.0 x 100.4 um die
004  top, registers fenced            placement            n.r.        n.r.        n.r.    441,207     \-     769.0 x 100.4 um die
004  top, whole logic fenced          placement            +66 [1]_    0           n.r.    598         \-     769.0 x 100.4 um die
005  SRAM pins on a tree net          clock tree           -99         n.r.        -35     \-          \-     n.r.
005  SRAM buffer, latency kept        clock tree           -89         n.r.        -47     \-          \-     n.r.
005  SRAM buffer, latency removed     clock tree           -80 [2]_    n.r.        +8.4    \-          \-     n.r.
005  scan_en and test_mode untimed    clock tree           +69         0           +8.3    \-          \-     n.r.
006  first routing                    final, extracted     +28.4       0           +19.7   0 [3]_      0      64.7%
007  setup in func, M5 at 2.7 um      final, extracted     +72.2       0           +20.0   0 [3]_      0      n.r.
007  placement in func as well        final, extracted     +62         0           +19.6   0 [3]_      0      65%
008  top, setup in func               placement            +94.7       0           +6.9    736         \-     769.0 x 100.4 um die
009  depth 2, straps as before        final, not closed    +93.7       0           +18.3   0           534    64%
009  pins clear of the M5 straps      final, extracted     +63.7       0           +20.1   0           0      64%
010  fitted wire values               final, extracted     +65.9       0           +20.2   0           0      64%
011  no sizing down behind the tree   final, extracted     +63.9       0           +20.2   0           0      64%
011  clock gate latency at placing    final, extracted     +73.2 [4]_  0           +15.3   0           0      64.3%
012  top, trunk and BUFx16f           placement            +106.2      0           +7.1    594         \-     770.4 x 96.9 um die
012  top, trunk and BUFx16f           clock tree           -34.1 [5]_  -60.9       -111.6  5,096       \-     75%
012  top, trunk and BUFx16f           global route, fail   -700        n.r.        -127    26,466      \-     n.r.
013  top, strips 18 and 9 um          placement            +133.8      0           +5.1    53          \-     770.4 x 105.8 um die
013  top, strips 18 and 9 um          global route         -281.3      -25,492     -117.1  3,717 [6]_  \-     n.r.
013  top, strips 18 and 9 um          detailed route, cut  n.r.        n.r.        n.r.    \-          2,590  n.r.
013  pipeline stages held over links  placement            -346.4      -21,497     +8.1    1,264       \-     770.4 x 105.8 um die
014  stages in bands                  placement            +137.6      0           +6.2    0           \-     770.4 x 105.8 um die
014  stages in bands                  global route         -634.6      -1,091,306  -474.4  20 [8]_     0      71%
014  bands clocked from trunk         clock tree           -126.6      -240        +5.3    \-          \-     n.r.
014  bands clocked from trunk         global route [7]_    -224.8      -5,421      -12.1   24 [8]_     0      70%
015  partition, whole sign-off        final, sign-off run  +83.8       0           +19.2   0           0      IR 0.61%, 93.6 mW
016  receive SRAM straps at 1.08 um   final, sign-off run  +83.1       0           +19.3   0           0      IR 0.36%, 93.6 mW
017  top, flow of run 014             global route         -141.1      -423.1      -16.9   15 [8]_     0      69%
017  top, closed on routed wires      global route [9]_    +15.9       0           -21.7   14 [8]_     0      69%
017  top, closed on routed wires      final, sign-off run  +25.7       0           +8.4    \-          0      IR 11.81%, 574.8 mW
018  partition, frozen RTL            final, sign-off run  +98.6       0           +19.2   0           0      IR 0.36%, 93.5 mW
019  top, mesh of 8.64 um, 385d237    final, sign-off run  +14.2       0           +10.8   \-          0      IR 4.46%, drc run alone
020  tag change, core from its area   final, extracted     +63.8       0           +20.1   n.r.        0      64%, 110.48 x 76.41 um die
020  tag change, core held            final, sign-off run  +100.1      0           +19.7   0           0      IR 0.36%, 93.2 mW
021  top, bumps on centre lines       final, ir check      \-          \-          \-      \-          \-     IR 3.37%
021  M8 and M9 every 5.76 um          final, ir check      \-          \-          \-      \-          \-     IR 2.52%
021  and 12 ps input hold margin      final, slack check   +14.3       0           +7.5    \-          0      IR 2.52%
021  and M7 pair every 1.6 um         final, ir check      \-          \-          \-      \-          0      IR 2.24%
021  20 ps input hold margin          slack check, failed  +21.7       0           -7.1    \-          0      4,212 hold endpoints
021  30 ps input hold margin          slack check, failed  n.r.        n.r.        -7.1    \-          0      4,737 hold endpoints
021  25 ps on fabric inputs only      slack check          +4.1        0           +1.4    \-          0      flat hold -10.3 ps
022  partition, clean checkout        final, sign-off run  +100.1      0           +19.7   0           0      IR 0.36%, 93.2 mW
022  top, clean checkout              final, sign-off run  +11.9       0           +6.0    \-          0      IR 2.24%, 573.5 mW
023  ECO stage, run 022's top [10]_   ECO, flat timing     +3.0        0           +4.6    \-          0      flat hold +1.9, 220 buffers
023  no input hold margin [10]_       ECO, flat timing     +14.8       0           +5.7    \-          0      flat hold +2.1, 66 buffers
023  trunk aims 45 ps early           route, flat timing   n.r.        n.r.        n.r.    \-          \-     flat hold -61.1, failed
024  partition, clean checkout        final, sign-off run  +71.2       0           +19.7   0           0      IR 0.27%, 57.5 mW
024  top, clean checkout              final, sign-off run  +8.3        0           +7.2    \-          0      IR 1.38%, 358.7 mW
024  placement margin 120 ps          final, extracted     +125.7      0           n.r.    0           0      stage table fails, 2 stages
024  tree repair without rebuilding   final, extracted     +80.9       0           n.r.    0           0      stage table fails, 1 stage
025  release 46d1961, partition       final, sign-off run  +71.2       0           +19.7   0           0      IR 0.27%, 57.5 mW, release
025  release 46d1961, top             final, sign-off run  +8.3        0           +7.2    \-          0      IR 1.38%, 358.7 mW, release
027  clock gates held at placement    final, extracted     +68.6       0           +19.5   n.r.        0      64%, stage table fails, 1 stage
027  tree repair keeps buffers        final, extracted     +75.3       0           +20.0   n.r.        0      64%, stage table fails, 1 stage
027  gates held and buffers kept      final, extracted     +99.5       0           +19.6   n.r.        3      64%, stage table passes
027  and hold buffer moved to pin     final, layout check  +99.5       0           +19.6   n.r.        0      64%, stage table passes
027  wire values fitted again         final, extracted     +86.7       0           n.r.    n.r.        0      req. 5: 1 path off, not kept
027  port buffers held at pins        final, extracted     +76.6       0           +20.1   n.r.        0      req. 5: 1 path off, not kept
028  A: root split, one line [11]_    final, extracted     +25.3       0           +3.0    \-          0      70%, top +30.3, pins 9.2
028  B: A, top's leaf at 0.85         final, extracted     +23.5       0           +1.2    \-          0      70%, top +22.0, pins 3.9
028  C: A, top wires 4x, unapplied    final, extracted     +19.6       0           +1.8    \-          0      70%, top +32.0, pins 5.0
028  D: B, top wires 4x, unapplied    final, extracted     +23.5       0           +1.2    \-          0      70%, layout of B
028  E: wire rule applied, 2x         final, extracted     +36.0       0           +6.6    \-          0      70%, top +15.3, pins 11.8
028  F: E, top wires 3x               final, extracted     -2.8        -5.5        +5.4    \-          0      70%, top +10.8, pins 5.9
028  G: E, top's leaf at 0.6          final, extracted     +2.7        0           +6.2    \-          0      70%, top +13.0, pins 12.8
028  H: G, lines of their own         final, extracted     +55.5       0           +14.7   \-          0      69%, top -4.9, pins 12.3
028  I: H, top wires 3x               final, extracted     +14.8       0           +14.6   \-          0      70%, top +11.7, pins 3.1
028  J: H without the wire rule       final, extracted     +3.6        0           +14.7   \-          0      70%, top -0.5, pins 3.1
028  K: J, top's leaf a BUFx12        final, extracted     +12.9       0           +14.0   \-          0      70%, top +2.8, pins 3.3
028  L: J, no hold repair at tree     final, extracted     +16.2       0           +2.4    \-          0      69%, top -3.8, pins 7.3
028  M: K, L, partition of 027 [12]_  final, extracted     +18.7       0           -6.4    \-          0      69%, top -9.3, pins 6.0
028  N: M, root repeaters [12]_       final, extracted     +31.4       0           -4.1    \-          0      69%, top -7.1, pins 3.6
028  P: N, top 2 repeaters, BUFx8     final, extracted     +34.0       0           +14.9   \-          0      70%, top -4.5, pins 5.3
028  Q: P, band chains of BUFx4       final, extracted     +24.7       0           +5.1    \-          0      70%, top -6.0, pins 2.2
028  R: P, hold margin 5 ps           final, extracted     +54.1       0           +4.8    \-          0      69%, top -4.3, pins 5.3
029  partition, clean checkout        final, sign-off run  +106.9      0           +19.5   0           0      IR 0.25%, 57.5 mW
029  top, clean checkout              final, sign-off run  +59.1       0           +4.0    \-          0      IR 1.38%, 356.9 mW
030  release 82fa81d, partition       final, sign-off run  +106.9      0           +19.5   0           0      IR 0.25%, 57.5 mW, release
030  release 82fa81d, top             final, sign-off run  +59.1       0           +4.0    \-          0      IR 1.38%, 356.9 mW, release
031  partition ECO on release 1.1     final, sign-off run  +106.9      0           +19.5   \-          0      1 cell, 4 nets; IR 0.25%, 57.5 mW
031  top with the ECO'd partition     final, sign-off run  +59.1       0           +4.0    \-          0      mend check: no new miss
031  mend stage trial, one pin        final                \-          \-          \-      \-          0      1 buffer, 2 nets, frozen passed
032  partition, clean checkout        final, sign-off run  +106.9      0           +19.5   \-          0      IR 0.25%, 57.5 mW, ECO
032  top, clean checkout              final, sign-off run  +59.1       0           +4.0    \-          0      IR 1.38%, 356.9 mW
033  release f3659e6, partition       final, sign-off run  +106.9      0           +19.5   \-          0      IR 0.25%, 57.5 mW, release
033  release f3659e6, top             final, sign-off run  +59.1       0           +4.0    \-          0      IR 1.38%, 356.9 mW, release
034  layers of release 1.2 [13]_     final, extracted     +91.8       0           n.r.    3           0      req. 5: 1 path off
034  M2 0.5, M3 0.5                   final, extracted     +87.3       0           n.r.    8           0      req. 5: 1 path off
034  M2 0.65, M3 0.5                  final, extracted     +91.2       0           n.r.    13          0      req. 5 met, groute stage 31.9
034  M3 0.5                           final, extracted     +95.3       0           n.r.    3           0      req. 5: 2 paths off
034  M2 0.65, M3 0.5, fitted again    final, extracted     +87.3       0           n.r.    6           0      req. 5: 3 paths off, kept
035  top, settings of release 1.2     route, flat clock    n.r.        n.r.        n.r.    \-          \-     top -42.6 (SS), pins 10.2
035  third repeater, bands at -40     route, flat clock    n.r.        n.r.        n.r.    \-          \-     top -15.6 (SS), pins 3.6, kept
035  third repeater, bands at -25     route, flat clock    n.r.        n.r.        n.r.    \-          \-     top -21.1 (SS), pins 14.7
036  partition, clean checkout        final, sign-off run  +87.3       0           +20.0   6           0      IR 0.24%, 57.4 mW
036  top, clean checkout              final, sign-off run  +31.1       0           +3.0    \-          0      IR 1.38%, 355.0 mW, 3,397 hold buffers
037  release 3bf9c26, partition       final, sign-off run  +87.3       0           +20.0   6           0      IR 0.24%, 57.4 mW, release
037  release 3bf9c26, top             final, sign-off run  +31.1       0           +3.0    \-          0      IR 1.38%, 355.0 mW, release
038  release 1.4 record, partition    final, sign-off run  +91.2       0           +19.1   18          0      IR 0.27%, 57.5 mW
038  release 1.4 record, top          final, sign-off run  +44.6       0           +2.9    \-          0      IR 1.38%, 356.1 mW, 4,033 hold buffers
039  release ff753c2, partition       final, sign-off run  +91.2       0           +19.1   18          0      IR 0.27%, 57.5 mW, release
039  release ff753c2, top             final, sign-off run  +44.6       0           +2.9    \-          0      IR 1.38%, 356.1 mW, release
===  ===============================  ===================  ==========  ==========  ======  ==========  =====  ==========================

.. [1] Paths from scan_en and test_mode left out. With them the top read -464 ps.
.. [2] +3.9 ps without the paths from scan_en.
.. [3] No gcell area over 100%; the record gives no overflow count.
.. [4] Sign-off reads +73.6 ps setup and +18.9 ps hold on this layout.
.. [5] Reset recovery against its 1 ns bound. The overflow is that of the
   first global route of the next stage.
.. [6] Overflow of the first global route. After repair the global routes
   closed, and detailed routing was stopped with 2,590 violations.
.. [7] Reset recovery. The pipeline endpoints at the partitions keep +374.6 ps.
.. [8] Overflow of the first global route. Detailed routing then finished with
   no violations.
.. [9] From run 017 on, the top repairs hold on extracted wires only, so its
   global route reads hold before repair.
.. [10] The top's own timing on the router's extraction, which read setup
   8.8 ps worse than sign-off on run 022's top.
.. [11] For every row of run 028 the last column gives the top's registers
   against the partitions' registers and the spread of the six partition
   clock pins, in ps, in flat timing at FF on the flow's netlist and OpenRCX
   extraction after the ECO stage. D wrote the same layout as B.
.. [12] The ECO stage first stopped at the output port scan_out[50]. The
   figures are those after the stage was mended (9b35241) and run again.
.. [13] The partition of the folded RTL. WNS of run 034's rows is the worst
   setup slack on OpenRCX extraction of the final layout at SS, overflow that
   of the last global route before detailed routing in gcell edges, and the layer settings
   are the global route's adjustments of M2 and M3 besides the quarter of
   every layer. Run 035's rows give the top's registers against the
   partitions' and the pin spread, flat at SS on the routed top's OpenRCX
   extraction.

Synthesis
---------

Synthesis slack is its own estimate, with ideal clocks and the kit's wire load.

=========  ===================  ========  =====  ==========================
run        variant              WNS       flops  cells
=========  ===================  ========  =====  ==========================
synth_001  STAGE_DEPTH 2        -21.1     4,036  13,767
synth_001  STAGE_DEPTH 4        +2.7      4,555  14,751
synth_001  STAGE_DEPTH 6        -30.4     5,074  15,668
=========  ===================  ========  =====  ==========================
