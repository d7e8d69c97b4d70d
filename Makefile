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
	@echo "make pair-link        two partitions back to back, directed cases and random grants"
	@echo "make model            the protocol models"
	@echo "make signoff          both levels from the sources to GDS, sign-off of each and the own checks"
	@echo "make handoff          the hand-off views of both levels, in $(HANDOFF_DIR)"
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


# sign-off of both levels, outside CI
# Every level is built from the sources to GDS, the partition's views before
# the top, and then signed off with the own checks (scripts/signoff_all.sh).
SIGNOFF_THREADS ?= 4

signoff: pnr-link-final pnr-link-views pnr-top-final pnr-top-views
	THREADS=$(SIGNOFF_THREADS) bash scripts/signoff_all.sh

# hand-off views of both levels: GDS, LEF, Liberty and SPEF at SS, TT and FF,
# netlist and constraints, with the netlist and SPEF of the level's last
# sign-off run, which must have judged the same layout
HANDOFF_DIR = build/handoff
HANDOFF_LINK_SIGNOFF ?= build/signoff/rll_link
HANDOFF_TOP_SIGNOFF ?= build/signoff/rll_top

handoff: pnr-link-final pnr-link-views pnr-top-final pnr-top-views
	python3 scripts/handoff.py --name rll_link --layout $(PNR_LINK_DIR) --views $(PNR_LINK_VIEWS) \
	    --signoff $(HANDOFF_LINK_SIGNOFF) --sdc $(PNR_LINK_SDC) --out $(HANDOFF_DIR)/rll_link
	python3 scripts/handoff.py --name rll_top --layout $(PNR_TOP_DIR) --views $(PNR_TOP_VIEWS) \
	    --signoff $(HANDOFF_TOP_SIGNOFF) --sdc $(PNR_TOP_SDC) --out $(HANDOFF_DIR)/rll_top

# congestion picture of the partition's last global route, drawn by KLayout
pnr-link-congestion: $(PNR_LINK_DIR)/7_route.odb scripts/congestion_picture.py
	klayout -zz -r scripts/congestion_picture.py -rd map_file=$(PNR_LINK_DIR)/reports/groute_congestion.tsv \
	    -rd def_file=$(PNR_LINK_DIR)/7_route.def -rd lefs="$(MACRO_LEFS)" -rd out=doc/images/rll_link_congestion.png

clean:
	rm -rf $(TECH_DIR) $(SYNTH_DIR) $(EQ_DIR) $(SIM_DIR) build/tests build/scan build/xprop build/targets

# checks of every landing
ci:
	bash scripts/ci.sh

.PHONY: help tech test-tech synth-link synth-top model ci signoff handoff pnr-link-congestion clean
