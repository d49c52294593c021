#!/bin/bash
# Scan shift simulation of evm_slice through every chain
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan
odb=$(realpath -m "${ODB:-$root/build/evm_slice/final.odb}")
chain_file=$(realpath -m "${CHAINS:-$(dirname "$odb")/scan_chains.txt}")
work=$(realpath -m "${SCAN_WORK:-$root/build/evm_slice/scan_shift}")
threads=${SCAN_THREADS:-4}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
lib_dir=$flow_home/platforms/asap7/lib/NLDM

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

# Runs a step under a time limit, with its output in a log of its own
step() {
  local name=$1 limit=$2
  shift 2
  local start=$SECONDS
  timeout "$limit" "$@" >"$work/$name.log" 2>&1
  local status=$?
  [ $status -eq 124 ] && { tail -5 "$work/$name.log"; fail "$name timed out after $limit s"; }
  [ $status -ne 0 ] && { tail -20 "$work/$name.log"; fail "$name exited with $status (log $work/$name.log)"; }
  echo "$name: $((SECONDS - start)) s"
}

for tool in yosys verilator iverilog vvp python3 timeout; do
  command -v $tool >/dev/null 2>&1 || fail "$tool is not installed"
done
[ -n "${NETLIST:-}" ] || command -v openroad >/dev/null 2>&1 || fail "openroad is not installed"
[ -f "$chain_file" ] || fail "missing chain file $chain_file"

mkdir -p "$work" || fail "cannot create $work"
rm -rf "$work"/*.log "$work"/*.mem "$work"/*.txt "$work"/*.json "$work"/*.vvp "$work/verilator"

# Netlist without fillers, taps and decaps, unless one is given
if [ -n "${NETLIST:-}" ]; then
  netlist=$(realpath -m "$NETLIST")
  [ -f "$netlist" ] || fail "missing netlist $netlist"
else
  [ -f "$odb" ] || fail "missing database $odb"
  netlist=$work/evm_slice.v
  rm -f "$netlist"
  step write_netlist 600 env ODB="$odb" NETLIST="$netlist" openroad -no_init -no_splash -exit "$here/write_netlist.tcl"
  [ -s "$netlist" ] || fail "openroad wrote no netlist"
fi

# Cell models from the kit's Liberty, for the flavours that the flow uses
libs=""
for flavour in L SL; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    lib=$(ls "$lib_dir"/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_2*.lib* 2>/dev/null | head -1)
    [ -n "$lib" ] || fail "no $group ${flavour}VT Liberty in $lib_dir"
    libs="$libs $lib"
  done
done
for macro in fakeram_256x128 fakeram_256x64; do
  [ -f "$lib_dir/$macro.lib" ] || fail "missing $lib_dir/$macro.lib"
done
{
  # Cells without a function (the clock gates, whose output is a statetable) are left out here
  for lib in $libs; do echo "read_liberty -ignore_miss_func $lib"; done
  echo "write_verilog -noattr $work/cell_models.v"
  echo "design -reset"
  echo "read_liberty -lib $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib"
  echo "write_verilog -noattr -blackboxes $work/macro_models.v"
} >"$work/cell_models.ys"
step cell_models 300 yosys -q -s "$work/cell_models.ys"

# Clock gate model from the statetable: the latch is open while CLK is low
gates=$(grep -h -o 'cell (ICG[A-Za-z0-9_]*)' $libs | sed 's/cell (\(.*\))/\1/' | sort -u)
[ -n "$gates" ] || fail "no clock gate cells in the Liberty"
for gate in $gates; do
  cat <<EOF
module $gate(CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enabled;

  always @(CLK or ENA or SE)
    if (!CLK) enabled = ENA | SE;

  assign GCLK = CLK & enabled;
endmodule

EOF
done >"$work/clock_gates.v"
models="$work/cell_models.v $work/clock_gates.v $work/macro_models.v"

# Chains from the netlist, the chain file as a second opinion, and the stimulus
step trace 600 python3 "$here/trace_chains.py" --netlist "$netlist" --chains "$chain_file" --models $models --work "$work"
cat "$work/trace.log"
two_state=$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["runs"]["two_state"])' "$work/chains.json") ||
  fail "cannot read $work/chains.json"
four_state=$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["runs"]["four_state"])' "$work/chains.json") ||
  fail "cannot read $work/chains.json"

# Icarus (four states, zeros then ones) runs beside the Verilator build (two states, all patterns).
# It runs under one time limit, so that a failure elsewhere can stop it with a single kill.
timeout 2700 bash -c 'iverilog -g2012 -o "$1/scan_shift.vvp" -s scan_shift_tb "$2" "$3" $4 >"$1/icarus_build.log" 2>&1 &&
  vvp -n "$1/scan_shift.vvp" +stimulus="$1/stimulus_four_state.mem" +dump="$1/dump_four_state.txt" +cycles=$5 \
  >"$1/icarus_run.log" 2>&1' icarus "$work" "$here/scan_shift_tb.sv" "$netlist" "$models" "$four_state" &
icarus=$!
icarus_start=$SECONDS
trap 'kill $icarus 2>/dev/null' EXIT

# Verilator's C++ is built at -O0, because building takes far longer than the run itself
step verilator_build 1800 verilator --binary --timing -j "$threads" --top-module scan_shift_tb --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -fno-dfg --x-initial unique --x-assign unique \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$work/verilator" -o scan_shift \
  "$here/scan_shift_tb.sv" "$netlist" $models
verilator_status=0

# Flops start at zero, at one, and at random, so that an output that depends on the start state shows up
runs=""
for start in zero:0 one:1 random:2; do
  name=${start%%:*}
  (step verilator_$name 600 "$work/verilator/scan_shift" +verilator+rand+reset+${start##*:} +verilator+seed+7 \
    +stimulus="$work/stimulus_two_state.mem" +dump="$work/dump_$name.txt" +cycles=$two_state) || verilator_status=1
  runs="$runs --run verilator_$name two_state $work/dump_$name.txt"
done

wait $icarus
icarus_status=$?
echo "icarus: $((SECONDS - icarus_start)) s, exit $icarus_status"
[ $icarus_status -eq 0 ] || tail -20 "$work/icarus_build.log" "$work/icarus_run.log" 2>/dev/null
runs="$runs --run icarus four_state $work/dump_four_state.txt"

python3 "$here/check_shift.py" --work "$work" $runs | tee "$work/summary.txt"
check_status=${PIPESTATUS[0]}
[ $icarus_status -eq 124 ] && fail "the Icarus run timed out"
[ $icarus_status -eq 0 ] || fail "the Icarus run failed"
[ $verilator_status -eq 0 ] || fail "a Verilator run failed"
[ $check_status -eq 0 ] || exit 1
