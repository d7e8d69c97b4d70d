# Partition testbench in Verilator, outside sign-off. Included by the root Makefile.

LINK_BENCH_DIR = build/tb_link
LINK_BENCH_JOBS ?= 8

# every run of designs/rll_link.json
bench-link:
	sh tb/link/run_bench.sh -j $(LINK_BENCH_JOBS) -o $(LINK_BENCH_DIR)/verilator

# The latency run on copies of the partition with the planned and the most transmit staging (the default, 2, is the least).
bench-depth:
	sh tb/link/run_bench.sh -j $(LINK_BENCH_JOBS) -d 4 -o $(LINK_BENCH_DIR)/depth4 "+test=latency"
	sh tb/link/run_bench.sh -j $(LINK_BENCH_JOBS) -d 6 -o $(LINK_BENCH_DIR)/depth6 "+test=latency"

.PHONY: bench-link bench-depth
