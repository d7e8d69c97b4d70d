#!/bin/sh
# Builds the rll_link testbench in Verilator and runs it once for each plusargs entry.
# usage: tb/link/run_bench.sh [-d STAGE_DEPTH] [-r RTL_DIR] [-o DIR] [-j JOBS] [RUN ...]
# A run is one plusargs entry such as "+test=random +seed=1". Without runs, the
# entries of designs/rll_link.json are run. -r takes the partition files from a copy
# of rtl/link. Call it from the project root.

set -u

out=build/tb_link/verilator
depth=
source_dir=rtl/link
jobs=4
while getopts d:r:o:j: option; do
    case $option in
        d) depth=$OPTARG ;;
        r) source_dir=$OPTARG ;;
        o) out=$OPTARG ;;
        j) jobs=$OPTARG ;;
        *) exit 2 ;;
    esac
done
shift $((OPTIND - 1))

field() {
    python3 -c 'import json, sys
value = json.load(open("designs/rll_link.json"))
for key in sys.argv[1:]:
    value = value[key]
print("\n".join(value) if isinstance(value, list) else value)' "$@"
}

mkdir -p "$out"
rtl=$(field files)
bench=$(field bench files)
top=$(field bench top)
period=$(python3 -c 'import json; print(json.load(open("designs/rll_link.json"))["clocks"][0]["period_ns"])')

rtl=$(echo "$rtl" | sed "s#^rtl/link/#$source_dir/#")

# The bench may not override the parameter, so a copy of the partition gets another default.
if [ -n "$depth" ]; then
    mkdir -p "$out/rtl"
    sed -E "s/(parameter[[:space:]]+int[[:space:]]+STAGE_DEPTH[[:space:]]*=[[:space:]]*)[0-9]+/\1$depth/" \
        "$source_dir/rll_link.sv" > "$out/rtl/rll_link.sv"
    if ! grep -Eq "STAGE_DEPTH[[:space:]]*=[[:space:]]*$depth\b" "$out/rtl/rll_link.sv"; then
        echo "run_bench: no STAGE_DEPTH default found in $source_dir/rll_link.sv"
        exit 1
    fi
    rtl=$(echo "$rtl" | sed "s#^$source_dir/rll_link.sv\$#$out/rtl/rll_link.sv#")
fi

# Build, with a model of the kit's clock gate cell that sign-off supplies itself. The staging
# check is bound into the converter here only, since a sign-off bench may not reach inside.
verilator --binary --timing -Wno-fatal -Wno-TIMESCALEMOD -j "$jobs" --top-module "$top" \
    -Mdir "$out/obj" -o sim tb/link/rll_tb_icg_model.sv $rtl $bench tb/link/rll_tb_stage_check.sv \
    > "$out/build.log" 2>&1 || {
    tail -30 "$out/build.log"
    echo "run_bench: the bench did not build"
    exit 1
}

# runs
if [ $# -eq 0 ]; then
    set -- $(field bench plusargs | tr ' ' '@')
fi
failed=0
for run in "$@"; do
    args=$(echo "$run" | tr '@' ' ')
    name=$(echo "$args" | tr -d '+' | tr ' ' ',')
    start=$(date +%s.%N)
    "$out/obj/sim" $args +period_ns=$period > "$out/$name.log" 2>&1
    seconds=$(echo "$start $(date +%s.%N)" | awk '{printf "%.1f", $2 - $1}')
    grep '^FIGURE' "$out/$name.log" | sed "s/^/$name: /"
    # the simulator's own closing lines start with "- "
    if [ "$(grep -v '^- ' "$out/$name.log" | tail -n 1)" = "BENCH PASS" ]; then
        echo "$name: BENCH PASS in $seconds s"
    else
        grep -m 3 'BENCH FAIL' "$out/$name.log" | sed "s/^/$name: /"
        echo "$name: failed in $seconds s, see $out/$name.log"
        failed=1
    fi
done
exit $failed
