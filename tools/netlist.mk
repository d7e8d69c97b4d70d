# Netlists of layout stages (laypnr) and their equivalence with the RTL (eqcheck), included by tools.mk

# Tap cells have neither function nor Liberty view, so the netlist leaves them out.
NETLIST_REMOVE_CELLS = TAPCELL_ASAP7_75t_R

# netlist of a stage, as in build/pnr/rll_link/5_place.v
$(PNR_BUILD)/%.v: $(PNR_BUILD)/%.odb
	@echo "laypnr $* netlist"
	@printf 'read_db %s\nwrite_verilog -remove_cells {%s} %s\n' $< "$(NETLIST_REMOVE_CELLS)" $@.partial \
	    > $(@:.v=.netlist.tcl)
	@$(LAYPNR) -exit $(@:.v=.netlist.tcl) > $(@:.v=.netlist.log) 2>&1 \
	    || { tail -n 5 $(@:.v=.netlist.log); exit 1; }
	@mv $@.partial $@

# The placed partition holds scan flops, stitched chains and repair buffers. Its
# scan chain ends are taken off both sides, and scan_en is held at 0. Synthesis
# merges a few registers and clock gates, so registers are not paired.
eq-link-place: $(PNR_LINK_DIR)/5_place.v $(SYNTH_DIR)/rll_link/synth.v
	@echo "eqcheck rll_link 5_place"
	@tclsh tools/eqcheck.tcl -top rll_link -files $(SYNTH_DIR)/rll_link/files.f \
	    -netlist $< -stages $(SYNTH_DIR)/rll_link/stages \
	    -libs "$(TECH_LIB_SLOW) $(MACRO_LIBS)" -clocks link_clk -constants "scan_en 0" \
	    -remove_ports scan_out -registers free -threads $(THREADS) -work $(EQ_DIR)/rll_link_place

.PHONY: eq-link-place
