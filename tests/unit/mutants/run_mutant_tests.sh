#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_mutant_tests.sh : unit benches of the revision-2 mutant survivors
# ----------------------------------------------------------------------------
# usage: bash tests/unit/mutants/run_mutant_tests.sh [BENCH ...]  (from the repository root)
# RIFTIA_RTL names another RTL folder of the same files, such as a scratch copy.
set -uo pipefail

root=$(pwd)
work=${RIFTIA_MUTANT_BUILD:-$root/build/mutant_tests}
rtl=${RIFTIA_RTL:-rtl}
status=0
failed=""
ran=0

# bench, then its files; a bare name is taken from the RTL folder, @rtl stands
# for every file of it and @macros for the macro models
benches=(
  "bank_array_reads riftia_bank_array.sv riftia_rf32x46.sv macros/fakeregfile_32x46.sv"
  "column_bound_pending riftia_column_bound.sv riftia_clock_gate.sv macros/ICGx1_ASAP7_75t_L.sv"
  "column_bound_run_start riftia_column_bound.sv riftia_clock_gate.sv macros/ICGx1_ASAP7_75t_L.sv"
  "scalar_file_writes riftia_scalar_file.sv riftia_clock_gate.sv macros/ICGx1_ASAP7_75t_L.sv"
  "scalar_multiplier_products riftia_scalar_multiplier.sv"
  "pairing_control_held riftia_pairing_control.sv riftia_lane.sv riftia_vector_file.sv riftia_cmul.sv
   riftia_normalizer.sv riftia_clock_gate.sv macros/ICGx1_ASAP7_75t_L.sv"
  "lane_control_all_passes riftia_lane_control.sv riftia_pairing_control.sv riftia_r2_sub_rom.sv
   riftia_r2_sub_summary.sv"
  "engine_saturation @rtl @macros tb/riftia_tb_pkg.sv tb/riftia_detection_driver.sv tb/riftia_ring_bfm.sv"
)

report() {
  echo "$1"
  if [[ "$1" != "UNIT PASS "* ]]; then
    status=1
    failed="$failed $2"
  fi
}

for entry in "${benches[@]}"; do
  read -r bench files <<< "${entry//$'\n'/ }"
  if [ $# -gt 0 ] && [[ " $* " != *" $bench "* ]]; then
    continue
  fi
  folder=$work/$bench
  mkdir -p "$folder"
  ran=$((ran + 1))

  sources=""
  for file in $files; do
    case $file in
      @rtl)    sources="$sources $(echo "$rtl"/*.sv)" ;;
      @macros) sources="$sources $(echo macros/*.sv)" ;;
      */*)     sources="$sources $file" ;;
      *)       sources="$sources $rtl/$file" ;;
    esac
  done

  # Two entries run benches of tests/unit/r2 on other model vectors: the
  # pairing passes reordered so that every pass holds its first group, and the
  # lane control trace with the pairing passes compared.
  bench_file=tests/unit/mutants/tb_$bench.sv
  top=tb_$bench
  parameters=""
  options=""
  result_line="UNIT PASS $bench"
  vectors_ok=1
  case $bench in
    pairing_control_held)
      bench_file=tests/unit/r2/tb_pairing_control.sv
      top=tb_pairing_control
      parameters="-GLANES=2"
      options="+vectors=$folder/held.txt"
      result_line="UNIT PASS pairing_control 2"
      python3 tests/unit/r2/pairing_control_vectors.py --lanes 2 --files workload.txt --detections 4 \
        --out "$folder/vectors.txt" > "$folder/vectors.log" 2>&1 \
        && python3 tests/unit/mutants/pairing_held_vectors.py "$folder/vectors.txt" "$folder/held.txt" \
        >> "$folder/vectors.log" 2>&1 || vectors_ok=0
      ;;
    lane_control_all_passes)
      bench_file=tests/unit/r2/tb_lane_control.sv
      top=tb_lane_control
      parameters="-GLANES=2"
      options="+trace=$folder/trace.txt"
      result_line="UNIT PASS lane_control"
      python3 tests/unit/mutants/lane_control_all_vectors.py --lanes 2 --out "$folder/trace.txt" \
        > "$folder/vectors.log" 2>&1 || vectors_ok=0
      ;;
  esac
  if [ $vectors_ok -eq 0 ]; then
    report "UNIT FAIL $bench (vectors, see $folder/vectors.log)" "$bench"
    continue
  fi

  if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-WIDTH -Wno-lint -Wno-style \
       $parameters --top-module "$top" -Mdir "$folder/obj" -o tb $sources "$bench_file" \
       > "$folder/build.log" 2>&1; then
    report "UNIT FAIL $bench (build, see $folder/build.log)" "$bench"
    continue
  fi

  "$folder/obj/tb" $options > "$folder/run.log" 2>&1
  code=$?
  result=$(grep "^UNIT " "$folder/run.log" | tail -1)
  if [ $code -ne 0 ] || grep -q "%Error" "$folder/run.log" || [ "$result" != "$result_line" ]; then
    detail=${result#UNIT FAIL }
    detail=${detail#$bench }
    detail=${detail#(}
    detail=${detail%)}
    report "UNIT FAIL $bench (${detail:-no result}, exit status $code, log $folder/run.log)" "$bench"
  else
    report "UNIT PASS $bench" "$bench"
  fi
done

if [ $ran -eq 0 ]; then
  echo "UNIT FAIL mutants (no bench named $*)"
  exit 1
fi
if [ $status -eq 0 ]; then
  echo "UNIT PASS mutants"
else
  echo "UNIT FAIL mutants (${failed# })"
fi
exit $status
