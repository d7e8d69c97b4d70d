Top placement and the east region
=================================

The top floorplan puts the six partitions in a row, from the abstract of the
placed partition, with the south strip, the north strip and an east region of
57.6 um sized for the top's own cells at 55%. The die is 769.0 by 100.4 um.
The top netlist has 16,593 cells. Three placements were run.

In the first, nothing held the top logic, and the placer pulled it into the
north strip beside the last partitions, where it meets the pins of their
events, settings and power-state ports. The east region stayed empty, with the
AHB-Lite and clock pins on its edge.

In the second, a fence over the east region held the top logic's registers.
Their combinational cells, which synthesis names without a hierarchy, were not
in the fence, and the placer keeps such cells out of it. They piled up against
the fence's west side in the north strip.

::

   [INFO GRT-9011] Tightest area (700.0, 84.4) (702.2, 86.6) um: 3223% of what detailed routing can fill; 17.9% of the die is above 100%.

In the third, every cell of the netlist except the partition pipeline stages
is in the fence, and the cells that scan stitching and placement add inside it
join it before legalization. Port buffers start at their pins, so those of the
east edge join the fence too.

==============================  ===========  ===============  ===============
figure                          no fence     registers only   whole top logic
==============================  ===========  ===============  ===============
cells in the east region        20 um2       1,486 um2        2,539 um2
cells in the north strip        2,587 um2    1,826 um2        679 um2
tightest global route area      119%         3,223%           256%
die area above 100%             1.2%         17.9%            3.0%
global route overflow           0            441,207          598
setup WNS, scan_en excluded     -56 ps       not measured     +66 ps
setup TNS, scan_en excluded     -219 ps      not measured     0
==============================  ===========  ===============  ===============

Without a fence the routes are a little easier, but the top logic fills 500 um
of the north strip, which must also carry the clock trunk and every wire along
the row, and setup misses by 56 ps. The whole-logic fence is kept.

The placement's own setup figure is -464 ps, all on paths from scan_en and
test_mode. The flow mode of the top constraints gives these pins the 500 ps of
the north pins of a partition, while at the top they enter on the east edge
and reach u_link0 over 700 um away. Repair spends thousands of buffers on
them. These pins change only between shift and capture, so their budget needs
a decision in the constraints. Until then the top's figure is read with those
two pins excluded.

The tightest area sits where the north strip enters the fence at its north-west
corner. The overflow of 598 tracks is small enough to leave to the router, and
will be judged at global routing.

Not done: the partition views come from the placed partition without a clock
tree, so the top's port timing is an estimate until the routed partition's
views replace them.
