#!/usr/bin/env bash
# Usage: tests/power/run_idle_power.sh [--force-root-gate-open] DATABASE WORK_DIRECTORY [SPEF]
set -euo pipefail

cannot_run() {
  echo "idle power: cannot run, $1"
  exit 2
}
trap 'cannot_run "a command failed at line $LINENO"' ERR

force_open=no
if [ "${1:-}" = "--force-root-gate-open" ]; then
  force_open=yes
  shift
fi
if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: $0 [--force-root-gate-open] DATABASE WORK_DIRECTORY [SPEF]" >&2
  exit 2
fi
[ -s "$1" ] || cannot_run "no database at $1"
database=$(realpath "$1")
work=$2
spef=""
if [ $# -eq 3 ]; then
  [ -s "$3" ] || cannot_run "no SPEF at $3"
  spef=$(realpath "$3")
fi
source_dir=$(cd "$(dirname "$0")" && pwd)
repository=$(cd "$source_dir/../.." && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
build_dir=$(realpath "${BUILD_DIR:-$repository/build}")
if [ -z "$spef" ] && [ ! -s "$build_dir/platform/setRC.tcl" ]; then
  cannot_run "no SPEF given and no $build_dir/platform/setRC.tcl to estimate parasitics with"
fi
source "$repository/tests/gatesim/netlist_models.sh"
mkdir -p "$work"
cd "$work"
work=$(pwd)
start=$(date +%s)

# INPUTS
# The netlist is written at the start and power is measured some minutes later, so both read one copy of the
# layout, whatever happens to the original in between.
cp "$database" input.odb
database=$work/input.odb
if [ -n "$spef" ]; then
  cp "$spef" input.spef
  spef=$work/input.spef
fi

# NETLIST
echo "idle power: writing the netlist"
write_netlist "$database" pdec.v || cannot_run "no netlist, see $work/netlist.log"

# ROOT GATE HELD OPEN
# This is the input on which the check must fail. The enable of the core's root clock gate is tied high, so the
# core clock runs through the idle window.
if [ $force_open = yes ]; then
  echo "idle power: tying the root clock gate open"
  perl -0pi -e '$found = s/(\\clock_reset\.root_gate\.gate\s+\([^;]*?\.ENA\()[^()]*\)/${1}1\x27b1)/; END { exit !$found }' pdec.v \
    || cannot_run "no root clock gate (clock_reset.root_gate.gate) in the netlist"
fi

# CELL MODELS
echo "idle power: reading the cell models"
write_cell_models pdec.v || cannot_run "no cell models or no clock gate, see $work/cells.log"

# BUILD
# The bench drives the netlist through the macros' behavioural models. Its package is the first design file.
echo "idle power: building the gate-level bench"
bench_files=$(python3 -c 'import json, sys; design = json.load(open(sys.argv[1] + "/design.json")); \
  print(" ".join(sys.argv[1] + "/" + name for name in design["files"][:1] + design["bench"]["files"]))' "$repository")
bench_includes=$(python3 -c 'import json, sys; design = json.load(open(sys.argv[1] + "/design.json")); \
  print(" ".join("-I" + sys.argv[1] + "/" + name for name in design["bench"]["inc"]))' "$repository")
verilator --cc --exe --build -j 4 --timing --timescale 1ns/1ps --top-module pdec_tb -Mdir obj -o bench \
  --trace-saif --trace-underscore --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" $bench_includes \
  "$source_dir/power_trace.vlt" $bench_files "$work/pdec.v" "$work/cells.v" "$work/clock_gates.v" \
  "$repository"/rtl/macros/*.sv "$source_dir/power_windows.cpp" > build.log 2>&1 \
  || { tail -n 20 build.log; cannot_run "the bench does not build, see $work/build.log"; }
built=$(date +%s)

# WINDOWS
# A first run finds the windows, and a second dumps the activity inside them. Both must pass and agree.
plusargs="+test=workload +cases=$repository/tests/cases"
echo "idle power: running the workload"
status=0
obj/bench $plusargs +period_ns=1.176 > figures.log 2>&1 || status=$?
if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' figures.log; then
  tail -n 5 figures.log
  cannot_run "the workload fails on the netlist, see $work/figures.log"
fi
for name in busy_start_ns busy_end_ns idle_start_ns idle_end_ns; do
  value=$(sed -n "s/^FIGURE $name \([0-9][0-9.]*\)$/\1/p" figures.log | tail -n 1)
  [ -n "$value" ] || cannot_run "the workload prints no FIGURE $name"
  declare "$name=$value"
done

echo "idle power: dumping the activity of both windows"
status=0
obj/bench $plusargs +power_windows=busy:$busy_start_ns:$busy_end_ns,idle:$idle_start_ns:$idle_end_ns \
  +period_ns=1.176 > windows.log 2>&1 || status=$?
if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' windows.log; then
  tail -n 5 windows.log
  cannot_run "the workload fails while dumping, see $work/windows.log"
fi
cmp -s <(grep '^FIGURE' figures.log) <(grep '^FIGURE' windows.log) \
  || cannot_run "the two runs of the workload print different figures"
for window in busy idle; do
  grep -q "^power window $window closed" windows.log || cannot_run "the $window window was never closed"
  python3 "$source_dir/saif_activity.py" ${window}_start.saif ${window}_end.saif $window.activity \
    || cannot_run "no activity for the $window window"
done
simulated=$(date +%s)

# POWER
echo "idle power: measuring power"
BUILD_DIR=$build_dir POWER_DATABASE=$database POWER_SPEF=$spef POWER_WINDOWS="busy idle" \
  openroad -threads 4 -no_init -no_splash -exit "$source_dir/idle_power.tcl" > power.log 2>&1 \
  || { tail -n 20 power.log; cannot_run "the power run failed, see $work/power.log"; }
grep '^idle power: ' power.log

# VERDICT
# Standard-cell power while idle may be at most 15% of that under full load. Each window's activity must reach at
# least 90% of the connected signal pins, and every cell must have a Liberty view.
status=0
awk -v limit=0.15 -v least=90 \
  -v busy_window="$busy_start_ns $busy_end_ns" -v idle_window="$idle_start_ns $idle_end_ns" '
  function cannot(message) { print "idle power: cannot run, " message; failed = 2; exit 2 }
  NF != 9 { cannot("unreadable line in power_figures.txt: " $0) }
  {
    for (field = 2; field <= 9; field++)
      if ($field !~ /^[0-9]+(\.[0-9]+)?$/) cannot("unreadable value in power_figures.txt: " $0)
    if ($8 > 0) cannot(sprintf("the %s window has %d connected pins on cells without a Liberty view", $1, $8))
    window[$1] = 1
    total[$1] = $2 + $3 + $4
    fraction = $6 > 0 ? 100 * $5 / $6 : 0
    split($1 == "busy" ? busy_window : idle_window, times, " ")
    rows[$1] = sprintf("%-6s %10s %10s %12.3f %12.3f %12.3f %10.3f %10.1f %%", $1, times[1], times[2], $2, $3, $4, \
      total[$1], fraction)
    if (fraction < least) short = short sprintf("the %s window annotates only %.1f %% of %d pins; ", $1, fraction, $6)
  }
  END {
    if (failed) exit failed
    if (!("busy" in window) || !("idle" in window)) cannot("power_figures.txt lacks a window")
    if (total["busy"] <= 0) cannot("no power under full load")
    printf "%-6s %10s %10s %12s %12s %12s %10s %12s\n", "window", "start ns", "end ns", "internal mW", \
      "switching mW", "leakage mW", "total mW", "annotated"
    print rows["busy"]
    print rows["idle"]
    if (short != "") cannot(short "see power.log")
    ratio = total["idle"] / total["busy"]
    verdict = ratio <= limit ? "PASS" : "FAIL"
    printf "standard-cell power idle / full load %.4f, limit %.2f: %s\n", ratio, limit, verdict
    exit verdict == "PASS" ? 0 : 1
  }' power_figures.txt || status=$?
echo "idle power: build $((built - start)) s, simulation $((simulated - built)) s, power $(($(date +%s) - simulated)) s"
exit $status
