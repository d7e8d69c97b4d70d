Sign-off of the top on the partition of 385d237
================================================

The top was rebuilt in the shared build folder from main at 1e56fe9, whose
RTL is that of 385d237, on the partition that was rebuilt from 385d237 and
signed off on its own (run 018 gives the partition's run before that change).
Its views differ from those of c503a14 in their timing tables only, and the
top's netlist is the same, since synthesis takes the partition as a black
box. Sign-off ran with ``--record`` from a clean checkout of that commit.

Top grid
--------

Run 017's top read 11.8% of static drop against its 2.5% share. The
partition's sign-off power is 93.2 mW on its workload, against the plan's
48 mW, and the six copies make most of the top's power. Sign-off draws each
partition's current near the partition's centre, so the drop is set by how
well the top's upper straps reach that point. M7 is as thin as the lower
layers (0.4 ohm a square, 0.74 ohm/um for a strap of 0.544 um), and M8 and M9
at 1.6 um are limited to 2 um by the kit. The grid was judged with sign-off's
ir check alone on routed tops of the frozen netlist, with the bumps where the
plan puts them (69 for each rail, 34.56 um apart along and across the row),
and then in the final run:

================  ===========  ==============  ==============
M7 pitch          M8 pitch     M9 pitch        drop VDD, VSS
================  ===========  ==============  ==============
10.8 um           34.56 um     34.56 um        11.81, 11.22%
5.4 um            17.28 um     34.56 um        7.71, 7.54%
2.7 um            17.28 um     34.56 um        6.98, 6.98%
2.7 um            8.64 um      8.64 um         4.46, 4.40%
================  ===========  ==============  ==============

The last grid is kept, and each rail's bumps still sit on crossings of its own
M8 and M9 straps. A first trial of it read 0.40%, but that run drew almost no
current into the partitions (0.9 mA through u_link5's M6 pins against about
135 mA), because the partition had been rebuilt under it and no longer matched
the partition run that it named. That figure went into the commit of the grid
and is corrected by the next one.

Hold at 10 ps of margin left -0.6 ps on the new partition views, so the top
now repairs hold to 15 ps.

Layout
------

=========================================  ==============
figure                                     final top
=========================================  ==============
setup WNS at placement                     +134.8 ps
setup WNS after the clock tree             +43.4 ps
overflow of the first global route         32
setup WNS at global route                  +7.1 ps
detailed route violations                  0
setup WNS at final, flow's extraction      +9.2 ps
setup WNS, OpenRCX, SS                     +15.5 ps
hold WNS, OpenRCX, functional mode         +10.6 ps
=========================================  ==============

The flow mode's hold report reads -13.6 ps from ``test_mode`` into
``g_link[5].u_pipe.rst_n_stage``, a path that exists only while the flow times
``test_mode``. Sign-off holds the pin by case analysis in both modes.

Sign-off
--------

The whole run could not be recorded within the time left. A first run
stopped on its power and ir checks, because the partition's run that it names
had not yet written its report when the run started. A second was stopped
after 15 minutes, when its drc had checked 4 of its 172 windows: at this die
size the deck takes about two hours. The recorded run takes every check but
drc, and drc runs on its own beside it (``build/signoff_top_final_drc``).

::

   PASS  slack        39 of 39 items passed, 326 s
   PASS  power        4 of 4 items passed, 873 s
   FAIL  ir           0 of 2 items passed, 1143 s
           fail drop/VDD: 4.4636 % (at most 2.5), 31.2 mV at u_link5 (648.06, 48.147)
           fail drop/VSS: 4.4046 % (at most 2.5), 30.8 mV at u_link2 (296.838, 47.763)
   PASS  clocks       16 of 16 items passed, 3383 s
   PASS  sdc          23 of 23 items passed, 3391 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... power_mw=573.01 period_ns=1 setup_slack_ns=0.014196 hold_slack_ns=0.01081 ...
   SIGNOFF FAIL rll_top (not signed off): 26 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record; not run: drc

Every other check passed, among them bench, coverage, mutants, gate-level
simulation, equivalence, RTL, crossings, routing, LVS and electrical. Setup
keeps +14.2 ps at SS and hold +10.8 ps at FF, in both modes. The figures are
in runs/signoff.csv. At the end the drc run beside it had checked 59 of its
172 windows and was still going.

Flat timing and targets
-----------------------

Flat timing of both levels, on sign-off's netlists and parasitics of this top
and of the partition's run of 385d237:

====================  ==========  ==========
mode and corner       setup       hold
====================  ==========  ==========
func, SS              +57.6 ps    +21.8 ps
func, FF              +262.2 ps   -4.1 ps
shift, SS             +720.3 ps   +21.8 ps
shift, FF             +869.9 ps   -4.1 ps
====================  ==========  ==========

At FF, hold misses on ``scan_in[49]`` into ``u_coord.min_width[4]`` and on
fabric inputs of u_link3 to u_link5 (-3.5 ps), whose budgets count from a
partition register in the flat view. The hierarchical run, whose budgets
count from the top's own registers, keeps +10.8 ps there. The target checks
pass 12 of 13 items. The drop of both levels, 0.36 + 4.46 = 4.82%, fails its
3%.

The drc was then run on its own on the same layout with 14 threads
(``signoff run signoff/rll_top.toml --only drc -j 14``), and passed in 30
minutes::

   PASS  drc          3 of 3 items passed, 1808 s
           note: the deck ran on 172 of the die's 858 windows; --seed draws others
   SIGNOFF PARTIAL rll_top (not signed off): 1 passed; not run: ...

So every check of the top has passed on this layout except ir, but in two
runs: the recorded run without drc, and drc alone.

Open: the top's static drop (4.46% against 2.5%), the flat hold misses of up
to 4.1 ps, and a single whole run of the top that takes drc as well. Another halving of
the bump pitch over the partitions, or a partition that draws less than its
93.2 mW, is what the drop still needs.
