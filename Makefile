# Rheine-LL: technology set-up, synthesis, simulation, equivalence and layout
#
# The commands of the synthesis, simulation, equivalence and layout tools stand in tools/.

TECH_DIR = build/tech

.DELETE_ON_ERROR:

help:
	@echo "make tech             technology set-up from the installed kit, in $(TECH_DIR)"
	@echo "make test-tech        the technology set-up must refuse a bad settings file"
	@echo "make rtl-1-3          release 1.3's RTL: rtl/ with release 1.4's change reversed, in $(RTL_1_3_DIR)"
	@echo "make rtl-1-3-bad      the reverse check must refuse a patch that touches another file"
	@echo "make release-patch    writes release 1.4's change of rtl/ from release 1.3's commit (needs git)"
	@echo "make cases-1-3        release 1.4's new cases must fail on release 1.3's RTL"
	@echo "make rtl-1-1          release 1.1's controller: rtl/ with the patch of eco/ reversed, in $(OLD_RTL_DIR)"
	@echo "make rtl-1-1-bad      the reverse check must refuse a patch that touches another file"
	@echo "make synth-link       synthesis of the partition rll_link"
	@echo "make synth-top        synthesis of the top rll_top, with the partition as a black box"
	@echo "make eq-link          equivalence of the partition netlist with its RTL"
	@echo "make eq-top           equivalence of the top netlist with its RTL"
	@echo "make eq-link-place    equivalence of the placed partition netlist with its RTL"
	@echo "make eq-link-eco-before  the routed partition against the ECO's reference netlist (must differ)"
	@echo "make eq-link-eco      equivalence of the ECO'd partition with the ECO's reference netlist"
	@echo "make pnr-link-eco     the ECO stage on the final partition (-final, -views, -rcx: its outputs)"
	@echo "make sim-link-gates   gate-level runs of the final partition (GATE_RUNS)"
	@echo "make sim-link-eco     gate-level runs of the ECO'd partition (GATE_RUNS)"
	@echo "make eco-candidates   nets of the final partition that can gate the changed registers"
	@echo "make eco-report       the ECO before and after, in $(PNR_ECO_DIR)/reports/eco_report.rst"
	@echo "make sim-link         every run of the partition testbench"
	@echo "make sim-top          every run of the top testbench"
	@echo "make pair-link        two partitions back to back, directed cases and random grants"
	@echo "make model            the protocol models"
	@echo "make signoff          both levels from the sources to GDS, sign-off of each and the own checks"
	@echo "make handoff          the hand-off views of both levels, in $(HANDOFF_DIR)"
	@echo "make pictures         the placed, congestion and final pictures of both levels, in doc/images"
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

# Release 1.3's RTL
# The patch is release 1.4's change of rtl/, written from release 1.3's commit
# by make release-patch. It must reverse exactly on rtl/, and the copy with it
# reversed gives release 1.3's RTL to the cases that must fail on it.
RTL_1_3_DIR = build/rtl_1_3
RELEASE_BASE = 3bf9c26
RELEASE_PATCH = tests/cases/rtl_1_4.patch
RELEASE_FILES = $(shell sed -n 's|^+++ b/||p' $(RELEASE_PATCH))

$(RTL_1_3_DIR).stamp: FORCE
	+@sh scripts/input_stamp.sh $@ scripts/eco_rtl.sh $(RELEASE_PATCH) $(sort $(shell find rtl -type f))

$(RTL_1_3_DIR)/rtl/link/rll_link.sv: $(RTL_1_3_DIR).stamp
	sh scripts/eco_rtl.sh -R $(RELEASE_PATCH) $(RTL_1_3_DIR) "$(RELEASE_FILES)"

rtl-1-3: $(RTL_1_3_DIR)/rtl/link/rll_link.sv

# The check must refuse release 1.4's change with a hunk on a file that it does not list.
rtl-1-3-bad:
	@if sh scripts/eco_rtl.sh -R tests/cases/rtl_1_4_bad.patch build/tests/rtl_1_3_bad "$(RELEASE_FILES)"; then \
	    echo "rtl-1-3-bad: the check reversed a patch that touches another file"; exit 1; \
	else \
	    echo "rtl-1-3-bad: the check refused the bad patch, as it must"; \
	fi

release-patch:
	{ echo "Release 1.4's change of rtl/, written by make release-patch from commit $(RELEASE_BASE)."; \
	  echo "make rtl-1-3 reverses it on rtl/ for the cases that must fail on release 1.3's RTL."; echo; \
	  git diff $(RELEASE_BASE) -- rtl; } > $(RELEASE_PATCH)

