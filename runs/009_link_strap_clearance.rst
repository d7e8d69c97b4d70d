Partition routing with the transmit staging depth at 2
======================================================

The runs before this one placed and routed a partition synthesized with a
staging depth of 4 (4,572 flops). With the depth at 2 the partition has
13,872 cells and 4,036 flops, and the outline rule gives a core of 108.38 by
74.25 um, 1.1 um narrower and 3.5 um lower than before. Detailed routing of
that layout did not close.

::

   [WARNING DRT-9910] 534 violations are left after 4 rounds; this layout does not close.
   Violations left: 239 Metal Spacing on M4, 101 Lef58SpacingEndOfLine on M4, 54 Lef58EolKeepOut on M4, 48 Corner Spacing on M4, ...
     39 at ( 39.04 53.24 ) - ( 39.16 54.48 ): pins or wires hemmed in by obstructions or supply wires

Cause. Nearly all violations lay in one column at x = 39.1 um, the pin edge of
the west SRAM of the second replay pair (u_replay.g_macro[2], placed MY from
30.78 um, 8.36 um wide). A core M5 strap of the 2.7 um grid ran from 39.12 to
39.24 um, right over the ends of the M4 pins, so the router had no room for
the vias up to M5 that the pins need. In the older floorplan no strap happened
to fall on a pin edge.

Fix. The floorplan now moves each SRAM pair by whole sites until both of its
pin edges lie at least 0.4 um from a core M5 strap centre
(``pin_strap_clearance``), taking the strap pitch and offset from the
partition's settings. In this floorplan the second replay pair moved 0.49 um
east and the first receive pair 0.22 um west, which leaves 2.8 um between the
replay and the receive half of the band instead of 3.5 um.

======================================  ================  ================
figure                                  straps as before  pins kept clear
======================================  ================  ================
detailed route violations               534               0
setup WNS at placement                  +110.0 ps         +120.0 ps
setup WNS after the clock tree          +73.2 ps          +68.6 ps
setup WNS at global route               +69.5 ps          +48.7 ps
hold WNS, extracted                     +18.3 ps          +20.1 ps
wire length                             138,434 um        136,649 um
cells, taps and SRAMs over the core     64%               64%
======================================  ================  ================

The final timing of the first column is not comparable, because the router
stops repairing timing once a layout does not close. The floorplan check,
equivalence of the placed netlist and the early sign-off pass on the new
placement.
