Release 1.1, the release run
============================

On a clean checkout of 82fa81d, the release commit, with the locked files
beside it, where the lock check reads them:

1. ``make signoff SIGNOFF_THREADS=7 PNR_THREADS=8`` without ``RECORD``, so that
   sign-off's record check compares every figure with run 029's
   (runs/signoff.csv). It took 79.1 minutes, sharing the machine with the
   two release runs below and a run of the test command::

      SIGNOFF PASS rll_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      SIGNOFF PASS rll_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
      PASS  record       25 of 25 items passed, 0 s       (rll_link)
      PASS  record       20 of 20 items passed, 0 s       (rll_top)
      signoff: both levels and every own check passed

   The final DEFs of both levels are byte-identical to run 029's.

2. ``signoff run signoff/NAME.toml --release`` on each level, with its own
   output folder, once the layouts were built::

      SIGNOFF PASS rll_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (36.4 minutes, -j 3)
      SIGNOFF PASS rll_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults                 (64.4 minutes, -j 5)

   The top's first release run was started while step 1's partition run
   still had its output folder empty; its power and IR checks stopped with
   an error, since the partition's report they read was not yet there::

      ERROR power        0 of 1 items passed, 1105 s
              error run: macro.report: there is no file build/signoff/rll_link/report.json

   It was stopped and run again once the partition's report stood; the
   verdict above is that second run's.

3. ``make handoff``::

      handoff: rll_link: 10 files in build/handoff/rll_link, sign-off verdict PASS
      handoff: rll_top: 10 files in build/handoff/rll_top, sign-off verdict PASS

The test command (``.ci/run``) passed all 17 steps on a clean checkout of
7e812bc, which adds only documents to 82fa81d, in 32 minutes on four threads
beside these runs.
