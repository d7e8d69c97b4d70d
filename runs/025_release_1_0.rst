Release 1.0: sign-off of the release commit and the release bars
================================================================

The release commit is 46d1961. On a clean checkout of it, with the locked
limits beside the checkout and an empty build folder, we ran
``make signoff SIGNOFF_THREADS=10 PNR_THREADS=8`` without ``RECORD``, so that
sign-off's record check compared every figure with run 024's record. On the
same build we then ran ``signoff run signoff/rll_link.toml --release`` and
``signoff run signoff/rll_top.toml --release``, each into a folder of its own,
and ``make handoff``. The machine has 15 cores and 47 GB; the partition's
release run took 4 jobs and the top's 5, side by side with the top's run of
``make signoff``.

Verdicts
--------

==========================  =========  ===============================================
run                         time       verdict
==========================  =========  ===============================================
``make signoff``            58.8 min   rll_link SIGNOFF PASS, 29 checks with record;
                                       rll_top SIGNOFF PASS, 30 checks with record;
                                       every own check passed
``--release``, rll_link     21.7 min   SIGNOFF PASS, 29 checks
``--release``, rll_top      61.5 min   SIGNOFF PASS, 30 checks
==========================  =========  ===============================================

The 58.8 minutes of ``make signoff`` include synthesis, both layouts, the
views and both sign-off runs. The record check, which ``RECORD=1`` had left
out of run 024, passed at both levels: all 25 of the partition's recorded
figures and all 20 of the top's were within their tolerances. The final DEF
of each level and the top's timing views came out byte-identical to run
024's, so every layout figure of run 024 stands for the release.

The own checks gave the same figures as run 024::

   signoff: both levels and every own check passed
   flat-timing: all 4 runs passed
   TARGETS PASS 13 checks
   SCAN PASS 8 chains, 2567 clocks
   SCAN PASS 53 chains, 5277 clocks
   XPROP PASS

``make handoff`` then wrote ten files for each level into ``build/handoff``
(GDS, LEF, netlist, constraints, Liberty at SS, TT and FF and SPEF at each),
each with its SHA-256 in ``manifest.txt`` and the level's sign-off verdict
PASS. The three SPEF files of a level are one extraction, since one set of RC
rules serves every corner.

The release bars run every check, with nothing on the pending list allowed to
stand for a failure. Both levels passed them with the same open items as run
024, none of which is a sign-off check: the stage margin of requirement 6 at
placement, the spread of the partition clock pins on sign-off's extraction,
the top's register balance, R21 under loss, the top bench's far-end requests
and the surviving mutants (signoff/pending).

CI on a clean checkout of 46d1961 passed all 17 steps.
