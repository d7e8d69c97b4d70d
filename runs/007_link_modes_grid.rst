Partition repair modes and the M5 strap pitch
=============================================

Two changes came from the routed partition of run 006.

The first is the static drop. With the grid of run 001, M5 straps at 5.4 um,
the drop estimated in the layout tool with the SRAMs at 5 and 4 mW reached the
partition's 0.5% share. The worst point was a cluster of clock buffers in the
south half, at the end of the M1 and M2 rails between two M5 straps.

::

   Total power      : 5.01e-02 W
   Worstcase IR drop: 2.93e-03 V
   Percentage drop  : 0.53 %

With the M5 straps at 2.7 um and the M6 straps as before, the same estimate
reads 0.30%. The estimate takes a third of the nets switching at the slow
corner, which is a guess until the workload's activity exists. Routing stayed
clean, with no gcell area over 100%.

The second is the repair mode. The flow mode of the constraints gives scan_en
the 500 ps of the other north pins, counted from the registers' mean arrival,
which no path to a clock gate near the root of the tree meets (run 005). Repair
works from the worst end, so it stopped there, and on the denser grid an adder
chain from the receive check's credit returns into the ingress pool ended
20 ps short on extracted wires. Behind the clock tree, setup is now repaired in
the functional mode, which sign-off times at speed with scan_en held low, and
hold in the flow mode, which also times the shift paths. The extracted wires
get a last setup and hold repair, and the changed nets are routed again.

============================================  =================  =================
figure                                        one flow mode,     setup in func,
                                              M5 at 5.4 um       M5 at 2.7 um
============================================  =================  =================
setup WNS after the clock tree (margin 50)    +3.9 ps            +100.8 ps
setup WNS at global route (margin 30)         not reached        +47.8 ps
setup WNS extracted, func mode                +28.4 ps           +72.2 ps
hold WNS extracted, both corners              +19.7 ps           +20.0 ps
static drop, a third of the nets switching    0.53%              0.30%
wire length                                   148,229 um         149,642 um
detailed route violations                     0                  0
============================================  =================  =================

The figures in the first column are those of run 006 with setup read apart
from scan_en. Sign-off's timing and layout groups pass on the new layout:

::

   PASS  slack        36 of 36 items passed, 200 s
   PASS  clocks       10 of 10 items passed, 699 s
   figures: ... setup_slack_ns=0.079366 hold_slack_ns=0.019289

The stage margins are now met at each stage. The slack that each
stage loses against the extracted design is still to be tabled on the 200 worst
endpoints. The receive SRAMs lead the registers by 18 to 20 ps, the replay
SRAMs by 49 ps.

With placement also timed in the functional mode, the stages read +125 ps at
placement, +67 ps behind the tree, +56 ps at global route and +62 ps
extracted, with hold at +19.6 ps. Sign-off's timing, layout, DRC and LVS groups
pass on that layout:

::

   PASS  lvs          7 of 7 items passed, 122 s
   PASS  slack        36 of 36 items passed, 153 s
   PASS  drc          3 of 3 items passed, 523 s
   PASS  clocks       10 of 10 items passed, 892 s
   figures: die_area_um2=8847.1 core_area_um2=8440.1 cell_area_um2=3333.7 wire_length_um=1.5058e+05 period_ns=1 setup_slack_ns=0.073776 hold_slack_ns=0.019199
