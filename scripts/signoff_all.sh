#!/usr/bin/env bash
# Sign-off runs of both levels and the project's own checks, outside CI

# Every step runs even when one before it failed, so that one call shows every
# failure. make signoff builds the layouts and views first.
cd "$(dirname "$0")/.."
threads=${THREADS:-4}
failures=()

# step NAME COMMAND..
step() {
  local name=$1
  shift
  echo "== $name"
  if ! "$@"; then
    failures+=("$name")
  fi
}

# The partition first, since the top's level check reads its run.
step rll_link signoff run signoff/rll_link.toml -j "$threads"
step rll_top signoff run signoff/rll_top.toml -j "$threads"

# own checks, on the final netlists of both levels
for check in flat-timing check-targets scan-sim-link scan-sim-top scan-sim-link-kit scan-sim-top-kit \
    xprop-link xprop-top; do
  step "$check" make --no-print-directory "$check" SCAN_TOP_STAGE=8_final
done

if [ ${#failures[@]} -gt 0 ]; then
  echo "signoff: failed: ${failures[*]}"
  exit 1
fi
echo "signoff: both levels and every own check passed"
