# Partition testbench in Verilator, outside sign-off. Included by the root Makefile.

LINK_BENCH_DIR = build/tb_link
LINK_BENCH_JOBS ?= 8

# every run of the description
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
	elif grep -E -q 'BENCH FAIL.*transmit staging (holds|took a flit at a steady width)' $(BAD_STAGE_DIR)/test=model_cases.log; then \
	    echo "bench-depth-bad: the staging check failed, as it must"; \
	else \
	    echo "bench-depth-bad: the run failed on another check"; exit 1; \
	fi

# Sign-off's proof of mutant 0 (the drain's timer restart left out) runs out of time on the
# whole partition. The controller alone is proved equal to a copy without that restart by
# induction, every signal matched but the restart itself.
MUTANT0_DIR = $(LINK_BENCH_DIR)/mutant0
MUTANT0_PSC = rtl/link/rll_psc.sv

bench-mutant0:
	@mkdir -p $(MUTANT0_DIR)
	awk '/DRAIN: begin/ { drain = 1 } drain && /timer_restart = 1.b1;/ { drain = 0; next } { print }' \
	    $(MUTANT0_PSC) | sed 's/^module rll_psc$$/module rll_psc_mutant/' > $(MUTANT0_DIR)/rll_psc_mutant.sv
	@test $$(diff $(MUTANT0_PSC) $(MUTANT0_DIR)/rll_psc_mutant.sv | grep -c '^[<>]') -eq 3 \
	    || { echo "bench-mutant0: the copy does not differ by the one restart"; exit 1; }
	echo timer_restart > $(MUTANT0_DIR)/unmatched.txt
	yosys -q -l $(MUTANT0_DIR)/proof.log -p "read_slang rtl/link/rll_pkg.sv $(MUTANT0_PSC) \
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

# The review run's lost-request case must fail on release 1.1's controller (rtl/ with the
# patch of eco/ reversed), which keeps the far end's tag over its own answered requests, at
# the far end's wake from standby.
R21_FROZEN_DIR = $(LINK_BENCH_DIR)/r21_frozen

bench-r21-frozen: $(OLD_PSC)
	@if sh tb/link/run_bench.sh -j $(LINK_BENCH_JOBS) -r $(OLD_RTL_DIR)/rtl/link -o $(R21_FROZEN_DIR) "+test=review_cases"; then \
	    echo "bench-r21-frozen: the review run passed the controller of release 1.1"; exit 1; \
	elif grep -q "BENCH FAIL.*did not answer the far end's wake" $(R21_FROZEN_DIR)/test=review_cases.log; then \
	    grep 'took the wake' $(R21_FROZEN_DIR)/test=review_cases.log; \
	    echo "bench-r21-frozen: the wake failed on release 1.1's controller, as it must"; \
	else \
	    echo "bench-r21-frozen: the run failed on another check"; exit 1; \
	fi

# The review run's lost-request case with the partition as follower relies on the rule in the
# bench's far-end model. On a copy of the model that keeps the DUT's tag over its own answered
# requests, the DUT's wake must end in a give-up.
FAR_RULE_DIR = $(LINK_BENCH_DIR)/far_rule_bad

bench-far-rule-bad:
	rm -rf $(FAR_RULE_DIR) && mkdir -p $(FAR_RULE_DIR)
	sed '/task automatic own_request_answered/,/endtask/{/answered_known = 0;/d}' tb/link/rll_tb_far_end.sv \
	    > $(FAR_RULE_DIR)/rll_tb_far_end.sv
	@test $$(diff tb/link/rll_tb_far_end.sv $(FAR_RULE_DIR)/rll_tb_far_end.sv | grep -c '^<') -eq 1 \
	    || { echo "bench-far-rule-bad: the copy of the far-end model was not made"; exit 1; }
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    design["bench"]["files"] = [sys.argv[2] if name.endswith("/rll_tb_far_end.sv") else name \
	    for name in design["bench"]["files"]]; json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	    designs/rll_link.json $(FAR_RULE_DIR)/rll_tb_far_end.sv $(FAR_RULE_DIR)/rll_link.json
	@if sh tb/link/run_bench.sh -j $(LINK_BENCH_JOBS) -f $(FAR_RULE_DIR)/rll_link.json -o $(FAR_RULE_DIR) \
	    "+test=review_cases"; then \
	    echo "bench-far-rule-bad: the follower case passed a far end that keeps the DUT's tag"; exit 1; \
	elif grep -q 'BENCH FAIL.*lost DUT requests: 1 give-ups' $(FAR_RULE_DIR)/test=review_cases.log; then \
	    echo "bench-far-rule-bad: the DUT's wake ended in a give-up, as it must"; \
	else \
	    echo "bench-far-rule-bad: the run failed on another check"; exit 1; \
	fi

# Out of protocol: a late copy of an answered far-end request meets the controller in each of
# its states, with the partition as leader and as follower. Each run goes on after its first
# error. The runs that fail are listed in the project's own checks document.
LATE_COPY_STATES = INIT RUN DRAIN REQUEST RESPOND FAR_RESET GIVE_UP
LATE_COPY_RUNS = $(foreach state,$(LATE_COPY_STATES),"+test=late_copy +state=$(state)" \
    "+test=late_copy +state=$(state) +leader=0")

bench-late-copy:
	sh tb/link/run_bench.sh -j $(LINK_BENCH_JOBS) -k -o $(LINK_BENCH_DIR)/late_copy $(LATE_COPY_RUNS)

