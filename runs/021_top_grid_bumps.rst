Top static drop: where sign-off draws the partitions' current
===============================================================

Run 019's top read 4.46% of static drop on VDD and 4.40% on VSS against its
2.5% share. We rebuilt both levels from 0a6133e in an empty build folder. The
partition's sign-off passed again with every recorded figure equal, and the
top's ir check read the same 4.46%, so the figures below compare like with
like.

Cause
-----

The ir check writes the current of every grid segment. Over each partition
the current flows along the partition's M6 supply pins toward one point on
each pin, where the pin crosses the partition's vertical centre line
(x = 648.06 um for u_link5). About 9.5 mA enters each of the 14 VDD pins
there, and the M6 segments next to the centre line carry 4 to 7 mA. So sign-off
draws a partition's 93.2 mW along a line, not over its area. Cells in the
strips above and below u_link5 read 9 to 11 mV of drop where the partition's
centre read 31.2 mV, so two thirds of the drop lay in the last few microns
of M6, M7 and their vias around that line.

The drop at each partition also followed the distance from the centre line
to the nearest VDD strap on M9: u_link1, with a strap 0.18 um from its
centre line, read 20.2 mV, and u_link0, 3.3 um away, read 30.4 mV.

Fix
---

Three changes, each judged with sign-off's ir check on a routed top (the
partition's views unchanged):

=====================================================  ==============  ==============
top grid and bumps                                     drop VDD        drop VSS
=====================================================  ==============  ==============
run 019: M8 and M9 1.6 um every 8.64 um, 69 bumps      4.46%           4.40%
bump columns on the partitions' centre lines, 81       3.37%           3.41%
and M8 and M9 1.8 um every 5.76 um                     2.52%           2.45%
and an M7 pair every 1.6 um over the partitions        2.24%           1.94%
=====================================================  ==============  ==============

The bump map now has columns 29.27 um apart, a quarter of the partition
pitch, with one on each partition's centre line, and in each column the two
rails alternate 17.28 um apart. Each rail's bumps stay within 34.56 um of
each other, inside the plan's 35 um. ``scripts/bump_map.py`` places every
bump on the nearest crossing of its own rail's M8 and M9 straps, which puts
some columns up to 2.9 um off a centre line. The worst partition is then
u_link2, whose VDD column is furthest off.

The M8 and M9 straps are wider and closer than before: 1.8 um keeps below the
kit's 1.805 um width at which two cuts become necessary, and the 1.08 um gap
keeps the spacing that straps of over 1 um need. M7 over the partitions
carries no top signal, so its straps there stand every 1.6 um with 0.256 um
between them, the gap of the pairs that the previous grid already had.

One trial read 0.28% and drew only 13.7 mW: a grid change reruns the
partition's layout stages as well, and the partition's GDS, identical but for
its time stamp, no longer matched the partition's sign-off run, so sign-off
dropped the partition's power without a failure. Its figure is left out above.
A whole run's levels check fails in that case.

Hold at the fabric inputs
-------------------------

Flat timing at FF missed hold by up to 4.1 ps on fabric inputs of u_link3 to
u_link5. There the input budget counts from a register inside a partition,
whose clock shares the trunk with the capturing register without
reconvergence credit. On the partitions' timing views the same paths keep
more: fab3_tx_payload[156] has 18.7 ps of hold slack at FF on sign-off's
netlist and extraction of the 12 ps trial, and -3.0 ps in flat timing. We
tried extra hold margins on the data inputs in the layout flow's constraints
(``input_min`` in the flow mode). The endpoints column counts those under
the hold target in the last repair pass after routing:

==================================  =========  =================  ===========
extra hold margin on data inputs    endpoints  sign-off hold      flat, FF
==================================  =========  =================  ===========
none (run 019)                      n.r.       +10.8 ps           -4.1 ps
12 ps, M8 and M9 every 5.76 um      2,566      +7.5 ps            -3.0 ps
12 ps, final grid (run 022)         3,183      +6.0 ps            -3.7 ps
20 ps, final grid                   4,212      -7.1 ps FF         not run
30 ps, final grid                   4,737      -7.1 ps FF         not run
25 ps on fabric inputs, 12 on rest  n.r.       +1.4 ps            -10.3 ps
==================================  =========  =================  ===========

At 12 ps the flow's own timing of the routed top of run 022 gives
fab3_tx_payload[9] 16.7 ps of hold slack with the margin taken off, above its
15 ps target, so repair leaves the path as it is. Sign-off reads 21.2 ps on
that path and flat timing -3.7 ps. The flow and sign-off thus differ by
7.5 ps there. The flow's mode counts the input budgets from another register
than sign-off's functional mode, and the flow extracts on its own, and we did
not split the two. At 20 and 30 ps sign-off missed hold at FF by 7.1 ps from
``scan_in[52]`` into the register crossing, and at SS by 2.5 to 3.1 ps on a
scan path inside the event counters, so both were dropped. The fabric inputs
of u_link0 also have only 14 ps of setup slack at SS, where a hold buffer
costs about twice its FF delay, so more buffering on those ports is no way
out either. A last trial gave the fabric inputs alone 25 ps and the other
inputs 12 ps. Sign-off passed (setup +4.1 ps, hold +1.4 ps), and the flat
boundary hold of u_link3 rose from -3.7 to +1.3 ps, but u_link5 stayed at
-1.2 ps, and flat timing now missed by 10.3 ps at FF and 5.8 ps at SS from
``scan_in[48]`` into a pipeline stage of the top. The 12 ps margin of run 022
stays, and the flat miss stays on the pending list.

Unchecked
---------

The trials ran the ir and slack checks only. The whole runs of both levels on
the final layout are in the runs table.
