# Rheine-LL: technology set-up, synthesis, simulation, equivalence and layout
#
# The commands of the synthesis, simulation, equivalence and layout tools stand in tools/.

TECH_DIR = build/tech

.DELETE_ON_ERROR:

help:
	@echo "make tech             technology set-up from the installed kit, in $(TECH_DIR)"
	@echo "make test-tech        the technology set-up must refuse a bad settings file"
	@echo "make eco-rtl          release 1.2's RTL: the frozen RTL with the patch of eco/, in $(ECO_RTL_DIR)"
	@echo "make eco-rtl-bad      the patched RTL's build must refuse a patch that touches another file"
	@echo "make synth-link       synthesis of the partition rll_link"
	@echo "make synth-top        synthesis of the top rll_top, with the partition as a black box"
	@echo "make synth-link-1-2   synthesis of release 1.2's partition, the reference of its ECO"
	@echo "make eq-link          equivalence of the partition netlist with its RTL"
	@echo "make eq-top           equivalence of the top netlist with its RTL"
	@echo "make eq-link-place    equivalence of the placed partition netlist with its RTL"
	@echo "make eq-link-1-2      equivalence of release 1.2's partition netlist with the patched RTL"
	@echo "make eq-link-eco-before  release 1.1's routed partition against release 1.2's netlist (must differ)"
	@echo "make eq-link-eco      equivalence of the ECO'd partition with release 1.2's netlist"
	@echo "make pnr-link-eco     the ECO stage on the final partition (-final, -views, -rcx: its outputs)"
	@echo "make sim-link-eco     gate-level runs of the ECO'd partition (ECO_GATE_RUNS)"
	@echo "make eco-candidates   nets of the final partition that can gate the changed registers"
	@echo "make eco-report       the ECO before and after, in $(PNR_ECO_DIR)/reports/eco_report.rst"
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

# Release 1.2: the frozen RTL of rtl/ with the patch of eco/ applied, in a copy
# under build/. The flow's design descriptions (design.json, designs/rll_link.json)
# keep naming rtl/, so synthesis and the layout stages build release 1.1; the
# second descriptions name the copy, and sign-off's function and rtl checks, the
# benches, coverage, mutants and the four-state runs read them.
ECO_RTL_DIR = build/rtl_1_2
ECO_PATCH = eco/rll_psc_r21.patch
LINK_DESIGN_1_2 = designs/rll_link_1_2.json
TOP_DESIGN_1_2 = designs/rll_top_1_2.json
ECO_RTL = $(ECO_RTL_DIR)/rtl/link/rll_psc.sv

$(ECO_RTL_DIR).stamp: FORCE
	+@sh scripts/input_stamp.sh $@ scripts/eco_rtl.sh $(ECO_PATCH) $(sort $(shell find rtl -type f))

$(ECO_RTL): $(ECO_RTL_DIR).stamp
	sh scripts/eco_rtl.sh $(ECO_PATCH) $(ECO_RTL_DIR)

eco-rtl: $(ECO_RTL)

# The build must refuse a patch that touches a file besides the controller's.
eco-rtl-bad:
	@if sh scripts/eco_rtl.sh tests/cases/eco_patch_bad.patch build/tests/eco_rtl_bad; then \
	    echo "eco-rtl-bad: the build applied a patch that touches another file"; exit 1; \
	else \
	    echo "eco-rtl-bad: the build refused the bad patch, as it must"; \
	fi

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

synth-link-1-2: $(SYNTH_DIR)/rll_link_1_2/synth.v


# Release 1.1's layouts, the base of release 1.2
# The layout stages build release 1.1 from the frozen RTL at the pinned thread
# count, and the check stops the build unless its final DEFs and the views
# that the top's stages read are release 1.1's.
BASE_DIGESTS = eco/base_release_1_1.sha256

base-check: pnr-link-final pnr-link-views pnr-top-final
	sh scripts/base_check.sh $(BASE_DIGESTS) $(PNR_THREADS)

