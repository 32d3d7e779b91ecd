#!/usr/bin/env bash
# Usage: tests/handoff/run_checks.sh HANDOFF_DIR DATABASE TECH_LEF
set -uo pipefail
if [ $# -ne 3 ]; then
  echo "usage: $0 HANDOFF_DIR DATABASE TECH_LEF" >&2
  exit 2
fi
directory=$(realpath "$1")
database=$(realpath "$2")
tech_lef=$(realpath "$3")
source_dir=$(cd "$(dirname "$0")" && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export BUILD_DIR=${BUILD_DIR:-$(cd "$source_dir/../.." && pwd)/build}
threads=${CHECK_THREADS:-4}
corners=${HANDOFF_CORNERS:-SS TT FF}
modes=${HANDOFF_MODES:-func shift}
work=$directory/check
mkdir -p "$work"
rm -f "$work"/summary.txt

# Each check prints PASS or FAIL lines. One that prints neither could not run, which counts as a failure too.
status=0
run_check() {
  local name=$1
  shift
  "$@" > "$work/$name.log" 2>&1
  local code=$?
  grep -E '^(PASS|FAIL)' "$work/$name.log" | tee -a "$work/summary.txt"
  grep -vE '^(PASS|FAIL)' "$work/$name.log" | grep -E '^[A-Z0-9]+: |^(SS|TT|FF): ' | tee -a "$work/summary.txt"
  if ! grep -qE '^(PASS|FAIL)' "$work/$name.log"; then
    echo "FAIL $name: could not run (exit $code), see $work/$name.log" | tee -a "$work/summary.txt"
    status=1
  elif [ $code -ne 0 ] || grep -q '^FAIL' "$work/$name.log"; then
    status=1
  fi
}

# LAYOUT
run_check abstract openroad -python -no_init -no_splash -exit "$source_dir/check_abstract.py" \
  "$database" "$tech_lef" "$directory/pdec.lef"
run_check gds python3 "$source_dir/check_gds.py" "$directory/pdec.gds" "$directory/pdec.lef"

# CONSTRAINTS
for mode in $modes; do
  for corner in $corners; do
    HANDOFF_MODE=$mode HANDOFF_CORNER=$corner HANDOFF_DIR=$directory CHECK_OUT=$work/sdc_${mode}_$corner.txt \
      run_check sdc_${mode}_$corner sta -threads "$threads" -no_splash -exit "$source_dir/check_constraints.tcl"
  done
done

# TIMING MODELS
for corner in $corners; do
  for view in flat model; do
    CHECK_VIEW=$view HANDOFF_CORNER=$corner HANDOFF_DIR=$directory CHECK_OUT=$work/ports_${view}_$corner.txt \
      sta -threads "$threads" -no_splash -exit "$source_dir/port_timing.tcl" > "$work/ports_${view}_$corner.log" 2>&1
  done
  run_check model_$corner python3 "$source_dir/compare_model.py" "$work/ports_flat_$corner.txt" \
    "$work/ports_model_$corner.txt" "$directory/sdc/pdec_func_$corner.sdc" --corner "$corner"
done

echo "handoff checks: $(grep -c '^PASS' "$work/summary.txt") passed, $(grep -c '^FAIL' "$work/summary.txt") failed"
exit $status
