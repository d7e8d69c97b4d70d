Partition sign-off on the frozen RTL
====================================

The partition was rebuilt from commit 54ed557, which holds the frozen RTL of
c503a14, in the shared build folder (synthesis, layout, final DEF and GDS, and
the views at SS, TT and FF, one corner a session), and signed off with
``signoff run signoff/rll_link.toml -j 4 --record``. The run took 29 minutes.
Its output is in build/signoff_link_final and that of the second run below in
build/signoff_link_pass.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 105 s
   PASS  lvs          7 of 7 items passed, 122 s
   PASS  routing      6 of 6 items passed, 274 s
   PASS  slack        36 of 36 items passed, 374 s
   PASS  power        3 of 3 items passed, 1028 s
   PASS  ir           2 of 2 items passed, 1073 s
   PASS  rtl          7 of 7 items passed, 1149 s
   PASS  gatesim      24 of 24 items passed, 1224 s
   PASS  drc          3 of 3 items passed, 1276 s
   PASS  mutants      2 of 2 items passed, 1731 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row rll_link:record: remove the row
           note: 23 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=14068 die_area_um2=8458.6 core_area_um2=8059.1 cell_area_um2=3049.5 wire_length_um=1.4133e+05 power_mw=93.462 period_ns=1 setup_slack_ns=0.098645 hold_slack_ns=0.019228 ...
   SIGNOFF FAIL rll_link (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed but the record, which failed only because the pending list
still named it. The run wrote the partition's figures to runs/signoff.csv, and
the row left the pending list with them. A second whole run of the same
layout, without --record, then passed every check, the record included:

::

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS rll_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The static drop was 0.36% on VDD and 0.35% on VSS at the receive SRAMs, with
the grid of run 016.

==========================  ================  ================
figure                      run 015           frozen RTL
==========================  ================  ================
synthesized cells           13,866            14,068
setup slack, SS             +83.8 ps          +98.6 ps
hold slack                  +19.2 ps          +19.2 ps
power                       93.6 mW           93.5 mW
static drop VDD / VSS       0.61% / 0.57%     0.36% / 0.35%
wire length                 140,570 um        141,333 um
checks passed               26                28
==========================  ================  ================

In a trial on the RTL of the ports commit (10ff72f) with the new grid, the
router left three M4 spacing markers at a write data pin of the fourth replay
SRAM, and the same three again when that net alone was routed anew. The route stage now routes such
nets again with another router seed (``route_retry_seeds``); in this run the
detailed route closed without it. The scan chains, flat timing with the top
and the target checks are not part of this run.