# The check must stop on a partition DEF with one cell moved by a site.
BASE_BAD_DIR = build/tests/base_bad
base-check-bad: pnr-link-final pnr-link-views pnr-top-final
	@rm -rf $(BASE_BAD_DIR)
	@for file in $$(grep -v '^#' $(BASE_DIGESTS) | awk '{ print $$2 }'); do \
	    mkdir -p $(BASE_BAD_DIR)/$$(dirname $$file); ln -s $(abspath .)/$$file $(BASE_BAD_DIR)/$$file; \
	done
	@rm $(BASE_BAD_DIR)/$(PNR_LINK_DIR)/final.def
	@awk '!moved && / PLACED \( [0-9]+ [0-9]+ \)/ { match($$0, / PLACED \( [0-9]+/); \
	    x = substr($$0, RSTART + 10, RLENGTH - 10); sub(/ PLACED \( [0-9]+/, " PLACED ( " (x + 54)); moved = 1 } \
	    { print }' $(PNR_LINK_DIR)/final.def > $(BASE_BAD_DIR)/$(PNR_LINK_DIR)/final.def
	@test $$(diff $(PNR_LINK_DIR)/final.def $(BASE_BAD_DIR)/$(PNR_LINK_DIR)/final.def | grep -c '^>') -eq 1 \
	    || { echo "base-check-bad: the changed DEF was not made"; exit 1; }
	@if sh scripts/base_check.sh $(BASE_DIGESTS) $(PNR_THREADS) $(BASE_BAD_DIR); then \
	    echo "base-check-bad: the check passed a changed DEF"; exit 1; \
	else \
	    echo "base-check-bad: the check stopped on the changed DEF, as it must"; \
	fi

# sign-off of both levels, outside CI
# Release 1.1's layouts are built from the sources and checked, the partition
# then takes the ECO of release 1.2, the top keeps its own layout and takes
# the new partition's views and GDS, and both levels are signed off with the
# own checks (scripts/signoff_all.sh).
SIGNOFF_THREADS ?= 4

signoff: base-check eco-rtl synth-link-1-2 pnr-link-eco-final pnr-link-eco-views pnr-top-1-2-final pnr-top-1-2-views
	THREADS=$(SIGNOFF_THREADS) bash scripts/signoff_all.sh

# From a build of the base, a dry run of the sign-off must list no synthesis
# or layout stage of release 1.1 at either level.
signoff-dry-run:
	@mkdir -p build/tests
	@$(MAKE) -n --no-print-directory signoff > build/tests/signoff_dry_run.txt
	@if grep -E 'build/pnr/rll_(link|top)/([1-8]_[a-z]+\.partial\.odb|views_)|build/synth/rll_(link|top)/synth\.log' \
	    build/tests/signoff_dry_run.txt; then \
	    echo "signoff-dry-run: release 1.2's sign-off would run release 1.1's stages above"; exit 1; \
	else \
	    echo "signoff-dry-run: no synthesis or layout stage of release 1.1 runs"; \
	fi

# hand-off views of both levels: GDS, LEF, Liberty and SPEF at SS, TT and FF,
# netlist and constraints, with the netlist and SPEF of the level's last
# sign-off run, which must have judged the same layout
HANDOFF_DIR = build/handoff
HANDOFF_LINK_SIGNOFF ?= build/signoff/rll_link
HANDOFF_TOP_SIGNOFF ?= build/signoff/rll_top

handoff: pnr-link-eco-final pnr-link-eco-views pnr-top-1-2-final pnr-top-1-2-views
	python3 scripts/handoff.py --name rll_link --layout $(PNR_ECO_DIR) --views $(PNR_ECO_VIEWS) \
	    --signoff $(HANDOFF_LINK_SIGNOFF) --sdc $(PNR_LINK_SDC) --out $(HANDOFF_DIR)/rll_link
	python3 scripts/handoff.py --name rll_top --layout $(PNR_TOP_MEND) --views $(PNR_TOP_1_2_VIEWS) \
	    --signoff $(HANDOFF_TOP_SIGNOFF) --sdc $(PNR_TOP_SDC) --out $(HANDOFF_DIR)/rll_top

# Release 1.2's ECO on the routed partition
# The ECO stage, its views and its equivalence are in tools/. Release 1.1's
# and the ECO'd partition are timed on the flow's OpenRCX extraction, one
# corner and mode a session, for the report of the ECO before and after, which
# takes the figures of release 1.1's sign-off run from ECO_BEFORE_SIGNOFF.
ECO_TIMING_DIR = $(PNR_ECO_DIR)/timing
ECO_CELLS = $(shell echo 'source $(PNR_ECO_EDIT); puts [dict keys $$eco_cells]' | tclsh)
ECO_BEFORE_SIGNOFF ?= build/signoff/rll_link_1_1/report.json
ECO_TIMING_LOGS = $(foreach layout,before after,$(foreach mode,func shift,$(foreach corner,slow typical fast,\
  $(ECO_TIMING_DIR)/$(layout)_$(mode)_$(corner).log)))

