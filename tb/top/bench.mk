# Top testbench in Verilator, outside sign-off. Included by the root Makefile.

TOP_BENCH_DIR = build/tb_top/verilator
TOP_BENCH_JOBS ?= 4
TOP_BENCH_DESIGN = design.json

# The kit's clock gate and reset flop are modelled here, because sign-off brings its own.
TOP_BENCH_CELLS = tb/top/rll_tb_icg_cell.sv tb/top/rll_tb_reset_flop_cell.sv

# The probe counts the clocks in which both ends of a looped pair are in REQUEST. It is bound
# into the design, which a sign-off bench may not reach, so only these builds have it.
TOP_BENCH_PROBE = tb/top/rll_top_request_probe.sv

top_bench_field = $(shell python3 -c 'import json, sys; \
value = json.load(open(sys.argv[1])); \
[value := value[int(key) if isinstance(value, list) else key] for key in sys.argv[2:]]; \
print(" ".join(value) if isinstance(value, list) else value)' $(TOP_BENCH_DESIGN) $(1))

TOP_BENCH_RTL = $(call top_bench_field,files)
TOP_BENCH_FILES = $(call top_bench_field,bench files)
TOP_BENCH_PERIOD = $(call top_bench_field,clocks 0 period_ns)

# every run of the design description, or RUNS="+test=regs;+test=random +seed=3"
TOP_BENCH_RUNS = $(shell python3 -c 'import json, sys; print(";".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
    $(TOP_BENCH_DESIGN))
RUNS ?= $(TOP_BENCH_RUNS)

# $(call top_bench_build,DIR,RTL FILES)
define top_bench_build
	@mkdir -p $(1)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(TOP_BENCH_JOBS) \
	    --top-module $(call top_bench_field,bench top) -Mdir $(1)/obj -o ../sim \
	    $(TOP_BENCH_CELLS) $(2) $(TOP_BENCH_FILES) $(TOP_BENCH_PROBE) > $(1)/build.log 2>&1 \
	    || { tail -30 $(1)/build.log; exit 1; }
endef

$(TOP_BENCH_DIR)/sim: $(TOP_BENCH_DESIGN) $(TOP_BENCH_RTL) $(TOP_BENCH_CELLS) $(TOP_BENCH_FILES) $(TOP_BENCH_PROBE)
	$(call top_bench_build,$(TOP_BENCH_DIR),$(TOP_BENCH_RTL))

# At most TOP_BENCH_JOBS runs go side by side, and the target fails if any run fails. A run
# passes when its last line other than the simulator's own is BENCH PASS.
bench-top: $(TOP_BENCH_DIR)/sim
	@echo "$(RUNS)" | tr ';' '\n' | xargs -P $(TOP_BENCH_JOBS) -I @ sh -c '\
	    run="@"; name=$$(echo "$$run" | tr -d "+" | tr " " ","); log=$(TOP_BENCH_DIR)/$$name.log; \
	    start=$$(date +%s%N); \
	    $(TOP_BENCH_DIR)/sim $$run +period_ns=$(TOP_BENCH_PERIOD) > $$log 2>&1; \
	    tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	    grep "^FIGURE" $$log | sed "s/^/$$name: /"; \
	    if [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ]; then \
	        echo "$$name: BENCH PASS in $$((tenths / 10)).$$((tenths % 10)) s"; \
	    else \
	        echo "$$name: failed in $$((tenths / 10)).$$((tenths % 10)) s, see $$log"; exit 1; \
	    fi'

# The count must fail on a copy of the top that hands each even link's grants to its odd
# partner as well, so that both ends of a pair ask at once and their requests cross.
TOP_CROSSED_DIR = build/tb_top/crossed
TOP_BENCH_TOP_RTL = rtl/top/rll_top.sv

