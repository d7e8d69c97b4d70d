Pipeline stages placed in bands over their partitions
=====================================================

Run 013 missed setup by 281 ps at global route on the pipeline paths into the
far partitions, because the placer put both stages of every link at the east
end. Its trial with the partition-side stage held over its partition read
-346 ps already at placement.

Cause of the earlier trial
--------------------------

Synthesis maps each stage register to a flop with an inverted output, with an
inverter before its data input and one after its output. These inverters carry
no hierarchical name, so the floorplan held them in the east region with the
top logic. The trial moved the registers over their partitions but left their
inverters at the east end, and every path from a stage went to the east region
and back:

::

   g_link[0].u_pipe.link_grant_width[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)     71.81
   rebuffer8201/Y ... rebuffer15327/Y, 13 buffers                          476.40
   _16868_/Y (INVx2_ASAP7_75t_SL)                                           498.85
   rebuffer9967/Y ... rebuffer15778/Y, 30 buffers                         1171.35
   u_link0/pm_grant_width[1] (rll_link)                                    1176.35
   slack (VIOLATED)                                                        -346.36

The other stage also stayed at the east end, so its hop to the moved stage was
over 600 um for link 0.

Fix
---

The floorplan now finds the stage registers by the name pattern of the
configuration (``pipeline_cells``) and sorts them by connection. A register
that reaches a partition pin, directly or through one inverter, belongs to the
near stage of that partition. One that reaches a near-stage register belongs to
the middle stage of the same link. An inverter that shares a two-pin net with a
register goes with it. Each stage gets a band of six rows in the north strip,
sized for its cells at 50%. The near band is centred over the partition pins
it serves, and the middle band halfway from there to the east region, in the
six rows above. For link 0 the hops are then about 320 um each.

::

   floorplan: near   stage of u_link0, 204 cells in 40.72 x 1.62 um at 43.85 87.75
   floorplan: middle stage of u_link0, 150 cells in 37.80 x 1.62 um at 366.71 89.37

This alone gave the best placement so far (+137.6 ps, no trial route
overflow), but the clock tree stage read -529 ps setup and -471 ps hold. The
tree builder clocked the stages with the top's own registers and reached the
bands along the row 1.8 to 2.2 ns after the root:

::

   [INFO CTS-0901]  Latency 1761.7 - 2188.1 ps, skew 426.3 ps, largest slew at a register 60.3 ps, wire 10906 um

The stage registers are therefore taken off the clock net with the partition
pins. After the trunk is built, each band hangs on the nearest trunk leaf
through a chain of buffers along the strip. The chain grows until the band's
registers arrive no earlier than the partitions' registers at the fast corner,
which takes 15 or 16 buffers. The bands then arrive 2 to 22 ps after the
partitions' registers at the slow corner and 0 to 11 ps after at the fast
corner. The top's own tree now spans only the east region, with a latency of
301 to 316 ps.

Results
-------

==================================  ==============  =================  ===================
figure                              run 013         stages in bands    bands on the trunk
==================================  ==============  =================  ===================
setup WNS at placement              +133.8 ps       +137.6 ps          +137.6 ps
hold WNS at placement               +5.1 ps         +6.2 ps            +6.2 ps
trial route overflow at placement   53              0                  0
setup WNS after the clock tree      n.r.            -529.0 ps          -126.6 ps
hold WNS after the clock tree       n.r.            -471.3 ps          +5.3 ps
overflow of the first global route  3,717           20                 24
setup WNS at global route           -281.3 ps       -634.6 ps          -224.8 ps
setup TNS at global route           -25,492 ps      -1,091,306 ps      -5,421 ps
hold WNS at global route            -117.1 ps       -474.4 ps          -12.1 ps
worst pipeline endpoint at a link   -281.3 ps       n.r.               +374.6 ps
detailed route violations           2,590, cut      0                  0
==================================  ==============  =================  ===================

The pipeline paths into the partitions now keep 375 ps. The worst paths left at
global route are not pipeline paths:

::

   -224.78 u_link_reset_sync.u_second_stage/SETN
   -211.39 u_link_reset_sync.u_first_stage/RESETN
    -31.08 u_counters.g_link[0].g_counter[9].value[22]$_DFF_P_/D
    -26.55 u_link0/fab_tx_payload[79]

The reset recovery paths count from an input delay taken at the top's register
arrival, as in run 012. The fabric data ports of links 0 to 2 miss by up to
27 ps. Their input delay counts from a top register that arrives 1,129 ps
after the clock edge at the slow corner, while their partition pins take the
clock from the trunk at 606 ps, and hold repair has put two buffers on the
worst of them. 49 counter endpoints miss by up to 31 ps. An earlier run, whose
band chains stopped up to 17 ps short of the partitions' registers at the fast
corner, read -185.3 ps at global route, with -9.8 ps hold and a TNS of
-11,127 ps, so these paths move by some tens of picoseconds with the delay
chains.

The partition is unchanged by this work. Its placement and clock tree DEFs
are the same as those of the flow before it, and the floorplan check passes.

The trunk still matches the partition pins with the bands on its leaves
(``make pnr-top-skew``), and the top's registers, the bands among them, now
spread over 48 ps at the slow corner instead of 116 ps:

::

   corner     pin_spread partition_regs     top_mean   top_offset   top_spread
   slow              3.0          935.1        962.9         27.8         47.7
   typical           3.3          695.8        703.7          7.9         27.6
   fast              3.5          553.9        553.8         -0.1         24.3

Not done: the final stage, extraction, fill and the GDS merge of the top were
not run. The reset recovery budget and the input
delays of the fabric ports at the top still need a decision in the
constraints.
