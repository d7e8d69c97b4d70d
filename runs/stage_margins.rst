Stage margins of the partition
==============================

Written by ``scripts/stage_margins.tcl`` (``make pnr-link-margins``) for the
final partition of run 011. Setup slack is at the slow corner in the
functional mode, in ps. Each stage is judged on its own 200 worst endpoints:
the loss of an endpoint is its slack at the stage less its slack on OpenRCX
extraction of the final layout, and "over" counts the endpoints that lose more
than the stage's margin. The SRAM write inputs are listed besides.

=============  ======  ===========  =====  ===========  ==========  ===========  =====
stage          margin  endpoints    count  worst slack  worst loss  median loss  over
=============  ======  ===========  =====  ===========  ==========  ===========  =====
placement          80  200 worst      200        120.9        61.2         24.8      0
placement          80  SRAM writes    532        485.5       158.0         79.2    264
clock tree         50  200 worst      200         83.1        30.7         -6.3      0
clock tree         50  SRAM writes    532        478.2        70.1         15.1     46
global route       30  200 worst      200         64.6        16.4        -13.3      0
global route       30  SRAM writes    532        489.0        58.5          0.0      5
=============  ======  ===========  =====  ===========  ==========  ===========  =====

Worst slack at sign-off: 73.5 ps over all endpoints, 486.7 ps over the 532 SRAM write inputs.
