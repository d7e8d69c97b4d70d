Partition routing and the SRAM clock gates
==========================================

The partition went through global and detailed routing and the finishing
stage for the first time. Detailed routing ended with no violations, and the
final DEF and GDS were written. Two faults came out of these runs.

First, the clock tree stage had chosen SRAM clock taps from any tree net with
the right lead. The replay SRAMs are clocked behind the transmit clock gate and
the receive SRAMs behind the egress gate, so a tap elsewhere changes the
function: one replay SRAM hung on the ungated root and the four receive SRAMs
behind the receive-path gate.

::

   cts: early_clock_3 taps clknet_3_1_0_link_clk, 5.0 ps off the lead
   cts: early_clock_4 taps clknet_0__05086_, 3.8 ps off the lead

Taps now come only from the subtree of the SRAM's own clock net, through the
tree's buffers and never past a clock gate. The egress gate's subtree is
shallow, so the receive SRAMs now lead the registers by about 19 ps instead of
60, and their input hold is met by hold buffers. The read paths still have over
400 ps of slack.

Second, the finishing stage reported hold of -10.6 ps at the receive SRAMs'
write inputs at the fast corner, unchanged by a hold repair on extracted wires.
Its extraction had not reached the timer, which takes extracted values only
with -for_timing, so its reports used no wires at all. With the flag, the
extracted design meets hold. The hold repair on extracted wires found 32 ends
and added 408 buffers, and the routing of the changes ended clean.

=====================================  ================  ===================
figure (slow setup, fast and slow      global route      final, extracted
hold, scan_en paths excluded)
=====================================  ================  ===================
setup WNS                              +3.9 ps (at CTS)  +28.4 ps
setup WNS, all paths                   -75.7 ps          -40.6 ps
hold WNS                               +17.2 ps          +19.7 ps
standard cells                                           22,470 (SLVT 3.1%)
cells, taps and SRAMs over the core    64%               64.7%
wire length                                              148,229 um
detailed route violations                                0
gcell area above 100%                  0.0%
=====================================  ================  ===================

The setup misses left are all on scan_en at the clock gates, under the flow
mode of the constraints (run 005). The area over the core has grown from the
56% of the outline by the port buffers, the clock tree and 1,000 hold buffers.

Sign-off's timing groups, run on the final DEF in the func and shift modes at
both corners with its own extraction, pass:

::

   PASS  electrical   13 of 13 items passed, 146 s
   PASS  slack        36 of 36 items passed, 147 s
   PASS  clocks       10 of 10 items passed, 629 s
   figures: period_ns=1 setup_slack_ns=0.040895 hold_slack_ns=0.018998

Paths through the SRAMs are estimates, since their views are typical only.
The layout, DRC and LVS groups pass as well, DRC on 36 of the die's 96
windows and with the SRAMs as black boxes:

::

   PASS  placement    4 of 4 items passed, 14 s
   PASS  grid         7 of 7 items passed, 21 s
   PASS  macros       11 of 11 items passed, 55 s
   PASS  routing      6 of 6 items passed, 118 s
   PASS  lvs          7 of 7 items passed, 96 s
   PASS  drc          3 of 3 items passed, 532 s

Not run yet: sign-off's power and IR drop, which need the workload, and the
stage-margin table of the 200 worst endpoints.
