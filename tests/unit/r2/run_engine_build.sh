#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_engine_build.sh : lint elaboration of the top level
# ----------------------------------------------------------------------------
# usage: bash tests/unit/r2/run_engine_build.sh  (from the repository root)
#        RIFTIA_R2_EXTRA=<folder> to take units from another folder
set -uo pipefail

unit=engine_build
lanes=${LANES:-2}
build=${RIFTIA_R2_BUILD:-build/r2/engine}
mkdir -p "$build"
log=$build/lint.log

fail() {
  echo "UNIT FAIL $unit $*"
  exit 1
}

# ============================================================================
# Sources
# ============================================================================
# RIFTIA_R2_EXTRA names a folder whose files stand in for rtl/ files of the
# same name or add modules that rtl/ does not hold yet.
extra=${RIFTIA_R2_EXTRA:-}
files=$build/files.f
: > "$files"
for source in rtl/*.sv; do
  name=$(basename "$source")
  if [ -n "$extra" ] && [ -f "$extra/$name" ]; then
    echo "$extra/$name" >> "$files"
  else
    echo "$source" >> "$files"
  fi
done
if [ -n "$extra" ]; then
  for source in "$extra"/*.sv; do
    [ -f "rtl/$(basename "$source")" ] || echo "$source" >> "$files"
  done
fi
ls macros/*.sv >> "$files"

# ============================================================================
# Lint
# ============================================================================
# The revision-1 builds lint with the style class of warnings turned off, so
# that class is tolerated here too, with the initialised check flags that the
# revision-1 top also shows. A pin left open or missing, a width mismatch at
# a pin, an undriven signal and every other warning fail.
tolerated="UNUSEDSIGNAL UNUSEDPARAM UNUSEDGENVAR UNUSEDLOOP DECLFILENAME GENUNNAMED IMPORTSTAR
           EOFNEWLINE VARHIDDEN PROCASSINIT"
tolerated=$(echo $tolerated)

verilator --lint-only -Wall -Wno-fatal -j 4 --top-module riftia_doa -GLANES="$lanes" \
  -Mdir "$build/lint" -f "$files" > "$log" 2>&1
status=$?

errors=$(grep -c '^%Error' "$log")
classes=$(grep -o '^%Warning-[A-Z0-9_]*' "$log" | sed 's/%Warning-//' | sort | uniq -c)
failing=0
while read -r count class; do
  [ -n "$class" ] || continue
  case " $tolerated " in
    *" $class "*) echo "tolerated: $count $class" ;;
    *) echo "failing:   $count $class"; failing=$((failing + count)) ;;
  esac
done <<< "$classes"

if [ "$errors" -gt 0 ] || [ "$status" -ne 0 ]; then
  grep -A2 '^%Error' "$log" | head -30
  fail "($errors errors, exit status $status, log $log)"
fi
if [ "$failing" -gt 0 ]; then
  grep '^%Warning' "$log" | grep -v -E "%Warning-($(echo $tolerated | tr ' ' '|'))" | head -40
  fail "($failing warnings outside the tolerated classes, log $log)"
fi
echo "UNIT PASS $unit"
