#!/usr/bin/env bash
# Checks run on every landing
#
# Every step runs even when one before it failed, so that one run shows all
# failures. A step whose input comes from a failed step fails without running,
# so that make does not start the same flow again.

cd "$(dirname "$0")/.."

out=build/ci
threads=${THREADS:-8}
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failures=()

# step NAME [-after STEP].. COMMAND..
step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  local blocked=""
  while [ "$1" = "-after" ]; do
    if [[ " ${failures[*]} " == *" $2 "* ]]; then
      blocked=$2
    fi
    shift 2
  done
  if [ -n "$blocked" ]; then
    echo "not run, because step $blocked failed" > "$log"
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name (not run, because step $blocked failed)"
  elif "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
  echo "$name $((SECONDS - start))" >> "$out/seconds.txt"
}

# A sign-off run passes on SIGNOFF PARTIAL and fails on FAIL or ERROR.
signoff_step() {
  local name=$1
  shift
  local after=()
  while [ "$1" = "-after" ]; do
    after+=("$1" "$2")
    shift 2
  done
  step "$name" "${after[@]}" signoff run "$@" -j "$threads" --out "$out/signoff_$name"
}

# technology set-up
step tech make tech
step tech_bad_input make test-tech

# release 1.3's RTL, rtl/ with release 1.4's change reversed, which the
# cases that must fail on release 1.3 read
step rtl_1_3 make rtl-1-3
step rtl_1_3_bad_input make rtl-1-3-bad

# function of each level
signoff_step link_function signoff/rll_link.toml --only lock,design,bench,coverage,mutants
signoff_step top_function signoff/rll_top.toml --only lock,design,bench,coverage,mutants

# no control output unknown after reset, in four states
step link_xprop make xprop-link
step link_xprop_bad_input make xprop-link-bad
step top_xprop make xprop-top

# two partitions under random width grants at both ends
step link_pair make pair-link

# release 1.4's new cases of both benches, which must fail on release 1.3's RTL
step link_cases_1_3 -after rtl_1_3 make cases-1-3-link
step top_cases_1_3 -after rtl_1_3 make cases-1-3-top

# the top bench's own build, with the count of both ends of a pair in REQUEST
step top_bench make bench-top

# partition through global placement
step link_synth -after tech make synth-link
step link_place -after link_synth make pnr-link-place
step link_floorplan_check -after link_place make pnr-link-check
step link_floorplan_check_bad_input -after link_place make pnr-link-check-bad
step link_equivalence -after link_place make eq-link-place
signoff_step link_early -after link_place signoff/rll_link.toml --early build/pnr/rll_link/5_place.def

# routed partition, its views and gate-level runs
step link_views -after link_place make pnr-link-views
step link_gates -after link_views make sim-link-gates
step link_gates_bad_input -after link_views make sim-link-gates-bad

# top on its netlist, with the views of the routed partition
step top_synth -after tech make synth-top
signoff_step top_early -after top_synth -after link_views signoff/rll_top.toml --early build/synth/rll_top/synth.v

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed" | tee "$out/summary.txt"
[ "$failed" -eq 0 ]
