#!/bin/bash
# ----------------------------------------------------------------------------
# run_io_units.sh : builds and runs the port unit testbenches
# ----------------------------------------------------------------------------
# Run from the repository root. Each bench must print its PASS line; anything
# else, a build failure included, fails the script.

set -u
build=${BUILD_DIR:-build/unit}
mkdir -p "$build"

# ============================================================================
# Benches and their sources
# ============================================================================
declare -A sources
sources[tb_input_path]="rtl/riftia_input_queue.sv rtl/riftia_loader.sv rtl/riftia_rf128x64.sv
  rtl/riftia_clock_gate.sv macros/fakeregfile_128x64.sv macros/ICGx1_ASAP7_75t_L.sv"
sources[tb_result_queue]="rtl/riftia_result_queue.sv"
sources[tb_ring]="rtl/riftia_ring_slice.sv rtl/riftia_config_crossing.sv rtl/riftia_event_crossing.sv
  rtl/riftia_sync2.sv rtl/riftia_clock_gate.sv macros/ICGx1_ASAP7_75t_L.sv"

failed=0
for bench in tb_input_path tb_result_queue tb_ring; do
  log="$build/$bench.log"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -j 4 \
       --Mdir "$build/$bench" --top-module "$bench" \
       "tests/unit/$bench.sv" ${sources[$bench]} > "$log" 2>&1; then
    echo "FAIL $bench: build, see $log"
    failed=1
    continue
  fi
  if "$build/$bench/V$bench" >> "$log" 2>&1 && grep -q "^PASS $bench" "$log"; then
    grep "^PASS $bench" "$log"
  else
    echo "FAIL $bench: see $log"
    failed=1
  fi
done

exit $failed
