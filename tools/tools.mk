# Synthesis (gatesyn), simulation (poppy) and equivalence (eqcheck), included by the Makefile

THREADS ?= 8
SYNTH_DIR = build/synth
EQ_DIR = build/eq
SIM_DIR = build/sim

ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
MACRO_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeregfile_128x64.lib $(ASAP7_DIR)/lib/NLDM/fakeregfile_64x64.lib
MACRO_LEFS = $(ASAP7_DIR)/lef/fakeregfile_128x64.lef $(ASAP7_DIR)/lef/fakeregfile_64x64.lef

# The RTL places the kit's clock gate and reset flop, whose models the simulator reads here.
KIT_CELL_MODELS = $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# A field of a design description: $(call design_field,FILE,KEY ..), one list item a line
design_field = $(shell python3 -c 'import json, sys; \
value = json.load(open(sys.argv[1])); \
[value := (value or {}).get(key) for key in sys.argv[2:]]; \
print("\n".join(value) if isinstance(value, list) else (value or ""))' $(1) $(2))

LINK_RTL = $(call design_field,designs/rll_link.json,files)
TOP_RTL = $(call design_field,design.json,files)

# The macro models serve simulation only. Synthesis takes the macros from their Liberty views.
LINK_SYNTH_RTL = $(filter-out rtl/macro/%,$(LINK_RTL))
TOP_SYNTH_RTL = $(filter-out rtl/macro/%,$(TOP_RTL))

# Release 1.2's partition, from the patched copy of the RTL
LINK_RTL_1_2 = $(call design_field,$(LINK_DESIGN_1_2),files)
LINK_SYNTH_RTL_1_2 = $(filter-out $(ECO_RTL_DIR)/rtl/macro/%,$(LINK_RTL_1_2))

# synthesis
# Each netlist is made again when the content of its RTL, constraints, design
# description or synthesis script changes (input stamps, as in tools/pnr.mk).

$(SYNTH_DIR)/rll_link/synth.stamp: FORCE $(TECH_DIR)/tech.tcl
	+@sh scripts/input_stamp.sh $@ $(TECH_DIR)/tech.tcl tools/synth.tcl constraints/rll_link.sdc designs/rll_link.json \
	    $(LINK_SYNTH_RTL)

$(SYNTH_DIR)/rll_top/synth.stamp: FORCE $(TECH_DIR)/tech.tcl
	+@sh scripts/input_stamp.sh $@ $(TECH_DIR)/tech.tcl tools/synth.tcl constraints/rll_top.sdc design.json \
	    $(TOP_SYNTH_RTL)

$(SYNTH_DIR)/rll_link/synth.v: $(SYNTH_DIR)/rll_link/synth.stamp
	@mkdir -p $(@D)
	@printf '%s\n' $(LINK_SYNTH_RTL) > $(@D)/files.f
	@echo "gatesyn rll_link"
	@gatesyn tools/synth.tcl -top rll_link -files $(@D)/files.f -sdc constraints/rll_link.sdc \
	    -tech $(TECH_DIR)/tech.tcl -out $(@D) -threads $(THREADS) \
	    -macro_libs "$(MACRO_LIBS)" -macro_lefs "$(MACRO_LEFS)" > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	@grep '^synth.tcl:' $(@D)/synth.log

# Release 1.2's partition is synthesized with the same script and settings as
# release 1.1's. The layout keeps release 1.1's netlist, and this one is the
# reference of the ECO's equivalence check.
$(SYNTH_DIR)/rll_link_1_2/synth.stamp: FORCE $(TECH_DIR)/tech.tcl $(ECO_RTL)
	+@sh scripts/input_stamp.sh $@ $(TECH_DIR)/tech.tcl tools/synth.tcl constraints/rll_link.sdc $(LINK_DESIGN_1_2) \
	    $(LINK_SYNTH_RTL_1_2)

$(SYNTH_DIR)/rll_link_1_2/synth.v: $(SYNTH_DIR)/rll_link_1_2/synth.stamp
	@mkdir -p $(@D)
	@printf '%s\n' $(LINK_SYNTH_RTL_1_2) > $(@D)/files.f
	@echo "gatesyn rll_link 1.2"
	@gatesyn tools/synth.tcl -top rll_link -files $(@D)/files.f -sdc constraints/rll_link.sdc \
	    -tech $(TECH_DIR)/tech.tcl -out $(@D) -threads $(THREADS) \
	    -macro_libs "$(MACRO_LIBS)" -macro_lefs "$(MACRO_LEFS)" > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	@grep '^synth.tcl:' $(@D)/synth.log

# The top is built with the partition as a black box of its RTL ports.
$(SYNTH_DIR)/rll_top/synth.v: $(SYNTH_DIR)/rll_top/synth.stamp
	@mkdir -p $(@D)
	@printf '%s\n' $(TOP_SYNTH_RTL) > $(@D)/files.f
	@echo "gatesyn rll_top"
	@gatesyn tools/synth.tcl -top rll_top -files $(@D)/files.f -sdc constraints/rll_top.sdc \
	    -tech $(TECH_DIR)/tech.tcl -out $(@D) -threads $(THREADS) -blackbox rll_link \
	    -macro_libs "$(MACRO_LIBS)" > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	@grep '^synth.tcl:' $(@D)/synth.log

