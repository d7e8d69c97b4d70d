Top clock trunk, and the first routing of the top
=================================================

The top was built on the depth-2 partition of run 011 and its views, from the
floorplan on. Two floorplan faults came up first. The clock and test ports
(link_clk, scan_en, test_mode) reach the partitions too, so the floorplan had
put them on the north edge over u_link5 instead of on the east edge. Only the
partitions' data and scan ports are now set over or under their pins. And the
top had read the partition's slow view at the fast corner as well, which hides
hold at the partitions' pins. Each corner now reads its own view.

Trunk
-----

The tree builder first clocks the top's own registers, with the partition
clock pins taken off the net. ``flow/clock_trunk.tcl`` then builds the trunk
in the north strip as the plan describes: four feed buffers from the east
edge, a root in the middle of the row, two branches and six leaves, all
BUFx16f, on wires of twice the layer's width and spacing.

The top's registers must arrive where the partitions' registers do, at the pin
arrival plus the view's insertion delay of 364 ps. The tree builder's own tree
takes 350 to 470 ps, so it hangs on the trunk through a chain of buffers. Every
trunk net was tried as the tap with every chain length. In a first build with
BUFx12, a chain tapped on the feed was mostly buffers, which speed up more at
the fast corner than the partitions' path with its long wires:

::

   trunk: tap clock_trunk_feed_3, 7 buffers, ...: top's registers +3.5 ps at the slow corner, -20.2 ps at the fast
   trunk: tap clock_trunk_feed_3, 9 buffers, ...: top's registers +59.8 ps at the slow corner, +8.0 ps at the fast

These first offsets took late arrivals, with the 5% derate, on the top's side
and the view's plain insertion delay on the other. Taken midway between early
and late, as the port budgets take them, the shortest chain from the root,
three buffers back east along the strip, fits best and tracks over the
corners:

::

   corner     pin_spread partition_regs     top_mean   top_offset   top_spread
   slow              6.6          926.1        955.4         29.2        116.2
   typical           6.8          690.0        716.7         26.7         80.4
   fast              6.9          549.7        574.3         24.6         62.6

The partition pins are matched within 7 ps at every corner (``make
pnr-top-skew``). The top's registers arrive 25 to 29 ps after the partitions'
registers, which is what the shortest chain from the root gives; a shorter way
back east would need the top's tree to start nearer the middle of the row. The
top's own tree spreads over 116 ps at the slow corner: the counters behind
their 64 clock gates arrive up to 100 ps after the earliest registers, and the
tree builder reports the tree as within its 25 ps limit.

Routing
-------

========================================  ============  ============  ==============
figure                                    placement     clock tree    global route
========================================  ============  ============  ==============
setup WNS, slow corner                    +106.2 ps     -34.1 ps      -700 ps
hold WNS                                  +7.1 ps       -111.6 ps     -127 ps
hold buffers added                        \-            6,341         9,257 more
global route overflow (tracks)            594           5,096         26,466
========================================  ============  ============  ==============

Global routing failed:

::

   [WARNING GRT-1285] 1707 nets must cross the edge of the area from (673.2, 25.6) to (700.0, 96.9) um, but at these settings the router counts 1219 tracks across it, so the route can't finish.
   [ERROR GRT-0116] Global routing finished with congestion.

Every wire between the east region and the row must cross between u_link5 and
the fence in the two strips, on M2, M4 and M6. Placement left 594 tracks of
overflow there, and the hold buffers of the clock tree and global route stages
filled the strips. These buffers come from the size of the clock insertion.
The top's registers and the partitions' registers arrive about 950 ps after
the clock port at the slow corner, and each port's input delay counts from one
register's arrival. With 5% early and late derates, and no common path credit
between that register and a partition's capture path, every partition input
with its zero minimum input delay misses hold by some tens of picoseconds
before repair, and so does the scan input of each of the top's chains. The
reset recovery paths fail setup for the same reason, since their 1 ns bound
counts from an input delay that sits at that arrival.

Open: the top is not routed. The hold budget of the top's ports under a clock
insertion of about 950 ps, the crossing between u_link5 and the east region,
and the skew of the top's own tree must be settled before routing is tried
again. Fill, the GDS merge and the top's views have make targets
(``pnr-top-final``, ``pnr-top-views``) but have not run.
