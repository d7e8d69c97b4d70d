Partition clock tree and the early SRAM clock
=============================================

The tree of link_clk reaches 4,572 registers through 297 buffers in eight
levels, with a latency of 357 to 368 ps at the slow corner before repair and
11 ps of skew among the registers. The SRAM clock pins are kept off the tree
and hung on it afterwards, so that they lead the registers by about 60 ps.
Three runs decided how.

In the first, each SRAM's rclk and wclk went straight onto the nearest tree net
that led the registers by 54 to 66 ps. The SRAMs then lagged the registers by
37 to 93 ps. Each clock pin is 25 fF, so two of them load a tree net like a
hundred flops. In the second, each SRAM got a BUFx8 of its own beside its clock
pins. The SRAMs still lagged by 87 to 108 ps, because the constraints' -60 ps
latency on the SRAM pins, which stands in for the tree before it exists, was
still set while the taps were chosen, so every candidate looked 60 ps earlier
than it was. The latency is now removed as soon as the pins come off the net.
The buffers also start in the row just past the macro end that holds the clock
pins, and candidates are the tree nets that lead the registers by 60 to 180 ps.

::

   cts: mean register clock latency 381.8 ps at the slow corner after repair
   cts: u_replay.g_macro[2].u_sram.u_regfile/rclk        leads the registers by 51.2 ps
   cts: u_rx_buffer.g_macro[0].u_sram.u_regfile/rclk     leads the registers by 59.8 ps

=====================================  ===============  ================  ==============
figure                                 pins on the      buffer, latency   buffer, latency
                                       tree net         still set         removed
=====================================  ===============  ================  ==============
SRAM lead over the registers' mean     -93 to +13 ps    -108 to -87 ps    +51 to +67 ps
setup WNS, all paths                   -99 ps           -89 ps            -80 ps
hold WNS, slow and fast corners        -35 ps           -47 ps            +8 ps
=====================================  ===============  ================  ==============

The setup figure of -80 ps is set by scan_en at the clock gates. The flow mode
of the partition constraints times scan_en and test_mode with the 500 ps input
budget of the north pins, counted from the registers' mean arrival. At a clock
gate near the root of the tree that leaves scan_en about 200 ps, which its
three levels of buffers cannot meet. Without those two pins the worst setup
path has 3.9 ps. Repair spends its effort on the scan_en paths and stops short
of the 50 ps margin of this stage. A run that took scan_en and test_mode out of
timing reached the margin.

=====================================  ======================  =====================
figure (after repair)                  constraints as written  scan_en and test_mode
                                                               untimed
=====================================  ======================  =====================
setup WNS, all timed paths             -80 ps                  +69 ps
setup WNS, without scan_en paths       +3.9 ps                 +69 ps
hold WNS                               +8.4 ps                 +8.3 ps
=====================================  ======================  =====================

Open: the flow mode's budget for scan_en and test_mode, which these pins cannot
meet at a clock gate and which signoff's own modes never ask for, since scan_en
is held by case analysis in func and shift runs at 10 ns. Until that is
settled the clock tree stage misses its 50 ps margin. The leads are measured
at the slow corner with placement estimates, not yet with routed wires.
