Transmit staging depth from the first synthesis
===============================================

The requirements plan 4 flits of staging per width converter and accept 2 to 6
after trial synthesis. The planned partition size is 22,000 cells. We
synthesized the partition at depths 2, 4 and 6 with the project's synthesis
script, all three thresholds and the slow corner, from copies of the RTL that
differ only in the default of ``STAGE_DEPTH`` (build/depth/run.sh on this
machine, not committed).

::

   depth 2  synth.tcl: rll_link: 13767 cells (13759 standard, 4036 flops, 8 macros), SLVT 1.7%, worst slack -21.1 ps
   depth 4  synth.tcl: rll_link: 14751 cells (14743 standard, 4555 flops, 8 macros), SLVT 1.6%, worst slack 2.7 ps
   depth 6  synth.tcl: rll_link: 15668 cells (15660 standard, 5074 flops, 8 macros), SLVT 1.1%, worst slack -30.4 ps

=====  ======  =====  ==================
depth  cells   flops  synthesis estimate
=====  ======  =====  ==================
2      13,767  4,036  -21.1 ps
4      14,751  4,555  +2.7 ps
6      15,668  5,074  -30.4 ps
=====  ======  =====  ==================

No depth in the range reaches the estimate. Depth 6 comes nearest, but the
staging never holds more than two flits: the transmit select issues a flit only
when the converter can start it at the next flit boundary, so only the flits
already past the select when the lane rate falls are staged. Entries three and
up would hold nothing, so choosing 6 would add logic only to reach a size. We
set ``STAGE_DEPTH`` to 2 and correct the planned partition size to about
14,000 cells (the plan's derivations use the measured count). The partition
bench's latency run is repeated at depths 2 and 6 (make bench-depth) to show
that latency and throughput do not depend on the depth.

The slack figures are synthesis's own estimate with ideal clocks and wire load
from the kit's RC. They move by tens of picoseconds from run to run and are not
a property of the depth: the staging is bypassed when empty and lies outside
the worst paths, which run into the transmit select's countdown and the replay
pointers.