# The far end wakes from standby one clock after it acknowledges the DUT's request for
# standby, at every phase of the DUT's repeat copies and from each width. A request taken
# before the DUT's lanes reach standby can leave an answer queued that standby never sends.
# The second run holds credit returns unreported at the drain timeout of 0, below its least
# value, to look for the refuse of the protocol model check's item 17. Each run goes on after
# its first error, and the misses are listed in the project's own checks document.
RESPOND_STANDBY_RUNS = "+test=respond_standby" "+test=respond_standby +returns_held +drain=0"

bench-respond-standby:
	sh tb/link/run_bench.sh -j $(LINK_BENCH_JOBS) -k -o $(LINK_BENCH_DIR)/respond_standby $(RESPOND_STANDBY_RUNS)

# Release 1.4's new cases must fail on release 1.3's RTL (make rtl-1-3), each on its own check:
# a NAK for the oldest flit near the replay timer's expiry, a flit taken at the edge after a
# far-end reset's or a grant's drain has begun, a request ended by a far-end reset whose copy
# still goes out, a follower's repeat interval restarted by its answer to a repeat, and a
# far-end repeat captured just after a grant, whose answer or the first copy of the end's own
# request is lost to the other. Each run goes on after its first error.
LINK_CASES_1_3_DIR = $(LINK_BENCH_DIR)/cases_1_3

cases-1-3-link: $(RTL_1_3_DIR)/rtl/link/rll_link.sv
	@mkdir -p $(LINK_CASES_1_3_DIR)
	-@sh tb/link/run_bench.sh -j $(LINK_BENCH_JOBS) -k -r $(RTL_1_3_DIR)/rtl/link -o $(LINK_CASES_1_3_DIR) \
	    "+test=latency" "+test=reset_far" "+test=widths" "+test=review_cases" > $(LINK_CASES_1_3_DIR).log 2>&1
	@status=0; \
	sh scripts/expect_fail.sh $(LINK_CASES_1_3_DIR)/test=latency.log \
	    'NAK captured -?[0-9]+ clocks from the replay timeout, replay after (9|[1-9][0-9]) clocks' \
	    "NAK near the replay timeout" || status=1; \
	sh scripts/expect_fail.sh $(LINK_CASES_1_3_DIR)/test=reset_far.log \
	    'clocks after the init request: taken 1, ev_dropped 0' "take after a far-end reset" || status=1; \
	sh scripts/expect_fail.sh $(LINK_CASES_1_3_DIR)/test=widths.log \
	    'request sent with 1 flits unacknowledged' "take after a grant" || status=1; \
	sh scripts/expect_fail.sh $(LINK_CASES_1_3_DIR)/test=review_cases.log \
	    'far-end reset during a request: DUT numbered its next request' "tag of a request ended by a far-end reset" || status=1; \
	sh scripts/expect_fail.sh $(LINK_CASES_1_3_DIR)/test=review_cases.log \
	    'follower repeat: DUT repeated its request [0-9]+ clocks after its last copy' "follower's repeat interval" || status=1; \
	sh scripts/expect_fail.sh $(LINK_CASES_1_3_DIR)/test=review_cases.log \
	    "repeat captured [0-9]+ clocks after the grant: (DUT did not answer the far end's repeat|the DUT's first copy left)" \
	    "repeat around a grant" || status=1; \
	exit $$status

cases-1-3: cases-1-3-link cases-1-3-top

# A one-line fault in the partition's receive clock enable: '!reset_n ||' made '!reset_n &&', so
# that a reset no longer starts the gated clocks. A reset of one clock with both ends in standby
# then leaves the transmit path and its lanes at standby while pm_width shows the reset's full
# width, which test=reset_near must fail, at the default staging and at the most.
FAULT_RX_ENABLE_DIR = $(LINK_BENCH_DIR)/fault_rx_enable

bench-fault-rx-enable:
	rm -rf $(FAULT_RX_ENABLE_DIR) && mkdir -p $(FAULT_RX_ENABLE_DIR)/rtl_link && cp rtl/link/*.sv $(FAULT_RX_ENABLE_DIR)/rtl_link/
	sed -i 's/^  assign rx_enable = !reset_n || /  assign rx_enable = !reset_n \&\& /' $(FAULT_RX_ENABLE_DIR)/rtl_link/rll_link.sv
	@test $$(diff rtl/link $(FAULT_RX_ENABLE_DIR)/rtl_link | grep -c '^>') -eq 1 \
	    || { echo "bench-fault-rx-enable: the faulty copy was not made"; exit 1; }
	-@sh tb/link/run_bench.sh -j $(LINK_BENCH_JOBS) -k -r $(FAULT_RX_ENABLE_DIR)/rtl_link \
	    -o $(FAULT_RX_ENABLE_DIR)/depth2 "+test=reset_near" > $(FAULT_RX_ENABLE_DIR)/depth2.log 2>&1
	-@sh tb/link/run_bench.sh -j $(LINK_BENCH_JOBS) -k -d 6 -r $(FAULT_RX_ENABLE_DIR)/rtl_link \
	    -o $(FAULT_RX_ENABLE_DIR)/depth6 "+test=reset_near" > $(FAULT_RX_ENABLE_DIR)/depth6.log 2>&1
	@status=0; \
	for depth in 2 6; do \
	    sh scripts/expect_fail.sh $(FAULT_RX_ENABLE_DIR)/depth$$depth/test=reset_near.log \
	        'pm_width 3 with phy_tx_lane_en 0000' "receive clock enable, staging depth $$depth" || status=1; \
	done; \
	exit $$status

.PHONY: cases-1-3 cases-1-3-link bench-fault-rx-enable bench-respond-standby bench-link bench-depth bench-depth-bad bench-mutant0 bench-giveback-old bench-r21-frozen bench-far-rule-bad bench-late-copy
