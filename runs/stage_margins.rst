Stage margins of the partition
==============================

Written by ``scripts/stage_margins.tcl`` (``make pnr-link-margins``) for the
final partition of run 024 (RTL of 51e1a00). Setup slack is at the slow corner
in the functional mode, in ps. Each stage is judged on its own 200 worst
endpoints: the loss of an endpoint is its slack at the stage less its slack
on OpenRCX extraction of the final layout, and "over" counts the endpoints
that lose more than the stage's margin. The SRAM write inputs are listed
besides.

=============  ======  ===========  =====  ===========  ==========  ===========  =====
stage          margin  endpoints    count  worst slack  worst loss  median loss  over
=============  ======  ===========  =====  ===========  ==========  ===========  =====
placement          80  200 worst      200         97.6       103.5         48.2      7
placement          80  SRAM writes    532        360.0       130.4         65.5    129
clock tree         50  200 worst      200         67.2        18.4         -7.9      0
clock tree         50  SRAM writes    532        360.7        79.8         13.2     56
global route       30  200 worst      200         68.8        20.2         -7.2      0
global route       30  SRAM writes    532        373.2        69.5         -0.7     16
=============  ======  ===========  =====  ===========  ==========  ===========  =====

Worst slack at sign-off: 70.7 ps over all endpoints, 374.1 ps over the 532 SRAM write inputs.


On this partition the placement stage misses requirement 6: seven of its 200
worst endpoints lose more than its 80 ps margin, the worst 103.5 ps. They are
the clock-gate enables of the width converter (``u_tx_conv.u_current_gate``
and the two ``g_stage`` entry gates) and four of its ``current_body``
registers, with 211 to 231 ps of slack at placement and 116 to 140 ps at
sign-off. Their paths come from the replay read pointer, and after the tree
the worst of them runs through other cells (full adders of the occupancy
count) and is 79 ps longer, while the gate's clock lead grew by only 17 ps
over the 120 ps that placement gives a second-level gate. The clock tree and
global route stages stay within their margins.

Two trials on the same RTL did not close it: a placement margin of 120 ps
(placement within it at 77.4 ps, but the tree stage lost 51.3 ps and global
route 41.9 ps, 1 and 9 endpoints over), and the tree stage's setup repair
without rebuilding logic (placement still lost 99.0 ps, 3 endpoints over).
On the partition of run 022 (RTL of 385d237) the worst losses were 72.5, 28.8
and 19.7 ps, and on that of run 011 (RTL of d7554fe) 61.2, 30.7 and 16.4 ps.
