Taller strips at the top, and pipeline stages over their partitions
===================================================================

Run 012 failed in global routing where every wire between the east region and
the row crosses beside u_link5, in the north and south strips. With the strips
at 18 and 9 um instead of 12 and 6 um the die is 770.4 by 105.8 um, within the
plan's 107 um, and global routing passes:

=====================================  ===============  ===============
figure                                 strips 12, 6 um  strips 18, 9 um
=====================================  ===============  ===============
setup WNS at placement                 +106.2 ps        +133.8 ps
trial route overflow at placement      594              53
tightest area at placement             196%             134%
trunk, top's registers (slow, fast)    +29.2, +24.6 ps  +23.0, +21.7 ps
overflow after global route            26,466, failed   routed
setup WNS at global route              -700 ps          -281.3 ps
setup TNS at global route              -155,090 ps      -25,492 ps
hold WNS at global route               -127 ps          -117.1 ps
=====================================  ===============  ===============

Detailed routing then ran six passes and still had 2,590 violations when it
was stopped. The setup misses at global route are on the pipeline paths into
the far partitions:

::

   Startpoint: g_link[1].u_pipe.link_nak_repeat[4]$_DFF_P_
   Endpoint: u_link1 (rising edge-triggered flip-flop clocked by link_clk)
    103.10 1203.82 v g_link[1].u_pipe.link_nak_repeat[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    ...
     53.18 1991.70 ^ load_slew23816/Y (BUFx2_ASAP7_75t_R)
          -281.34   slack (VIOLATED)

The placer puts both stages of every link's pipeline near the east end, beside
the logic that feeds them, so the stage that drives a partition pin sits up to
600 um from it, and the 500 ps that the partition's constraints leave the top
for that pin cannot cover the wire.

A second run held each link's partition-side registers (``link_*`` and the
first stage from the partition) in a band of eight rows over its own
partition. Placement got worse, -346 ps: timing-driven placement buffered
those nets while the registers were still far away, and the chains of 30 to
44 buffers stayed, wound along the strip between the bands, after the
registers had moved into place. That change was not kept.

Open: the pipeline stages need their places before timing-driven placement
buffers their nets, for example placed by script over their partitions as
the trunk is. The hold buffers of run 012 remain (about 15,000 at the top),
and so does the skew of the top's own tree. The top is not routed, and fill,
the GDS merge and the top's views have not run.
