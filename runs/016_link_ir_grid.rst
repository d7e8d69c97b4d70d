Partition grid over the receive SRAMs
=====================================

The first whole sign-off run of the partition (run 015) read a static drop of
0.61% on VDD and 0.57% on VSS against the partition's 0.5% share. Both were
worst at the receive SRAMs, all four within 0.01 mV of each other, while the
replay SRAMs read 0.32% and no standard cell more than 0.23%.

::

   fail drop/VDD: 0.61314 % (at most 0.5), 4.29 mV at u_rx_buffer.g_macro[1].u_sram.u_regfile (75.352, 40.536)
   fail drop/VSS: 0.56943 % (at most 0.5), 3.99 mV at u_rx_buffer.g_macro[1].u_sram.u_regfile (75.352, 40.536)
   note: static, with ideal supplies: VDD over its 20 pin shapes on M6; VSS over its 20 pin shapes on M6

Cause. The partition is fed at its M6 pins, which cover every M6 strap, so the
drop lies between M6 and the SRAMs' M4 supply bars. A receive SRAM draws
9.5 mW at the workload (4 mW from the settings and 5.5 mW from its Liberty
view) through 18 VDD and 18 VSS bars, 1.536 um apart, and a replay SRAM draws
10.5 mW through 42 bars of each net. The grid gave both the same M5 straps, a
pair every 2.16 um from 0.3 um, so each receive bar had four vias to M5 and
carried more than twice the current of a replay bar. The drop analysis feeds
each bar at its middle, and on the receive SRAMs the nearest VDD via was
0.63 um from it along a 0.096 um bar. With the resistance of one layer at a
time set to zero, the flow's own estimate of the drop (4.47 mV on this
layout) fell by 2.7 mV for M4, 1.6 mV for the M4 to M5 vias, 0.5 mV for M5
and 0.3 mV for the M5 to M6 vias. The M6 straps and their pins carry no
drop, since every strap is a supply pin.

Fix. Each SRAM type now has a macro grid of its own (``sram_straps`` in the
partition settings). The replay SRAMs keep their straps. Over the receive
SRAMs the M5 pairs are 1.08 um apart, from 0.844 um, which gives each bar
seven vias and puts a VSS and VDD pair on the macro's centre line. Without
the centring (pitch 1.08 um from 0.3 um) the flow's estimate read 3.00 mV.
The rest of the grid, the floorplan and the netlist are unchanged, so the
replay SRAMs and the logic read as before.

==============================================  ================  ================
figure                                          run 015           receive straps
                                                                  at 1.08 um
==============================================  ================  ================
static drop VDD, sign-off                       0.613% (4.29 mV)  0.360% (2.52 mV)
static drop VSS, sign-off                       0.569% (3.99 mV)  0.349% (2.44 mV)
drop at the replay SRAMs, VDD                   2.22 mV           2.22 mV
M4 to M5 vias on one receive SRAM, each net     72                126
setup slack, sign-off                           +83.8 ps          +83.1 ps
hold slack, sign-off                            +19.2 ps          +19.3 ps
setup WNS, extracted in the flow                +70.8 ps          +72.1 ps
hold WNS, extracted in the flow                 +20.1 ps          +20.0 ps
setup WNS at global route                       +55.4 ps          +57.1 ps
detailed route violations                       0                 0
wire length                                     140,030 um        139,397 um
==============================================  ================  ================

Both layouts were built from the netlist of run 015. Rebuilt with the old
grid, the layout gave the same DEF byte for byte, so the first column holds
run 015's figures. Sign-off's ir check ran on the new layout at the same
workload power (93.6 mW):

::

   pass drop/VDD: 0.35957 % (at most 0.5), 2.52 mV at u_rx_buffer.g_macro[1].u_sram.u_regfile (75.352, 40.536)
   pass drop/VSS: 0.34914 % (at most 0.5), 2.44 mV at u_rx_buffer.g_macro[1].u_sram.u_regfile (75.352, 40.536)

Sign-off's timing, routing and DRC checks pass on it too:

::

   PASS  slack        36 of 36 items passed, 495 s
   PASS  routing      6 of 6 items passed, 500 s
   PASS  drc          3 of 3 items passed, 1098 s
   figures: wire_length_um=1.3993e+05 period_ns=1 setup_slack_ns=0.083138 hold_slack_ns=0.019308

The drop still peaks at the receive SRAMs, 1 mV below the share. Their power
is only what the settings and Liberty state, so it is an estimate until the
SRAMs have a characterised view. The other sign-off checks (LVS, the grid and
clock checks among them) were not run on this layout; the next whole run of
the partition covers them.
