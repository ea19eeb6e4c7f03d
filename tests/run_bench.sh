#!/usr/bin/env bash
# ============================================================================
# run_bench.sh  builds the top-level testbench and runs every run
# ============================================================================

set -u
cd "$(dirname "$0")/.."

BUILD=build/bench

# ----------------------------------------------------------------------------
# Files, runs and clock period from the design description
# ----------------------------------------------------------------------------

if [ ! -f design.json ]; then
   echo "run_bench: design.json is missing"
   exit 1
fi
RTL=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
INCLUDES=$(python3 -c 'import json; print(" ".join("-I" + d for d in json.load(open("design.json"))["bench"]["inc"]))')
PERIOD_NS=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
mapfile -t RUNS < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')

# Names given on the command line pick the runs that include those tests
if [ $# -gt 0 ]; then
   picked=()
   for run in "${RUNS[@]}"; do
      tests=",$(echo "$run" | sed -n 's/.*+test=\([^ ]*\).*/\1/p'),"
      for name in "$@"; do
         case "$tests" in *",$name,"*) picked+=("$run"); break;; esac
      done
   done
   RUNS=("${picked[@]}")
fi
if [ -z "$RTL" ] || [ -z "$BENCH" ] || [ "${#RUNS[@]}" -eq 0 ]; then
   echo "run_bench: design.json lists no RTL, bench files or runs"
   exit 1
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The sign-off run models kit cells from Liberty; here the clock gate cell
# comes from tb/ICGx1_ASAP7_75t_R.sv.
mkdir -p "$BUILD"
# shellcheck disable=SC2086
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -j 4 --build-jobs 4 --top-module scu_tb $INCLUDES -Mdir "$BUILD/obj" \
      tb/ICGx1_ASAP7_75t_R.sv $RTL $BENCH > "$BUILD/build.log" 2>&1; then
   grep -E "%Error" "$BUILD/build.log" | head -20
   echo "run_bench: build failed, see $BUILD/build.log"
   exit 1
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run passes when its last line before the simulator's closing report is
# BENCH PASS and no line reads BENCH FAIL or %Error.
failed=0
total_start=$(date +%s.%N)
for run in "${RUNS[@]}"; do
   name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
   log="$BUILD/run.$name.log"
   start=$(date +%s.%N)
   # shellcheck disable=SC2086
   "$BUILD/obj/Vscu_tb" $run "+period_ns=$PERIOD_NS" > "$log" 2>&1
   code=$?
   seconds=$(echo "$(date +%s.%N) - $start" | bc)
   last=$(grep -v -E '^(- |FIGURE )' "$log" | grep -v '^\s*$' | tail -1)
   if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error' "$log"; then
      verdict=FAIL
      failed=$((failed + 1))
   else
      verdict=PASS
   fi
   printf "%-28s %-4s %6.2f s  %s\n" "$name" "$verdict" "$seconds" "$last"
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf "%d runs, %d failed, %.1f s in all\n" "${#RUNS[@]}" "$failed" "$total"
[ "$failed" -eq 0 ]
