#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_mutant_tests.sh : bank read and lane hold unit benches
# ----------------------------------------------------------------------------
# usage: bash tests/unit/mutants/run_mutant_tests.sh  (from the repository root)
# RIFTIA_RTL names another RTL folder of the same files, such as a scratch copy.
set -uo pipefail

root=$(pwd)
work=${RIFTIA_MUTANT_BUILD:-$root/build/mutant_tests}
rtl=${RIFTIA_RTL:-rtl}
status=0
failed=""

# bench, then its files; a bare name is taken from the RTL folder
benches=(
  "bank_array_reads riftia_bank_array.sv riftia_rf32x46.sv macros/fakeregfile_32x46.sv"
  "lane_control_holds riftia_lane_control.sv"
)

for entry in "${benches[@]}"; do
  read -r bench files <<< "$entry"
  folder=$work/$bench
  mkdir -p "$folder"

  sources=""
  for file in $files; do
    case $file in
      */*) sources="$sources $file" ;;
      *)   sources="$sources $rtl/$file" ;;
    esac
  done

  if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-WIDTH -Wno-lint -Wno-style \
       --top-module "tb_$bench" -Mdir "$folder/obj" -o tb \
       "tests/unit/mutants/tb_$bench.sv" $sources \
       > "$folder/build.log" 2>&1; then
    tail -30 "$folder/build.log"
    echo "UNIT FAIL $bench (build)"
    status=1
    failed="$failed $bench"
    continue
  fi

  "$folder/obj/tb" > "$folder/run.log" 2>&1
  grep -v "^- " "$folder/run.log"
  if ! grep -q "^UNIT PASS $bench" "$folder/run.log"; then
    status=1
    failed="$failed $bench"
  fi
done

if [ $status -eq 0 ]; then
  echo "UNIT PASS mutant_tests"
else
  echo "UNIT FAIL mutant_tests (${failed# })"
fi
exit $status
