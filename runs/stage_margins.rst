Stage margins of the partition
==============================

Written by ``scripts/stage_margins.tcl`` (``make pnr-link-margins``) for the
final partition of run 022 (RTL of 385d237). Setup slack is at the slow corner
in the functional mode, in ps. Each stage is judged on its own 200 worst
endpoints: the loss of an endpoint is its slack at the stage less its slack
on OpenRCX extraction of the final layout, and "over" counts the endpoints
that lose more than the stage's margin. The SRAM write inputs are listed
besides.

=============  ======  ===========  =====  ===========  ==========  ===========  =====
stage          margin  endpoints    count  worst slack  worst loss  median loss  over
=============  ======  ===========  =====  ===========  ==========  ===========  =====
placement          80  200 worst      200        110.9        72.5         12.8      0
placement          80  SRAM writes    532        292.0       103.7         32.5     47
clock tree         50  200 worst      200         87.1        28.8         -8.7      0
clock tree         50  SRAM writes    532        296.8        61.6          2.9      5
global route       30  200 worst      200         85.2        19.7        -16.2      0
global route       30  SRAM writes    532        301.6        56.8         -2.4     15
=============  ======  ===========  =====  ===========  ==========  ===========  =====

Worst slack at sign-off: 99.1 ps over all endpoints, 296.2 ps over the 532 SRAM write inputs.

The 200 worst endpoints of every stage stay within their margins. 47, 5 and
15 SRAM write inputs lose more than the margin of their stage, but none of
them has less than 292 ps of slack at any stage or less than 296 ps at
sign-off. On the partition of run 011
(RTL of d7554fe) the worst losses were 61.2, 30.7 and 16.4 ps.
