#!/bin/bash
# The shift check on a netlist with chains 3 and 9 broken must fail on those two chains only
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan
odb=$(realpath -m "${ODB:-$root/build/evm_slice/final.odb}")
chain_file=$(realpath -m "${CHAINS:-$(dirname "$odb")/scan_chains.txt}")
work=$(realpath -m "${SCAN_WORK:-$root/build/evm_slice/scan_shift}_bad")

fail() {
  echo "BAD INPUT FAIL: $*"
  exit 1
}

[ -f "$odb" ] || fail "missing database $odb"
[ -f "$chain_file" ] || fail "missing chain file $chain_file"
mkdir -p "$work" || fail "cannot create $work"

ODB="$odb" NETLIST="$work/evm_slice_good.v" openroad -no_init -no_splash -exit "$here/write_netlist.tcl" \
  >"$work/write_netlist.log" 2>&1 || fail "openroad did not write the netlist"
python3 "$here/break_chains.py" --netlist "$work/evm_slice_good.v" --chains "$chain_file" \
  --out "$work/evm_slice_broken.v" || fail "cannot break the netlist"

NETLIST="$work/evm_slice_broken.v" CHAINS="$chain_file" SCAN_WORK="$work/run" "$here/run.sh" >"$work/run.txt" 2>&1
status=$?
cat "$work/run.txt"

[ $status -ne 0 ] || fail "the shift check passed a broken netlist"
failed=$(grep -E '^chain +[0-9]+ .* FAIL$' "$work/run.txt" | awk '{print $2}' | tr '\n' ' ')
passed=$(grep -c -E '^chain +[0-9]+ .* PASS$' "$work/run.txt")
[ "$failed" = "3 9 " ] || fail "expected chains 3 and 9 to fail, but the failing chains are '$failed'"
[ "$passed" -eq 14 ] || fail "expected 14 chains to pass, but $passed did"
echo "BAD INPUT PASS: the shift check failed on the broken chains 3 and 9 and passed the other 14"
