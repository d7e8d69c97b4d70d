First whole sign-off run of the partition
=========================================

The partition was rebuilt from commit d7554fe (synthesis to final DEF and GDS
with ``make pnr-link-final``) and signed off with
``signoff run signoff/rll_link.toml -j 8``. An earlier run on commit a63a8c1
stopped in sign-off's netlist reader:

::

   ERROR: Cannot add cell `\early_clock_0' because a signal with the same name was already created

The SRAM clock buffers of the clock tree stage, the scan enable buffers and the
top's trunk buffers each drove a net of their own name. The reader refuses the
pair, so the equivalence, RTL, structure, crossing, power and gate-level checks
could not run, and the extraction left 189 nets without parasitics. The nets
now take names of their own, and the second run read the netlist.

::

   FAIL  structure    5 of 6 items passed
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 0.61314 % (at most 0.5), 4.29 mV at u_rx_buffer.g_macro[1].u_sram.u_regfile (75.352, 40.536)
           fail drop/VSS: 0.56943 % (at most 0.5), 3.99 mV at u_rx_buffer.g_macro[1].u_sram.u_regfile (75.352, 40.536)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for rll_link: run once with --record, and commit it
   figures: ... synth_cells=13866 die_area_um2=8442.1 core_area_um2=8043.1 cell_area_um2=3045.7 wire_length_um=1.4057e+05 power_mw=93.571 period_ns=1 setup_slack_ns=0.083777 hold_slack_ns=0.019208 ...
   SIGNOFF FAIL rll_link (not signed off): 26 passed; failed: structure, ir, record

=====================  ================  ==============
check                  run on a63a8c1    run on d7554fe
=====================  ================  ==============
netlist read           failed            read
parasitics             189 nets missing  complete
setup slack, SS        not reached       +83.8 ps
hold slack             not reached       +19.2 ps
power                  not reached       93.6 mW
static drop VDD / VSS  not reached       0.61% / 0.57%
checks passed          14                26
=====================  ================  ==============

Every other check passed, among them bench, coverage, mutants, gate-level
simulation, equivalence, RTL, crossings, timing in both modes at every corner,
DRC and LVS. The unread ``test_mode`` is now listed under ``[[allow]]``, since
the partition's reset is synchronous and has no synchronizer for it to hold.
The drop is worst over the receive SRAMs and exceeds the partition's 0.5%
share, so the grid over the receive half of the band needs more straps or
vias. The layout tool's own estimate had read 0.30% (run 007) at a lower
activity than the workload's 93.6 mW. The run was not recorded, so
runs/signoff.csv has no row yet. All three are listed in signoff/pending.
