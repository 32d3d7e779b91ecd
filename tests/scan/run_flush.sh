#!/usr/bin/env bash
# Usage: tests/scan/run_flush.sh DATABASE CHAINS WORK_DIRECTORY
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 DATABASE CHAINS WORK_DIRECTORY" >&2
  exit 2
fi
database=$(realpath "$1")
chains=$(realpath "$2")
work=$3
source_dir=$(cd "$(dirname "$0")" && pwd)
source "$source_dir/../gatesim/netlist_models.sh"
platform=$gatesim_platform
mkdir -p "$work"
cd "$work"
start=$(date +%s)

# NETLIST
echo "scan flush: writing the netlist"
write_netlist "$database" pdec.v || { echo "scan flush: no netlist, see $work/netlist.log"; exit 2; }

# CELL MODELS
# The macros are empty boxes, since no chain passes through them.
echo "scan flush: reading the cell models"
write_cell_models pdec.v || { echo "scan flush: no cell models or no clock gate, see $work/cells.log"; exit 2; }
macros=""
for macro in fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64; do
  macros+="read_liberty -lib $platform/lib/NLDM/$macro.lib; "
done
yosys -q -l macros.log -p "$macros write_verilog -noattr -blackboxes macros.v"

# BUILD
echo "scan flush: building with Verilator"
verilator --cc --exe --build -j 4 --top-module pdec -Mdir obj -o scan_flush \
  --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  pdec.v cells.v macros.v clock_gates.v "$source_dir/scan_flush.cpp" > build.log 2>&1 \
  || { tail -n 20 build.log; echo "scan flush: build failed, see $work/build.log"; exit 2; }
built=$(date +%s)

# FLUSH
status=0
obj/scan_flush "$chains" | tee flush.log || status=$?
echo "scan flush: build $((built - start)) s, flush $(($(date +%s) - built)) s"
exit $status
