Release run of release 1.4
==========================

On a clean checkout of ff753c2, the release commit, with the locked files
beside it (``signoff lock`` passed), the layouts of both levels were built
first (``make pnr-link-final pnr-link-views pnr-top-final pnr-top-views
PNR_THREADS=8``, on 32a2c98, whose layout inputs ff753c2 keeps). ``make
signoff SIGNOFF_THREADS=6 PNR_THREADS=8`` then reused them, ran sign-off
against the record of run 038 and every own check, in 51 minutes. Beside it
``signoff run signoff/rll_link.toml --release -j 4 --out
build/release/rll_link`` started at once, and ``signoff run
signoff/rll_top.toml --release -j 4 --out build/release/rll_top`` once the
partition's run of ``make signoff`` had written its report; ``make handoff``
followed. The machine was shared with the test command on bfa340e.

::

   SIGNOFF PASS rll_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS rll_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       20 of 20 items passed, 0 s
   TARGETS PASS 13 checks
   signoff: both levels and every own check passed

The final DEFs of both levels came out byte-equal to run 038's (partition
``4c136da4``, top ``964a7aa0``, first eight hex digits of SHA-256). Flat
timing read +28.5 ps of setup and +19.8 ps of hold at SS and +3.7 ps of hold
at FF in both modes, the scan shift passed on both levels with both kinds of
cell models, and both four-state runs passed.

Release bars::

   SIGNOFF PASS rll_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rll_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff``::

   handoff: rll_link: 10 files in build/handoff/rll_link, sign-off verdict PASS
   handoff: rll_top: 10 files in build/handoff/rll_top, sign-off verdict PASS

The partition's release run took 19 minutes and the top's 49, from its start
at the 15th minute; the whole run, hand-off included, 65 minutes after the
layouts were built. The pictures in doc/images were drawn by ``make
pictures`` from a build of the same layout inputs whose final DEFs are
byte-equal to these.