# Release 1.1's power-state controller
# rtl/ holds release 1.2's function, with the patch of eco/ folded in. The
# patch must reverse exactly on rtl/, and the copy with it reversed gives
# release 1.1's controller to the cases that must fail on it.
OLD_RTL_DIR = build/rtl_1_1
ECO_PATCH = eco/rll_psc_r21.patch
OLD_PSC = $(OLD_RTL_DIR)/rtl/link/rll_psc.sv

$(OLD_RTL_DIR).stamp: FORCE
	+@sh scripts/input_stamp.sh $@ scripts/eco_rtl.sh $(ECO_PATCH) $(sort $(shell find rtl -type f))

$(OLD_PSC): $(OLD_RTL_DIR).stamp
	sh scripts/eco_rtl.sh -R $(ECO_PATCH) $(OLD_RTL_DIR)

rtl-1-1: $(OLD_PSC)

# The check must refuse a patch that touches a file besides the controller's.
rtl-1-1-bad:
	@if sh scripts/eco_rtl.sh -R tests/cases/eco_patch_bad.patch build/tests/rtl_1_1_bad; then \
	    echo "rtl-1-1-bad: the check reversed a patch that touches another file"; exit 1; \
	else \
	    echo "rtl-1-1-bad: the check refused the bad patch, as it must"; \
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


# sign-off of both levels, outside CI
# Both levels are built from synthesis to GDS and views, and signed off with
# the own checks (scripts/signoff_all.sh).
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

# Functional ECO on the routed partition, last used for release 1.2
# The ECO stage, its views and its equivalence are in tools/. The final and
# the ECO'd partition are timed on the flow's OpenRCX extraction, one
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

# Nets of the final netlist that can gate the next state of the registers
# that the equivalence check finds changed (make eq-link-eco-before)
ECO_REGISTERS ?= u_psc.far_known$$_SDFFE_PP0P_

eco-candidates: $(PNR_LINK_DIR)/8_final.v $(ECO_REFERENCE)
	python3 scripts/eco_candidates.py --netlist $(PNR_LINK_DIR)/8_final.v --reference $(ECO_REFERENCE) \
	  --liberty $(TECH_LIB_SLOW) $(MACRO_LIBS) --register '$(ECO_REGISTERS)' --constant scan_en=0 test_mode=0

# congestion pictures of each level's last global route, drawn by KLayout
pnr-link-congestion: $(PNR_LINK_DIR)/7_route.odb scripts/congestion_picture.py
	klayout -zz -r scripts/congestion_picture.py -rd map_file=$(PNR_LINK_DIR)/reports/groute_congestion.tsv \
	    -rd def_file=$(PNR_LINK_DIR)/7_route.def -rd lefs="$(MACRO_LEFS)" -rd out=doc/images/rll_link_congestion.png

pnr-top-congestion: $(PNR_TOP_DIR)/7_route.odb scripts/congestion_picture.py
	klayout -zz -r scripts/congestion_picture.py -rd map_file=$(PNR_TOP_DIR)/reports/groute_congestion.tsv \
	    -rd def_file=$(PNR_TOP_DIR)/7_route.def -rd lefs="$(PNR_LINK_VIEWS)/rll_link.lef" \
	    -rd out=doc/images/rll_top_congestion.png

# pictures of the placed and the final layout of each level, drawn by OpenROAD
# $(call layout_picture,LEVEL,DEF,PICTURE)
define layout_picture
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PNR_TECH=$(PNR_TECH) PNR_CFG=flow/$(1).cfg.tcl \
	  PNR_VIEWS=$(PNR_LINK_VIEWS) PNR_DEF=$(2) PICTURE=$(3) PICTURE_RESOLUTION=0.2 \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(dir $(2))picture_$(notdir $(basename $(3))).log 2>&1
endef

pnr-link-final-picture: $(PNR_LINK_DIR)/final.def
	$(call layout_picture,rll_link,$<,doc/images/rll_link_final.png)

pnr-top-placed-picture: $(PNR_TOP_DIR)/5_place.odb
	$(call layout_picture,rll_top,$(PNR_TOP_DIR)/5_place.def,doc/images/rll_top_placed.png)

pictures: pnr-link-picture pnr-link-congestion pnr-link-final-picture pnr-top-placed-picture pnr-top-congestion \
    pnr-top-picture

clean:
	rm -rf $(TECH_DIR) $(SYNTH_DIR) $(EQ_DIR) $(SIM_DIR) build/tests build/scan build/xprop build/targets

# checks of every landing
ci:
	bash scripts/ci.sh

.PHONY: rtl-1-3 rtl-1-3-bad release-patch pictures pnr-top-congestion pnr-link-final-picture pnr-top-placed-picture rtl-1-1 rtl-1-1-bad eco-candidates eco-report help tech test-tech synth-link synth-top model ci signoff handoff pnr-link-congestion clean
