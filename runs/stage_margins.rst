Stage margins of the partition
==============================

Written by ``scripts/stage_margins.tcl`` (``make pnr-link-margins``) for the
partition of release 1.4 (run 038), laid out with the global route's layer
settings and wire values of run 034.
Setup slack is at the slow corner in the functional mode, in ps. Each stage is
judged on its own 200 worst endpoints: the loss of an endpoint is its slack at
the stage less its slack on OpenRCX extraction of the final layout, and "over"
counts the endpoints that lose more than the stage's margin. The SRAM write
inputs are listed besides.

=============  ======  ===========  =====  ===========  ==========  ===========  =====
stage          margin  endpoints    count  worst slack  worst loss  median loss  over
=============  ======  ===========  =====  ===========  ==========  ===========  =====
placement          80  200 worst      200        120.4        75.6         16.4      0
placement          80  SRAM writes    532        379.4       177.9         59.6    224
clock tree         50  200 worst      200         86.8        35.2         -2.4      0
clock tree         50  SRAM writes    532        352.7        78.8          9.0    125
global route       30  200 worst      200         70.8        14.2         -4.9      0
global route       30  SRAM writes    532        397.3        65.5          2.5     25
=============  ======  ===========  =====  ===========  ==========  ===========  =====

Worst slack at sign-off: 90.2 ps over all endpoints, 407.6 ps over the 532 SRAM write inputs.

Every stage keeps within its margin on the 200 worst endpoints, with worst
losses of 75.6, 35.2 and 14.2 ps. On release 1.3's partition (run 034) they
were 71.7, 11.0 and 13.4 ps, its placement and clock tree stages' worst
losses at fabric receive outputs (``fab_rx_payload``, ``fab_rx_valid``) and
its global route stage's at the replay buffer's ``oldest`` pointer. In the
trials of run 034 the
global route stage's worst losses were fabric payload inputs
(``u_tx_ingress.payload_q``), each given one hold buffer by the route stage's
repair on the extracted wires, and with M2 at 0.65 before the wire values were
fitted again they reached 31.9 ps.

On release 1.2's partition, that of run 027, the worst losses were 62.9, 32.3
and 16.4 ps. On the partition of run 024 they were 103.5, 18.4 and 20.2 ps,
with seven endpoints over the placement margin. On that of run 022 (RTL of
385d237) they were 72.5, 28.8 and 19.7 ps, and on that of run 011 (RTL of
d7554fe) 61.2, 30.7 and 16.4 ps.
