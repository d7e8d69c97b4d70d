Both levels signed off from a clean checkout
============================================

``make signoff`` ran in one go on a fresh clone of 08e6dd6, in an empty build
folder, with the top's new grid and bump map of run 021::

   RECORD=1 make signoff SIGNOFF_THREADS=10 PNR_THREADS=8

It synthesized and laid out both levels to their GDS, wrote the partition's
views one corner a session, checked the committed bump map against the routed
top, ran the sign-off command on the partition and then on the top with
``--record``, and then the project's own checks. It took 62.5 minutes, of
which the top's sign-off took 43.

Sign-off
--------

Both levels passed::

   SIGNOFF PASS rll_link: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   PASS  ir           2 of 2 items passed, 787 s
   PASS  mutants      2 of 2 items passed, 1651 s
   PASS  drc          3 of 3 items passed, 1983 s
   PASS  clocks       16 of 16 items passed, 2569 s
   PASS  sdc          23 of 23 items passed, 2578 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... power_mw=573.51 period_ns=1 setup_slack_ns=0.011866 hold_slack_ns=0.00595 ...
   SIGNOFF PASS rll_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The clone had no locked limits beside it, so its lock check had nothing to
compare. The limits files are the same in the project's own checkout, where
``signoff run ... --only lock`` passed for both levels.

The partition came out equal to run 020 in every recorded figure. The top
differs from run 019 in its grid, its bumps and the flow's hold margin on data
inputs:

==========================  ================  ================
figure                      run 019 top       this run's top
==========================  ================  ================
setup slack, SS             +14.2 ps          +11.9 ps
hold slack, FF              +10.8 ps          +6.0 ps
power                       573.0 mW          573.5 mW
static drop VDD / VSS       4.46% / 4.40%     2.24% / 1.94%
cell area                   4,827 um2         5,025 um2
wire length                 418,346 um        418,362 um
drc                         in a run alone    in this run
checks passed               26, ir failed     28
==========================  ================  ================

Own checks
----------

==========================  =====================================================
check                       result
==========================  =====================================================
target checks               PASS, 13 items, drop 0.36 + 2.24 = 2.60% against 3%
scan shift, both levels     PASS, 8 and 53 chains, with the cells' own models
                            and with cells from their Liberty
four-state runs             PASS at both levels
flat timing                 FAIL at FF: hold -3.7 ps, TNS -71.2 ps
==========================  =====================================================

Flat timing passes at SS in both modes (setup +40.7 ps, hold +16.0 ps in
``func``) and misses hold at FF on fabric inputs of u_link3 and u_link5
(fab3_tx_payload[9] into u_link3/u_tx_ingress.payload_q[9], -3.7 ps), for the
reason that run 021 gives. The boundary hold of the other copies is +1.4 to
+13.2 ps at FF.

After the run, on the same build, the partition's correlation and
stage-margin tables were written again (runs/wire_rc_correlation.rst and
runs/stage_margins.rst), and ``make pnr-top-skew`` gave the six partition
clock pins within 3.4, 3.7 and 3.7 ps of each other at SS, TT and FF.
