Release 1.2, the release run
============================

On a clean checkout of f3659e6, the release commit, with the locked files
beside it, where the lock check reads them:

1. ``make signoff SIGNOFF_THREADS=7 PNR_THREADS=8`` without ``RECORD``, so
   that sign-off's record check compares every figure with run 032's
   (runs/signoff.csv). It took 106 minutes, sharing the machine with the two
   release runs below and the two mutant proofs at the end of this record::

      base_check: 6 files equal release 1.1's, built at 8 threads
      mend check: flat hold of the final top with the new partition misses nowhere
      SIGNOFF PASS rll_link: 30 passed; not applicable: antenna, rebuilt, levels, faults
      SIGNOFF PASS rll_top: 31 passed; not applicable: antenna, rebuilt, faults
      PASS  record       25 of 25 items passed, 0 s       (rll_link)
      PASS  record       20 of 20 items passed, 0 s       (rll_top)
      PASS  frozen       6 of 6 items passed              (rll_link)
      PASS  frozen       27 of 27 items passed            (rll_top)
      signoff: both levels and every own check passed

   The ECO'd partition's DEF (``80e13b18``) and the top's release 1.2 DEF
   (``4a41c80e``) are byte-identical to run 032's. Flat timing gave the
   figures of run 032: setup +48.9 ps at SS, hold +11.7 ps at SS and +4.0 ps
   at FF, in both modes.

2. ``signoff run signoff/NAME.toml --release`` on each level, with its own
   output folder, the partition's once the layouts were built and the top's
   once step 1's partition run had written its report::

      SIGNOFF PASS rll_link: 30 passed; not applicable: antenna, rebuilt, levels, faults   (43 minutes, -j 3)
      SIGNOFF PASS rll_top: 31 passed; not applicable: antenna, rebuilt, faults                 (93 minutes, -j 5)

3. ``make handoff``::

      handoff: rll_link: 10 files in build/handoff/rll_link, sign-off verdict PASS
      handoff: rll_top: 10 files in build/handoff/rll_top, sign-off verdict PASS

   The partition's ``rll_link.lef`` in the hand-off equals release 1.1's
   view of the same build byte for byte. The final DEFs of both levels
   (``80e13b18`` and ``4a41c80e``) and the flat-timing figures equal those
   that an earlier release run of the same sources gave on a machine since
   replaced, whose commits did not land.

The test command (``.ci/run``) passed all 26 steps on a clean checkout of
7ac5b68 in 38 minutes on four threads beside run 032, and on a clean checkout
of f3659e6 in 37 minutes on four threads at the end of this run.

Beside this run: the two unproved top mutants
-------------------------------------------------

The command that ``make eq-mutant-6 MUTANT_WALL=7200`` and ``make
eq-mutant-17 MUTANT_WALL=7200`` now run (the checker's default budget of
7,200 s, four times that of ``make eq-mutants``, two threads each) ran on a
clean checkout of f3659e6 beside the runs above, before the budget became a
make variable. Both ended without an answer after 6,820 s: the search found
no relation between the registers of the partition and of its mutated copy
(the tools README quotes the checker's last line).

The same jobs were then run with the registers that no reset sets taken as
chosen after the reset, the form that the checker's report names, with a
budget of 3,600 s and three threads each, from the job files of the runs
above with those two lines changed. Neither gave an answer: the search for a
relation ended after 3,277 s (mutant 6) and 3,111 s (mutant 17). Both mutants
stay open (signoff/pending, row ``top-mutants``).