bench-top-crossed: $(TOP_BENCH_DESIGN) $(TOP_BENCH_RTL) $(TOP_BENCH_CELLS) $(TOP_BENCH_FILES) $(TOP_BENCH_PROBE)
	rm -rf $(TOP_CROSSED_DIR) && mkdir -p $(TOP_CROSSED_DIR)
	sed -e 's/^\(      \.top_grant_tgl *\)(grant_tgl\[k\]),/\1(grant_tgl[k \& ~1]),/' \
	    -e 's/^\(      \.top_grant_width *\)(grant_width\[k\]),/\1(grant_width[k \& ~1]),/' \
	    $(TOP_BENCH_TOP_RTL) > $(TOP_CROSSED_DIR)/rll_top.sv
	@test $$(diff $(TOP_BENCH_TOP_RTL) $(TOP_CROSSED_DIR)/rll_top.sv | grep -c '^>') -eq 2 \
	    || { echo "bench-top-crossed: the changed top was not made"; exit 1; }
	$(call top_bench_build,$(TOP_CROSSED_DIR),$(patsubst $(TOP_BENCH_TOP_RTL),$(TOP_CROSSED_DIR)/rll_top.sv,$(TOP_BENCH_RTL)))
	@$(TOP_CROSSED_DIR)/sim +test=far_end +period_ns=$(TOP_BENCH_PERIOD) > $(TOP_CROSSED_DIR)/test=far_end.log 2>&1; \
	grep -m 1 'both in REQUEST' $(TOP_CROSSED_DIR)/test=far_end.log; \
	grep -m 1 '^FIGURE both_ends_request_cycles' $(TOP_CROSSED_DIR)/test=far_end.log; \
	if [ "$$(grep -v '^- ' $(TOP_CROSSED_DIR)/test=far_end.log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "bench-top-crossed: the run passed"; exit 1; \
	elif grep -q '^FIGURE both_ends_request_cycles [1-9]' $(TOP_CROSSED_DIR)/test=far_end.log; then \
	    echo "bench-top-crossed: the count of both ends in REQUEST failed the run, as it must"; \
	else \
	    echo "bench-top-crossed: the run failed, but not on the count"; exit 1; \
	fi

# Release 1.4's new cases must fail on release 1.3's RTL (make rtl-1-3), each on its own check:
# a link reset shorter than a clock leaves a grant outstanding, and the predictors take a link
# out of standby and a woken, loaded link back to it.
TOP_CASES_1_3_DIR = build/tb_top/cases_1_3

cases-1-3-top: $(RTL_1_3_DIR)/rtl/link/rll_link.sv $(TOP_BENCH_DESIGN) $(TOP_BENCH_CELLS) $(TOP_BENCH_FILES) $(TOP_BENCH_PROBE)
	rm -rf $(TOP_CASES_1_3_DIR)
	$(call top_bench_build,$(TOP_CASES_1_3_DIR),$(patsubst rtl/%,$(RTL_1_3_DIR)/rtl/%,$(TOP_BENCH_RTL)))
	@for run in link_reset standby; do \
	    $(TOP_CASES_1_3_DIR)/sim +test=$$run +period_ns=$(TOP_BENCH_PERIOD) +error_limit=100 \
	        > $(TOP_CASES_1_3_DIR)/test=$$run.log 2>&1; \
	done; \
	status=0; \
	sh scripts/expect_fail.sh $(TOP_CASES_1_3_DIR)/test=link_reset.log \
	    'reset between edges: SOCKET_STATUS reads 00000160' "short link reset" || status=1; \
	sh scripts/expect_fail.sh $(TOP_CASES_1_3_DIR)/test=standby.log \
	    'link [23] left standby at clock [0-9]+ with no wake' "standby left with no wake" || status=1; \
	sh scripts/expect_fail.sh $(TOP_CASES_1_3_DIR)/test=standby.log \
	    'asked for standby at clock [0-9]+ while link 2 had traffic' "loaded link taken to standby" || status=1; \
	exit $$status

# A one-line fault in the predictor: the load register takes the totals in every clock but the
# one after a window's end ('if (sample_valid)' made 'if (!(sample_valid))'), so that each result
# comes from the window before the one that ended. The widths run's windows of full and of no
# load in turn must fail on it.
FAULT_PREDICT_DIR = build/tb_top/fault_predict

bench-fault-predict: $(TOP_BENCH_DESIGN) $(TOP_BENCH_RTL) $(TOP_BENCH_CELLS) $(TOP_BENCH_FILES) $(TOP_BENCH_PROBE)
	rm -rf $(FAULT_PREDICT_DIR) && mkdir -p $(FAULT_PREDICT_DIR)
	sed 's/^    if (sample_valid) begin$$/    if (!(sample_valid)) begin/' rtl/top/rll_predict.sv > $(FAULT_PREDICT_DIR)/rll_predict.sv
	@test $$(diff rtl/top/rll_predict.sv $(FAULT_PREDICT_DIR)/rll_predict.sv | grep -c '^>') -eq 1 \
	    || { echo "bench-fault-predict: the faulty copy was not made"; exit 1; }
	$(call top_bench_build,$(FAULT_PREDICT_DIR),$(patsubst rtl/top/rll_predict.sv,$(FAULT_PREDICT_DIR)/rll_predict.sv,$(TOP_BENCH_RTL)))
	-@$(FAULT_PREDICT_DIR)/sim +test=widths +period_ns=$(TOP_BENCH_PERIOD) +error_limit=100 \
	    > $(FAULT_PREDICT_DIR)/test=widths.log 2>&1
	@sh scripts/expect_fail.sh $(FAULT_PREDICT_DIR)/test=widths.log \
	    'window by window: in window [0-9]+ link [0-5] wants width [0-3], expected' "predictor's window"

.PHONY: bench-top bench-top-crossed cases-1-3-top bench-fault-predict
