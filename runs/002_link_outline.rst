Partition outline from the first synthesis
==========================================

The plan sized the partition at about 112 by 85 um for 22,000 cells. The first
synthesis of the partition RTL gave 14,110 cells. After the scan swap, which
the floorplan counts in advance at each scan flop's size, the cells take
2,586 um2 and the eight SRAMs 2,060 um2, so the core at 56% is 8,296 um2.

At the full core height of 82.89 um that core is 100.1 um wide. The band of four
SRAM pairs needs 4 x (2 x 8.36 + 6.0) = 90.88 um for the macros and pin
channels, and 3.5 um between pairs and at both ends, 108.4 um in all. The
floorplan stage stopped with the band leaving gaps of 1.7 um, in which a 1 um
row halo on each side leaves no rows at all.

Fix. The band now sets the core width when the utilization alone would make the
core narrower, and the height follows from the utilization. The height of the
partition is then below the plan's 85 um, which leaves the top's row more room
than it needs. The rule keeps the utilization at 56%, where a wider core at full
height would have dropped it to 52%.

==========================  ===========================  ==================
figure                      full height                  band sets the width
==========================  ===========================  ==================
core                        100.1 x 82.89 um             108.22 x 76.68 um
die                         102.3 x 85.05 um             110.38 x 78.84 um
gap between SRAM pairs      1.7 um                       3.5 um
utilization                 56%                          56.0%
==========================  ===========================  ==================

The netlist has grown since, to 14,568 cells and 2,665 um2, and the same rule
gives a core of 108.54 by 77.76 um. If the RTL grows past about 2,970 um2 of
cells, the full height comes back and the band gaps widen instead.