# $(call eco_timing,DEF,SPEF,CELLS): one timing session, mode and corner from the log's name
define eco_timing
	@mkdir -p $(@D)
	@echo "openroad rll_link timing $(notdir $(basename $@))"
	@run=$(notdir $(basename $@)); run=$${run#*_}; \
	  PNR_TECH=$(PNR_TECH) PNR_CFG=flow/rll_link.cfg.tcl PLATFORM_DIR=$(PLATFORM_DIR) PNR_SDC=$(PNR_LINK_SDC) \
	  TIMING_MODE=$${run%_*} TIMING_CORNER=$${run#*_} TIMING_DEF=$(1) TIMING_SPEF=$(2) TIMING_THROUGH="$(3)" \
	  $(OPENROAD) -no_init -exit scripts/layout_timing.tcl > $@.partial 2>&1 || { tail -n 5 $@.partial; exit 1; }
	@mv $@.partial $@
endef

$(ECO_TIMING_DIR)/before_%.log: scripts/layout_timing.tcl $(PNR_LINK_SDC) | $(PNR_LINK_DIR)/final.def $(PNR_LINK_RCX)
	$(call eco_timing,$(PNR_LINK_DIR)/final.def,$(PNR_LINK_RCX),)

$(ECO_TIMING_DIR)/after_%.log: scripts/layout_timing.tcl $(PNR_LINK_SDC) $(PNR_ECO_DIR)/final.def $(PNR_ECO_RCX)
	$(call eco_timing,$(PNR_ECO_DIR)/final.def,$(PNR_ECO_RCX),$(ECO_CELLS))

$(PNR_ECO_DIR)/reports/eco_report.rst: scripts/eco_report.py scripts/compare_liberty.py $(ECO_TIMING_LOGS) \
    $(PNR_ECO_DIR)/final.def $(PNR_ECO_VIEWS)/rll_link.lef | $(PNR_LINK_VIEWS)/rll_link.lef
	python3 scripts/eco_report.py --before-def $(PNR_LINK_DIR)/final.def --after-def $(PNR_ECO_DIR)/final.def \
	  --lefs $(TECH_CELL_LEFS) $(MACRO_LEFS) --edit-report $(PNR_ECO_DIR)/reports/eco_link.rpt \
	  --timing $(ECO_TIMING_DIR) --signoff $(ECO_BEFORE_SIGNOFF) \
	  --views-before $(PNR_LINK_VIEWS) --views-after $(PNR_ECO_VIEWS) --out $@

eco-report: $(PNR_ECO_DIR)/reports/eco_report.rst

# Nets of release 1.1's final netlist that can gate the next state of the
# registers that the equivalence check finds changed (make eq-link-eco-before)
ECO_REGISTERS ?= u_psc.far_known$$_SDFFE_PP0P_

eco-candidates: $(PNR_LINK_DIR)/8_final.v $(SYNTH_DIR)/rll_link_1_2/synth.v
	python3 scripts/eco_candidates.py --netlist $(PNR_LINK_DIR)/8_final.v --reference $(SYNTH_DIR)/rll_link_1_2/synth.v \
	  --liberty $(TECH_LIB_SLOW) $(MACRO_LIBS) --register '$(ECO_REGISTERS)' --constant scan_en=0 test_mode=0

# congestion picture of the partition's last global route, drawn by KLayout
pnr-link-congestion: $(PNR_LINK_DIR)/7_route.odb scripts/congestion_picture.py
	klayout -zz -r scripts/congestion_picture.py -rd map_file=$(PNR_LINK_DIR)/reports/groute_congestion.tsv \
	    -rd def_file=$(PNR_LINK_DIR)/7_route.def -rd lefs="$(MACRO_LEFS)" -rd out=doc/images/rll_link_congestion.png

clean:
	rm -rf $(TECH_DIR) $(SYNTH_DIR) $(EQ_DIR) $(SIM_DIR) build/tests build/scan build/xprop build/targets

# checks of every landing
ci:
	bash scripts/ci.sh

.PHONY: base-check base-check-bad signoff-dry-run eco-rtl eco-rtl-bad eco-candidates eco-report help tech test-tech synth-link synth-link-1-2 synth-top model ci signoff handoff pnr-link-congestion clean
