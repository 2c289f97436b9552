#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_bench_r2.sh : top-level testbench runs on the revision-2 RTL
# ----------------------------------------------------------------------------
# usage: bash tests/unit/r2/run_bench_r2.sh [--cases DIR] [RUN ...]
#
# Every run prints one line; the last line is BENCH R2 PASS only when the
# build and every run passed.
set -uo pipefail

cases=tests/cases
run_seconds=${RIFTIA_RUN_SECONDS:-900}
runs=()
while [ $# -gt 0 ]; do
  case $1 in
    --cases)    cases=$2; shift 2 ;;
    *)          runs+=("$1"); shift ;;
  esac
done
if [ ${#runs[@]} -eq 0 ]; then
  runs=(workload backpressure compute_reset ring_reset registers framing sources no_source saturation
        sweep_limit overlap zero_four single hold sweep_next compute_reset_overlap ring_reset_overlap householder)
fi

build=${RIFTIA_R2_BUILD:-build/r2/bench}
label="revision 2"
mkdir -p "$build"

verdict() {
  echo "BENCH R2 FAIL ($label): $1"
  exit 1
}

fail_all() {
  for run in "${runs[@]}"; do
    echo "RUN $run FAIL (not run: $1)"
  done
  verdict "$1"
}

# ============================================================================
# Sources
# ============================================================================
# the package first, the top last
rtl=$(ls rtl/*.sv)
bench=$(ls tb/*.sv | grep -v -e reset_x.sv -e riftia_tb_pkg.sv -e '/riftia_tb.sv$')
bench="tb/riftia_tb_pkg.sv $bench tb/riftia_tb.sv"

[ -d "$cases" ] || fail_all "no case folder $cases"

# ============================================================================
# Build
# ============================================================================
printf '%s\n' $rtl macros/*.sv $bench > "$build/files.f"
rm -rf "$build/obj"
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-WIDTH -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module riftia_tb -Mdir "$build/obj" -o tb -f "$build/files.f" \
  > "$build/build.log" 2>&1 \
  || { grep -m 10 '%Error' "$build/build.log"; fail_all "build failed, $build/build.log"; }

# ============================================================================
# Runs
# ============================================================================
failed=0
for run in "${runs[@]}"; do
  log=$build/$run.log
  timeout "$run_seconds" "$build/obj/tb" +test="$run" +cases="$cases" > "$log" 2>&1
  status=$?
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | paste -sd ',' - | sed 's/,/, /g')
  errors=$(grep -c -e '^ERROR' -e '%Error' -e '%Warning.*assert' "$log")
  if [ $status -eq 0 ] && [ "$errors" -eq 0 ] && grep -q '^BENCH PASS' "$log"; then
    echo "RUN $run PASS${figures:+ ($figures)}"
  else
    failed=$((failed + 1))
    if [ $status -eq 124 ]; then
      reason="time-out after $run_seconds s"
    elif ! grep -q '^BENCH' "$log"; then
      reason="no verdict, exit status $status"
    else
      reason="$errors errors"
    fi
    first=$(grep -m 1 -e '^ERROR' -e '%Error' "$log")
    echo "RUN $run FAIL ($reason)${first:+: $first}"
  fi
done

if [ $failed -gt 0 ]; then
  verdict "$failed of ${#runs[@]} runs failed"
fi
echo "BENCH R2 PASS ($label): ${#runs[@]} runs"
