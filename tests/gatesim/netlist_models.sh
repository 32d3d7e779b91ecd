gatesim_dir=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
gatesim_platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

# write_netlist DATABASE NETLIST
# Tap, fill and decap cells have no logic and no Liberty view, so they stay out. Verilog keeps instances and nets
# in one name space, and the clock tree names some buffers after their own nets, so such an instance is renamed
# in the session. The database on disk is not touched.
write_netlist() {
  rm -f "$2"
  NETLIST_DATABASE=$(realpath "$1") NETLIST=$2 openroad -threads 4 -no_init -no_splash > netlist.log 2>&1 <<'EOF'
read_db $::env(NETLIST_DATABASE)
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename ${name}_cell
    incr renamed
  }
}
puts "renamed $renamed instances that share a name with a net"
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
exit
EOF
  [ -s "$2" ]
}

# write_cell_models NETLIST
# Standard cells come from the slow corner's Liberty into cells.v. The Liberty reader leaves out integrated clock
# gates, so every clock gate master in the netlist gets a copy of the behavioural model in clock_gates.v.
write_cell_models() {
  local libraries=""
  local group flavour file gate gates
  for group in AO INVBUF OA SIMPLE SEQ; do
    for flavour in L R SL; do
      for file in "$gatesim_platform"/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_2*; do
        libraries+="read_liberty -ignore_miss_func $file; "
      done
    done
  done
  rm -f cells.v clock_gates.v
  yosys -q -l cells.log -p "$libraries write_verilog -noattr cells.v" || return 1
  [ -s cells.v ] || return 1
  gates=$(grep -o '\bICG[A-Za-z0-9_]*' "$1" | sort -u)
  [ -n "$gates" ] || return 1
  for gate in $gates; do
    sed "s/ICGx1_ASAP7_75t_R/$gate/" "$gatesim_dir/../scan/clock_gate_model.v"
  done > clock_gates.v
}
