# Rheine-LL: technology set-up, synthesis, simulation, equivalence and layout
#
# The commands of the synthesis, simulation, equivalence and layout tools stand in tools/.

TECH_DIR = build/tech

.DELETE_ON_ERROR:

help:
	@echo "make tech             technology set-up from the installed kit, in $(TECH_DIR)"
	@echo "make test-tech        the technology set-up must refuse a bad settings file"
	@echo "make synth-link       synthesis of the partition rll_link"
	@echo "make synth-top        synthesis of the top rll_top, with the partition as a black box"
	@echo "make eq-link          equivalence of the partition netlist with its RTL"
	@echo "make eq-top           equivalence of the top netlist with its RTL"
	@echo "make eq-link-place    equivalence of the placed partition netlist with its RTL"
	@echo "make sim-link         every run of the partition testbench"
	@echo "make sim-top          every run of the top testbench"
	@echo "make model            the protocol models"
	@echo "make pnr-link-congestion  the picture of the partition's global route congestion"
	@echo "make ci               the checks of every landing (the test command)"
	@echo "make clean            removes what these targets build"

# technology set-up

$(TECH_DIR)/tech.mk $(TECH_DIR)/tech.tcl $(TECH_DIR)/dont_use.txt &: scripts/tech_setup.tcl scripts/tech_settings.tcl
	tclsh scripts/tech_setup.tcl -settings scripts/tech_settings.tcl -out $(TECH_DIR)

tech: $(TECH_DIR)/tech.mk

# The settings file here asks for partition signals on M8, above the kit's top layer.
test-tech:
	@if tclsh scripts/tech_setup.tcl -settings tests/cases/tech_settings_bad_layer.tcl \
	    -out build/tests/tech_bad_layer; then \
	    echo "test-tech: the technology set-up accepted a bad settings file"; exit 1; \
	else \
	    echo "test-tech: the technology set-up refused the bad settings file, as it must"; \
	fi

-include $(TECH_DIR)/tech.mk

# synthesis, simulation and equivalence rules
include tools/tools.mk
include tools/sim_top.mk

# own checks: scan shift through every chain, four-state reset, flat timing, targets
include tests/tests.mk
include tools/scan_sim.mk
include tools/targets.mk
include tests/targets.mk

# protocol models, outside CI
include model/model.mk

# benches outside sign-off
include tb/link/bench.mk
include tb/top/bench.mk

synth-link: $(SYNTH_DIR)/rll_link/synth.v

synth-top: $(SYNTH_DIR)/rll_top/synth.v


# congestion picture of the partition's last global route, drawn by KLayout
pnr-link-congestion: $(PNR_LINK_DIR)/7_route.odb scripts/congestion_picture.py
	klayout -zz -r scripts/congestion_picture.py -rd map_file=$(PNR_LINK_DIR)/reports/groute_congestion.tsv \
	    -rd def_file=$(PNR_LINK_DIR)/7_route.def -rd lefs="$(MACRO_LEFS)" -rd out=doc/images/rll_link_congestion.png

clean:
	rm -rf $(TECH_DIR) $(SYNTH_DIR) $(EQ_DIR) $(SIM_DIR) build/tests build/scan build/xprop build/targets

# checks of every landing
ci:
	bash scripts/ci.sh

.PHONY: help tech test-tech synth-link synth-top model ci pnr-link-congestion clean
