# Partition testbench in Verilator, outside sign-off. Included by the root Makefile.

LINK_BENCH_DIR = build/tb_link
LINK_BENCH_JOBS ?= 8

# every run of designs/rll_link.json
bench-link:
	sh tb/link/run_bench.sh -j $(LINK_BENCH_JOBS) -o $(LINK_BENCH_DIR)/verilator

# Copies of the partition with the planned and the most transmit staging (the default, 2, is
# the least): the latency run at 4, and at 6 every run and more random seeds, so that the
# staging check sees width changes, NAKs and standby with room to spare.
DEPTH_RANDOM_RUNS = "+test=random +seed=3" "+test=random +seed=4 +leader=0" "+test=random +seed=5" \
    "+test=random +seed=6 +leader=0" "+test=random +seed=7" "+test=random +seed=8 +leader=0"

bench-depth:
	sh tb/link/run_bench.sh -j $(LINK_BENCH_JOBS) -d 4 -o $(LINK_BENCH_DIR)/depth4 "+test=latency"
	sh tb/link/run_bench.sh -j $(LINK_BENCH_JOBS) -d 6 -o $(LINK_BENCH_DIR)/depth6
	sh tb/link/run_bench.sh -j $(LINK_BENCH_JOBS) -d 6 -o $(LINK_BENCH_DIR)/depth6_random $(DEPTH_RANDOM_RUNS)

# The staging check must fail on a converter that never empties its staging and a select
# that issues regardless.
BAD_STAGE_DIR = $(LINK_BENCH_DIR)/bad_stage

bench-depth-bad:
	rm -rf $(BAD_STAGE_DIR) && mkdir -p $(BAD_STAGE_DIR)/rtl_link && cp rtl/link/*.sv $(BAD_STAGE_DIR)/rtl_link/
	sed -i -e 's/^  assign flush = rewind || standby;/  assign flush = rewind;/' \
	    -e "s/^  assign pop = boundary .*;/  assign pop = 1'b0;/" $(BAD_STAGE_DIR)/rtl_link/rll_tx_conv.sv
	sed -i 's/(tx_width == target_width) && staging_empty$$/(tx_width == target_width)/' \
	    $(BAD_STAGE_DIR)/rtl_link/rll_tx_select.sv
	@test $$(diff rtl/link $(BAD_STAGE_DIR)/rtl_link | grep -c '^>') -eq 3 \
	    || { echo "bench-depth-bad: the broken copy was not made"; exit 1; }
	@if sh tb/link/run_bench.sh -j $(LINK_BENCH_JOBS) -d 6 -r $(BAD_STAGE_DIR)/rtl_link -o $(BAD_STAGE_DIR) \
	    "+test=model_cases"; then \
	    echo "bench-depth-bad: the staging check passed a staging that never empties"; exit 1; \
	elif grep -q 'BENCH FAIL.*transmit staging holds' $(BAD_STAGE_DIR)/test=model_cases.log; then \
	    echo "bench-depth-bad: the staging check failed, as it must"; \
	else \
	    echo "bench-depth-bad: the run failed on another check"; exit 1; \
	fi

# Sign-off's proof of mutant 0 (the drain's timer restart left out) runs out of time on the
# whole partition. The controller alone is proved equal to a copy without that restart by
# induction, every signal matched but the restart itself.
MUTANT0_DIR = $(LINK_BENCH_DIR)/mutant0

bench-mutant0:
	@mkdir -p $(MUTANT0_DIR)
	awk '/DRAIN: begin/ { drain = 1 } drain && /timer_restart = 1.b1;/ { drain = 0; next } { print }' \
	    rtl/link/rll_psc.sv | sed 's/^module rll_psc$$/module rll_psc_mutant/' > $(MUTANT0_DIR)/rll_psc_mutant.sv
	@test $$(diff rtl/link/rll_psc.sv $(MUTANT0_DIR)/rll_psc_mutant.sv | grep -c '^[<>]') -eq 3 \
	    || { echo "bench-mutant0: the copy does not differ by the one restart"; exit 1; }
	echo timer_restart > $(MUTANT0_DIR)/unmatched.txt
	yosys -q -l $(MUTANT0_DIR)/proof.log -p "read_slang rtl/link/rll_pkg.sv rtl/link/rll_psc.sv \
	    $(MUTANT0_DIR)/rll_psc_mutant.sv --top rll_psc --top rll_psc_mutant; proc; opt_clean; \
	    equiv_make -blacklist $(MUTANT0_DIR)/unmatched.txt rll_psc rll_psc_mutant equiv; hierarchy -top equiv; \
	    equiv_simple -seq 2; equiv_induct; equiv_status -assert"
	@echo "bench-mutant0: $$(grep -m1 'are proven' $(MUTANT0_DIR)/proof.log | sed 's/^ *//')"

# The review run's dropped-request case must fail on the power-state controller of 385d237,
# which keeps the tag of a request that ends before its first copy is sent.
GIVEBACK_DIR = $(LINK_BENCH_DIR)/giveback_old

bench-giveback-old:
	rm -rf $(GIVEBACK_DIR) && mkdir -p $(GIVEBACK_DIR)/rtl_link && cp rtl/link/*.sv $(GIVEBACK_DIR)/rtl_link/
	git show 385d237:rtl/link/rll_psc.sv > $(GIVEBACK_DIR)/rtl_link/rll_psc.sv
	@test $$(diff rtl/link $(GIVEBACK_DIR)/rtl_link | grep -c '^<') -gt 0 \
	    || { echo "bench-giveback-old: the old controller was not taken"; exit 1; }
	@if sh tb/link/run_bench.sh -j $(LINK_BENCH_JOBS) -r $(GIVEBACK_DIR)/rtl_link -o $(GIVEBACK_DIR) \
	    "+test=review_cases"; then \
	    echo "bench-giveback-old: the review run passed a controller that keeps a dropped tag"; exit 1; \
	elif grep -Eq 'BENCH FAIL.*(numbered a new width request|after dropped requests)' \
	    $(GIVEBACK_DIR)/test=review_cases.log; then \
	    echo "bench-giveback-old: the dropped-request case failed, as it must"; \
	else \
	    echo "bench-giveback-old: the run failed on another check"; exit 1; \
	fi

.PHONY: bench-link bench-depth bench-depth-bad bench-mutant0 bench-giveback-old
