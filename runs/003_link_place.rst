First placement of the partition
================================

This run took the synthesized partition (14,568 cells, 4,572 flops, RTL as of
the commit that shortened the partition's longest paths) through floorplan,
grid, scan swap, stitching and timing-driven placement, with the slow corner
views, the flow mode of the partition constraints, 5% derates and the 30 ps
setup uncertainty. The SRAM clock pins carry the -60 ps latency before the
clock tree, so the write paths already see what they lose to the early SRAM
clock.

Without setup repair, placement met setup with 52 ps to spare, under the 80 ps
that the placement stage must carry (38 ps on the netlist before the last RTL
change). Setup repair at placement now aims at that margin.

::

   worst slack max 116.21
   worst slack min -7.11
   tns max 0.00
   Total          1222041        243348           19.91%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (71.8, 42.2) (74.1, 44.5) um: 118% of what detailed routing can fill; 0.6% of the die is above 100%.

======================================  ================  ================
figure                                  without repair    with repair
======================================  ================  ================
setup WNS at SS, ideal clocks           +52 ps            +116 ps
setup TNS                               0                 0
hold WNS, ideal clocks                  -7 ps             -7 ps
utilization (cells, taps and SRAMs)     57.7%             57.9%
SLVT share of standard cells            3.3%              3.6%
global route overflow                   0                 0
routing demand                          19.9%             19.9%
tightest routing area                   114%              118%
======================================  ================  ================

The worst setup paths run into the transmit select's countdown and the replay
pointers. The SRAM paths have over 400 ps of setup slack and 116 ps of hold
slack. Hold is repaired behind the clock tree, so the small misses here are
expected. The tightest routing area lies over the receive SRAMs, where buses
cross the band on M5 between the dense straps.

The floorplan check passes: eight chains of 571 to 572 flops, every flop on
one, all pins on their stretch of edge, the replay SRAMs reading at the south
end and the receive SRAMs at the north end.

Not done yet: the clock tree, routing and the stage-margin table, so the 80 ps
is a target here, not a measured loss.