# equivalence of the synthesized netlists with the RTL, in functional mode

EQ_CONSTANTS = scan_en 0 test_mode 0

eq-link: $(SYNTH_DIR)/rll_link/synth.v
	@echo "eqcheck rll_link"
	@tclsh tools/eqcheck.tcl -top rll_link -files $(SYNTH_DIR)/rll_link/files.f \
	    -netlist $(SYNTH_DIR)/rll_link/synth.v -stages $(SYNTH_DIR)/rll_link/stages \
	    -libs "$(TECH_LIB_SLOW) $(MACRO_LIBS)" -clocks link_clk -constants "$(EQ_CONSTANTS)" -registers free \
	    -threads $(THREADS) -work $(EQ_DIR)/rll_link

eq-link-1-2: $(SYNTH_DIR)/rll_link_1_2/synth.v
	@echo "eqcheck rll_link 1.2"
	@tclsh tools/eqcheck.tcl -top rll_link -files $(SYNTH_DIR)/rll_link_1_2/files.f \
	    -netlist $(SYNTH_DIR)/rll_link_1_2/synth.v -stages $(SYNTH_DIR)/rll_link_1_2/stages \
	    -libs "$(TECH_LIB_SLOW) $(MACRO_LIBS)" -clocks link_clk -constants "$(EQ_CONSTANTS)" -registers free \
	    -threads $(THREADS) -work $(EQ_DIR)/rll_link_1_2

eq-top: $(SYNTH_DIR)/rll_top/synth.v
	@echo "eqcheck rll_top"
	@tclsh tools/eqcheck.tcl -top rll_top -files $(SYNTH_DIR)/rll_top/files.f \
	    -netlist $(SYNTH_DIR)/rll_top/synth.v -stages $(SYNTH_DIR)/rll_top/stages \
	    -libs "$(TECH_LIB_SLOW) $(MACRO_LIBS)" -blackbox rll_link -clocks "link_clk fab_clk" \
	    -constants "$(EQ_CONSTANTS)" -threads $(THREADS) -work $(EQ_DIR)/rll_top

# simulation: each run of a design's bench, passed when its last line is BENCH PASS

# $(call bench_runs,DESIGN_FILE,LEVEL,MORE FILES)
define bench_runs
	@mkdir -p $(SIM_DIR)/$(2)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["bench"]["plusargs"]))' $(1) \
	> $(SIM_DIR)/$(2)/runs.txt
	@period=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(1)); \
	failed=0; \
	while read -r run; do \
	    name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
	    poppy sim -nospecify --timescale 1ns/1ps --seed 1 \
	        $(addprefix -I ,$(call design_field,$(1),bench inc)) $(KIT_CELL_MODELS) \
	        $(call design_field,$(1),files) $(call design_field,$(1),bench files) $(3) \
	        --top $(call design_field,$(1),bench top) $$run +period_ns=$$period \
	        > $(SIM_DIR)/$(2)/$$name.log 2>&1; \
	    if [ "$$(tail -n 1 $(SIM_DIR)/$(2)/$$name.log)" = "BENCH PASS" ]; then \
	        echo "$(2) $$run: BENCH PASS"; \
	    else \
	        echo "$(2) $$run: failed, see $(SIM_DIR)/$(2)/$$name.log"; failed=1; \
	    fi; \
	done < $(SIM_DIR)/$(2)/runs.txt; \
	exit $$failed
endef

# The partition's runs are release 1.2's, on the patched RTL. SIM_LINK_DESIGN=designs/rll_link.json
# runs release 1.1's on the frozen RTL.
SIM_LINK_DESIGN ?= $(LINK_DESIGN_1_2)

sim-link: $(SIM_LINK_DESIGN) $(ECO_RTL)
	$(call bench_runs,$(SIM_LINK_DESIGN),$(basename $(notdir $(SIM_LINK_DESIGN))))

# release 1.2's RTL, the frozen RTL with the patch of eco/, and the probe of tb/top/bench.mk
sim-top: $(TOP_DESIGN_1_2) $(ECO_RTL) tb/top/rll_top_request_probe.sv
	$(call bench_runs,$(TOP_DESIGN_1_2),rll_top,$(TOP_BENCH_PROBE))

.PHONY: eq-link eq-link-1-2 eq-top sim-link sim-top

include tools/pnr.mk
include tools/mutants.mk
include tools/netlist.mk

