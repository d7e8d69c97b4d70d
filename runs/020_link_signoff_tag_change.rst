Partition sign-off after the tag change
=======================================

Commit 385d237 changed the RTL after the freeze: the protocol controller now
keeps the tag of a crossed request that the leader ignores. Ports and pins are
unchanged. The partition of run 018 was therefore rebuilt from the sources of
122db33 in the shared build folder, from synthesis to the final DEF and GDS,
with 6 threads. The input stamps reran synthesis and every layout stage. The
views were then written at SS, TT and FF, one corner a session.

The first build came out 0.216 um narrower than run 018 (die 110.484 um
against 110.7 um), and every north and south pin of its LEF had moved. The
floorplan sizes the core from the synthesized cell area at 56% utilization,
and the change left 100 fewer standard cells (8.5 um2 less cell area), which
was enough to take four sites off the core width. The top is laid out against
the LEF of run 018, so the partition's settings now hold the core at
108.54 x 74.25 um (``held_core_size``), and the floorplan stops if the cells
need more than that at the target utilization. Cells and macros fill 55.87%
of it. With the held core the macros and pins came out where they were, and
the LEF of the second build is byte for byte that of run 018 (110.7 x 76.41
um, 1106 pins). The Liberty views have the same pins, with new timing.

The second build was signed off with
``signoff run signoff/rll_link.toml -j 6 --record``. The run took 25 minutes,
and its output is in build/signoff_link_385.

::

   PASS  slack        36 of 36 items passed, 162 s
   PASS  lvs          7 of 7 items passed, 214 s
   PASS  routing      6 of 6 items passed, 370 s
   PASS  power        3 of 3 items passed, 1123 s
   PASS  gatesim      24 of 24 items passed, 1126 s
   PASS  drc          3 of 3 items passed, 1175 s
   PASS  ir           2 of 2 items passed, 1178 s
   PASS  mutants      2 of 2 items passed, 1499 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rll_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The static drop was 0.36% on VDD and 0.35% on VSS, as in run 018. The mutants
were caught as before, 26 of 30 in the main draw and 19 of 20 in control,
with the same four survivors.

==========================  ================  ================
figure                      run 018           tag change
==========================  ================  ================
synthesized cells           14,068            13,968
cell area                   3,049.5 um2       2,996.6 um2
die                         110.7 x 76.41 um  110.7 x 76.41 um
setup slack, SS             +98.6 ps          +100.1 ps
hold slack                  +19.2 ps          +19.7 ps
power                       93.5 mW           93.2 mW
static drop VDD / VSS       0.36% / 0.35%     0.36% / 0.35%
wire length                 141,333 um        138,882 um
checks passed               29                28
==========================  ================  ================

Run 018's count is that of its second run, in which the record was compared.
Here the record wrote the figures and compared none, and no second run was
made. The scan chains, flat timing with the top and the target checks are not
part of this run.
