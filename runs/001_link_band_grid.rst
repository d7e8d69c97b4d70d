Partition grid over the SRAM band
=================================

The first grid of the partition gave each SRAM a macro grid of its own with M5
and M6 straps at 2.16 um. The grid check failed at the power grid stage, before
any cell was placed. This ran on a development netlist with the partition's
ports and its eight SRAMs, before the partition RTL existed.

::

   [WARNING PSM-0039] Unconnected instance g_replay\[0\].u_sram/VDD at location (8.338um, 45.168um).
   [WARNING PSM-9098] Cut off from the main part of net VDD: 8 part(s) with 0 cell and 8 block pins.
   [ERROR PSM-0069] Check connectivity failed on VDD.

Cause. A macro grid that draws its own M6 takes the core grid's M5 and M6 out
of the macro's area, and its M6 straps end at the macro's edge. Nothing joined
the eight macro grids to the rest of the net.

Fix. The macro grid now holds only the M5 straps at the band pitch, with vias
down to the macros' M4 supply bars and up to M6. The extra M6 over the band is
a second set of core straps, halfway between the regular ones and limited to the
band's height, so it joins the core grid everywhere. A second run then warned
that the rails just below the receive SRAMs had no via up (PDN-0257), because
the macro grid's 1 um halo cut the core M5 straps short of them. The macro grid
now has no halo of its own. The rows still keep 1 um from the macros.

=========================  =================  =================
check                      first grid         grid as committed
=========================  =================  =================
VDD and VSS connected      no, 8 macros cut   yes
rails without a via        not reached        none
M5 pitch over the SRAMs    2.16 um            2.16 um
M6 pitch over the band     2.16 um            2.7 um
=========================  =================  =================

Not checked yet: the static drop, which sign-off judges after routing against
the partition's 0.5% share.
