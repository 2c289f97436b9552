#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_engine_build.sh : lint elaboration of the revision-2 top level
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
# Tables
# ============================================================================
python3 model/r2/rom_gen_r2.py "$build/roms" --lanes "$lanes" > "$build/roms.log" 2>&1 \
  || { tail -5 "$build/roms.log"; fail "(table generation)"; }

# ============================================================================
# Sources
# ============================================================================
# A revision-2 file replaces the revision-1 file of the same name. Every unit
# that revision 2 changes must be present, or the top would quietly elaborate
# with its revision-1 module.
required="riftia_doa riftia_engine riftia_loader riftia_bank_array riftia_sequencer
          riftia_lane_control riftia_lane riftia_rotation_unit riftia_scalar_pipe
          riftia_column_bound"
missing=
for module in $required; do
  [ -f "rtl/r2/$module.sv" ] || missing="$missing $module"
done
[ -z "$missing" ] || fail "(revision-2 files missing:$missing)"

# RIFTIA_R2_EXTRA names a folder whose files stand in for rtl/r2 files of the
# same name or add modules that rtl/r2 does not hold yet.
extra=${RIFTIA_R2_EXTRA:-}
pick() {
  if [ -n "$extra" ] && [ -f "$extra/$1" ]; then
    echo "$extra/$1"
  else
    echo "rtl/r2/$1"
  fi
}

files=$build/files.f
: > "$files"
for source in rtl/*.sv; do
  name=$(basename "$source")
  if [ -f "rtl/r2/$name" ] || { [ -n "$extra" ] && [ -f "$extra/$name" ]; }; then
    pick "$name" >> "$files"
  else
    echo "$source" >> "$files"
  fi
done
for source in rtl/r2/*.sv; do
  [ -f "rtl/$(basename "$source")" ] || pick "$(basename "$source")" >> "$files"
done
if [ -n "$extra" ]; then
  for source in "$extra"/*.sv; do
    name=$(basename "$source")
    [ -f "rtl/$name" ] || [ -f "rtl/r2/$name" ] || echo "$source" >> "$files"
  done
fi
ls macros/*.sv "$build"/roms/*.sv >> "$files"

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
