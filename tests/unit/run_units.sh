#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_units.sh : every arithmetic unit testbench, then the model self-test
# ----------------------------------------------------------------------------
# usage: tests/unit/run_units.sh  (from the repository root)
set -u

passed=0
failed=0

# unit, vector count, seed
runs=(
  "cmul 5000 1"
  "normalizer 20000 2"
  "reduction_tree 5000 4"
  "rsqrt 50000 5"
  "cordic 3000 6"
  "angle_unit 40 7"
)

for run in "${runs[@]}"; do
  if tests/unit/run_unit.sh $run > /dev/null 2>&1; then
    passed=$((passed + 1))
    echo "pass: $run"
  else
    failed=$((failed + 1))
    echo "FAIL: $run"
  fi
done

if python3 tests/unit/test_arith.py > /dev/null 2>&1; then
  passed=$((passed + 1))
  echo "pass: test_arith.py"
else
  failed=$((failed + 1))
  echo "FAIL: test_arith.py"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
