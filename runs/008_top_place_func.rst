Top placement timed in the functional mode
==========================================

After run 004 the top's placement still read -464 ps, all on scan_en and
test_mode, whose flow-mode budget cannot reach the far partitions. Placement
now times setup in the functional mode, where both pins are held by case
analysis, as sign-off does at speed (run 007 for the partition). The partition
views now come from the routed and extracted partition, one corner a session,
without the constraints' input driving cells.

::

   worst slack max 94.68
   worst slack min 6.90
   tns max 0.00
   [INFO GRT-9011] Tightest area (700.0, 80.9) (702.2, 83.2) um: 289% of what detailed routing can fill; 2.6% of the die is above 100%.

=====================================  ====================  ====================
figure                                 run 004, flow mode    functional mode
=====================================  ====================  ====================
die                                    769.0 x 100.4 um      769.0 x 100.4 um
setup WNS at SS, ideal clocks          -464 ps               +94.7 ps
setup TNS                              -1,809 ps             0
hold WNS, ideal clocks                 +25.9 ps              +6.9 ps
cells in the east region               2,539 um2             2,447 um2
port buffers                           6,189                 6,189
other repair buffers                   about 7,000           about 3,000
tightest global route area             256%                  289%
global route overflow                  598                   736
=====================================  ====================  ====================

The repair buffers left mostly drive the pipeline nets between the partitions'
north pins and the east region, up to 700 um long. The tightest routing area
is still where the north strip enters the fence. The early sign-off check of
the top passes on this placement, with its taps on every row.

Not done at the top: the clock trunk of the plan, routing and the final views.
A trial of the clock tree stage at the top, on views of the partition before
routing, gave latencies of 520 to 940 ps and 420 ps of skew. The cause is not
yet analysed. The partitions' own insertion delay is about 280 ps at the slow
corner, which the top's registers must be balanced to.
