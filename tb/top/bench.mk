# Top testbench in Verilator, outside sign-off. Included by the root Makefile.

TOP_BENCH_DIR = build/tb_top/verilator
TOP_BENCH_JOBS ?= 4

# The kit's clock gate and reset flop are modelled here, because sign-off brings its own.
TOP_BENCH_CELLS = tb/top/rll_tb_icg_cell.sv tb/top/rll_tb_reset_flop_cell.sv

top_bench_field = $(shell python3 -c 'import json, sys; \
value = json.load(open("design.json")); \
[value := value[key] for key in sys.argv[1:]]; \
print(" ".join(value) if isinstance(value, list) else value)' $(1))

TOP_BENCH_RTL = $(call top_bench_field,files)
TOP_BENCH_FILES = $(call top_bench_field,bench files)
TOP_BENCH_PERIOD = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# every run of design.json, or RUNS="+test=regs;+test=random +seed=3"
TOP_BENCH_RUNS = $(shell python3 -c 'import json; print(";".join(json.load(open("design.json"))["bench"]["plusargs"]))')
RUNS ?= $(TOP_BENCH_RUNS)

$(TOP_BENCH_DIR)/sim: design.json $(TOP_BENCH_CELLS) $(TOP_BENCH_RTL) $(TOP_BENCH_FILES)
	@mkdir -p $(TOP_BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(TOP_BENCH_JOBS) \
	    --top-module $(call top_bench_field,bench top) -Mdir $(TOP_BENCH_DIR)/obj -o ../sim \
	    $(TOP_BENCH_CELLS) $(TOP_BENCH_RTL) $(TOP_BENCH_FILES) > $(TOP_BENCH_DIR)/build.log 2>&1 \
	    || { tail -30 $(TOP_BENCH_DIR)/build.log; exit 1; }

# Runs go side by side. A run passes when its last line other than the simulator's own is BENCH PASS.
bench-top: $(TOP_BENCH_DIR)/sim
	@echo "$(RUNS)" | tr ';' '\n' | while read -r run; do \
	    name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
	    ( start=$$(date +%s.%N); \
	      $(TOP_BENCH_DIR)/sim $$run +period_ns=$(TOP_BENCH_PERIOD) > $(TOP_BENCH_DIR)/$$name.log 2>&1; \
	      seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{printf "%.1f", $$2 - $$1}'); \
	      grep '^FIGURE' $(TOP_BENCH_DIR)/$$name.log | sed "s/^/$$name: /"; \
	      if [ "$$(grep -v '^- ' $(TOP_BENCH_DIR)/$$name.log | tail -n 1)" = "BENCH PASS" ]; then \
	          echo "$$name: BENCH PASS in $$seconds s"; \
	      else \
	          echo "$$name: failed in $$seconds s, see $(TOP_BENCH_DIR)/$$name.log"; \
	      fi ) & \
	done; wait

.PHONY: bench-top
