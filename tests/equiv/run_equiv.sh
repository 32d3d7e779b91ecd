#!/usr/bin/env bash
# Usage: tests/equiv/run_equiv.sh MUTANT WORK_DIRECTORY
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 MUTANT WORK_DIRECTORY" >&2
  exit 2
fi
mutant=$1
work=$2
source_dir=$(cd "$(dirname "$0")" && pwd)
repository=$(cd "$source_dir/../.." && pwd)
seconds=${EQUIV_SECONDS:-600}

# MUTANTS
# Each entry names the file, the line as it stands and the text that replaces it. The sign-off mutants change
# one lane and operand side of a generate loop, so the replacement picks that copy by its indices.
case $mutant in
  fg_hold)
    # lane_output[1].side_output[1] of the f/g array, '!hold' stuck at 1
    file=rtl/pdec_fg_array.sv
    before="        if (!hold && pe_lane[l][side].load && (!HALVES || pe_lane[l][side].half == 1'(side))) begin"
    after="        if ((!hold || (l == 1 && side == 1)) && pe_lane[l][side].load && (!HALVES || pe_lane[l][side].half == 1'(side))) begin"
    ;;
  fg_hold_low)
    # the same fault on operand side 0, whose register the list unit can read during a hold
    file=rtl/pdec_fg_array.sv
    before="        if (!hold && pe_lane[l][side].load && (!HALVES || pe_lane[l][side].half == 1'(side))) begin"
    after="        if ((!hold || (l == 1 && side == 0)) && pe_lane[l][side].load && (!HALVES || pe_lane[l][side].half == 1'(side))) begin"
    ;;
  pe_load)
    # lane_copy[2].side_copy[0] of the controller, pe_lane load stuck at 1 outside reset and block start
    file=rtl/pdec_sched_ctrl.sv
    before="          pe_lane[l][side].chain_stage <= pe_next.chain_stage;
        end"
    after="          pe_lane[l][side].chain_stage <= pe_next.chain_stage;
        end
        if (!(rst || blk_start) && l == 2 && side == 0) begin
          pe_lane[l][side].load <= 1'b1;
        end"
    ;;
  *)
    echo "equiv: unknown mutant $mutant" >&2
    exit 2
    ;;
esac

mkdir -p "$work/gold" "$work/gate"
cd "$work"
start=$(date +%s)
sources="rtl/pdec_pkg.sv rtl/pdec_sched_ctrl.sv rtl/pdec_fg_array.sv rtl/pdec_fg_pe.sv"
for source in $sources; do
  cp "$repository/$source" gold/
  cp "$repository/$source" gate/
done
cp "$source_dir/pdec_pipe_view.sv" gold/
cp "$source_dir/pdec_pipe_view.sv" gate/

# The replacement must match exactly once, so that a moved line stops the run instead of proving the original.
BEFORE=$before AFTER=$after python3 - "gate/$(basename "$file")" <<'PY'
import os, sys
path = sys.argv[1]
text = open(path).read()
before, after = os.environ["BEFORE"], os.environ["AFTER"]
if text.count(before) != 1:
    sys.exit(f"equiv: the line to change occurs {text.count(before)} times in {path}")
open(path, "w").write(text.replace(before, after))
PY
diff -u "gold/$(basename "$file")" "gate/$(basename "$file")" > mutant.diff || true
[ -s mutant.diff ] || { echo "equiv: the mutant changes nothing"; exit 2; }

# MITER
# Both copies start from zeros, as in the sign-off proofs, and see the same inputs, including reset.
read_design() {
  echo "read_slang --top pdec_pipe_view --single-unit --ignore-assertions -I$1 $(for source in $sources; do printf '%s/%s ' "$1" "$(basename "$source")"; done) $1/pdec_pipe_view.sv"
  echo "hierarchy -top pdec_pipe_view; proc; flatten; opt_clean; rename pdec_pipe_view $1; design -stash $1"
}
{
  read_design gold
  read_design gate
  echo "design -copy-from gold -as gold gold; design -copy-from gate -as gate gate"
  echo "miter -equiv -flatten -ignore_gold_x gold gate miter"
  echo "hierarchy -top miter; delete t:\$scopeinfo t:\$print; opt -fast; memory_map; opt -fast; async2sync; dffunmap; techmap; aigmap; opt_clean"
  echo "setundef -undriven -zero; setundef -init -zero"
  echo "write_aiger -zinit -map miter.aim miter.aig"
} > miter.ys
yosys -q -l miter.log -s miter.ys || { tail -n 20 miter.log; echo "equiv: miter build failed, see $work/miter.log"; exit 2; }

# PROOF
# Signal correspondence merges the logic that both copies share. A bounded search looks for a difference first,
# then PDR tries for a proof within the time limit. Anything but a proof fails the run.
reduce="read_aiger miter.aig; &get; &scl; &lcorr; &scorr -C 10000; &put; print_stats"
status=0
timeout $((seconds + 60)) yosys-abc -c "$reduce; bmc3 -F ${EQUIV_FRAMES:-30} -T $((seconds / 4)); write_cex -n cex.txt" \
  > search.log 2>&1 || status=$?
tail -n 2 search.log
elapsed=$(($(date +%s) - start))
if grep -q "was asserted in frame" search.log && [ -s cex.txt ]; then
  echo "equiv: $mutant differs from the original, trace in $work/cex.txt ($elapsed s)"
  exit 1
fi
timeout $((seconds + 60)) yosys-abc -c "$reduce; pdr -T $seconds" > proof.log 2>&1 || status=$?
tail -n 2 proof.log
elapsed=$(($(date +%s) - start))
if grep -q "Property proved" proof.log; then
  echo "equiv: $mutant is equivalent to the original ($elapsed s)"
  exit 0
fi
echo "equiv: $mutant undecided (exit $status, $elapsed s), see $work/proof.log"
exit 1