# Gate-level runs of release 1.2's ECO'd partition
# The bench of release 1.2's description runs on the ECO'd netlist in poppy, from
# X, with the kit's cell models, a twin of the RVT model for each other flavour
# and the SRAM models. ECO_GATE_RUNS takes one word a run, with a comma between
# the plusargs of a run, as in ECO_GATE_RUNS='+test=standby +test=random,+seed=3'.
ECO_GATE_DIR = $(SIM_DIR)/rll_link_eco
ECO_GATE_MODELS = $(filter-out %/dff.v %/empty.v,$(wildcard $(ASAP7_DIR)/verilog/stdcell/*.v))
ECO_GATE_MACROS = $(filter $(ECO_RTL_DIR)/rtl/macro/%,$(LINK_RTL_1_2))
ECO_GATE_RUNS ?= $(shell python3 -c 'import json, sys; \
print(" ".join(run.replace(" ", ",") for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(LINK_DESIGN_1_2))

$(ECO_GATE_DIR)/stubs.v: $(PNR_ECO_DIR)/9_eco.v $(ECO_RTL) scripts/scan_shift.py
	@mkdir -p $(@D)
	python3 scripts/scan_shift.py stubs --netlist $< --models $(ECO_GATE_MODELS) $(ECO_GATE_MACROS) --out $@

# $(call eco_gate_runs,NETLIST,FOLDER): each run of ECO_GATE_RUNS on a netlist
define eco_gate_runs
	@mkdir -p $(2)
	@period=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(LINK_DESIGN_1_2)); \
	failed=0; \
	for run in $(ECO_GATE_RUNS); do \
	    name=$$(echo "$$run" | tr -d '+'); \
	    poppy sim -nospecify --timescale 1ns/1ps --seed 1 --threads $(THREADS) --build-threads $(THREADS) \
	        $(ECO_GATE_MODELS) $(ECO_GATE_MACROS) $(ECO_GATE_DIR)/stubs.v $(1) \
	        $(call design_field,$(LINK_DESIGN_1_2),bench files) --top $(call design_field,$(LINK_DESIGN_1_2),bench top) \
	        $$(echo "$$run" | tr ',' ' ') +period_ns=$$period > $(2)/$$name.log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(2)/$$name.log)" = "BENCH PASS" ]; then \
	        echo "$(notdir $(1)) $$(echo "$$run" | tr ',' ' '): BENCH PASS"; \
	    else \
	        echo "$(notdir $(1)) $$(echo "$$run" | tr ',' ' '): failed, see $(2)/$$name.log"; failed=1; \
	    fi; \
	done; \
	exit $$failed
endef

sim-link-eco: $(ECO_GATE_DIR)/stubs.v $(PNR_ECO_DIR)/9_eco.v $(LINK_DESIGN_1_2)
	$(call eco_gate_runs,$(PNR_ECO_DIR)/9_eco.v,$(ECO_GATE_DIR))

# The runs must fail on a copy of the netlist whose fabric ingress never takes a flit.
ECO_GATE_BAD = $(ECO_GATE_DIR)/bad/9_eco_no_ingress.v

$(ECO_GATE_BAD): $(PNR_ECO_DIR)/9_eco.v
	@mkdir -p $(@D)
	@sed '/u_tx_ingress.write_valid\$$_SDFF_PP0_ /,/;/ s/\.D([^)]*)/.D(1'"'"'b0)/' $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" = 1 || { echo "sim-link-eco-bad: the broken copy was not made"; rm $@; exit 1; }

sim-link-eco-bad: $(ECO_GATE_DIR)/stubs.v $(ECO_GATE_BAD)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-gate-bad-runs \
	    ECO_GATE_RUNS=+test=standby > $(ECO_GATE_DIR)/bad/runs.log 2>&1; then \
	    cat $(ECO_GATE_DIR)/bad/runs.log; echo "sim-link-eco-bad: the run passed on a netlist that takes no flit"; exit 1; \
	fi
	@grep -h 'BENCH FAIL' $(ECO_GATE_DIR)/bad/*.log | head -n 2
	@echo "sim-link-eco-bad: the gate-level run failed on the broken netlist, as it must"

eco-gate-bad-runs:
	$(call eco_gate_runs,$(ECO_GATE_BAD),$(ECO_GATE_DIR)/bad)

# The R21 case of test=review_cases must fail on release 1.1's final netlist,
# at the far end's wake from standby.
sim-link-eco-base: $(ECO_GATE_DIR)/stubs.v $(PNR_LINK_DIR)/8_final.v
	@mkdir -p $(ECO_GATE_DIR)/base
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-gate-base-runs \
	    ECO_GATE_RUNS=+test=review_cases > $(ECO_GATE_DIR)/base/runs.log 2>&1; then \
	    cat $(ECO_GATE_DIR)/base/runs.log; echo "sim-link-eco-base: the R21 case passed on release 1.1's netlist"; exit 1; \
	fi
	@grep -h 'BENCH FAIL' $(ECO_GATE_DIR)/base/*.log | head -n 2
	@grep -q "did not answer the far end's wake" $(ECO_GATE_DIR)/base/test=review_cases.log \
	    || { echo "sim-link-eco-base: the run failed for another reason"; exit 1; }
	@echo "sim-link-eco-base: the R21 case failed on release 1.1's netlist at the wake, as it must"

eco-gate-base-runs:
	$(call eco_gate_runs,$(PNR_LINK_DIR)/8_final.v,$(ECO_GATE_DIR)/base)

.PHONY: sim-link-eco sim-link-eco-bad eco-gate-bad-runs sim-link-eco-base eco-gate-base-runs
