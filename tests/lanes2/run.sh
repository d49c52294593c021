#!/bin/bash
# Every testbench run of design.json on a copy of the RTL built with LANES = 2
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=$(realpath -m "${RTL_DIR:-$root/rtl}")
work=$(realpath -m "${LANES2_WORK:-$root/build/bench_lanes2}")
jobs=${LANES2_JOBS:-4}
limit=${LANES2_TIMEOUT:-900}
flow_home=${FLOW_HOME:-/opt/orfs/flow}

fail() {
  echo "BENCH LANES2 FAIL: $*"
  exit 1
}

for tool in verilator python3 timeout make g++; do
  command -v $tool >/dev/null 2>&1 || fail "$tool is not installed"
done
[ -f "$root/design.json" ] || fail "missing $root/design.json"
[ "$jobs" -ge 1 ] && [ "$jobs" -le 4 ] 2>/dev/null || fail "LANES2_JOBS is $jobs, not 1 to 4"

# Sources, bench, runs and the core clock, as design.json lists them
listing=$(python3 - "$root/design.json" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
print("top", bench["top"])
print("period", design["clocks"][0]["period_ns"])
for name in design["files"]:
    print("rtl", name)
for name in bench["files"]:
    print("bench", name)
for name in bench["data"]:
    print("data", name)
for entry in bench["plusargs"]:
    print("run", entry)
EOF
) || fail "cannot read design.json"
top=$(awk '$1 == "top" { print $2 }' <<<"$listing")
period=$(awk '$1 == "period" { print $2 }' <<<"$listing")
[ -n "$top" ] && [ -n "$period" ] || fail "design.json names no bench top or no clock period"

mkdir -p "$work/rtl" || fail "cannot create $work"
rm -rf "$work/obj" "$work"/rtl/* "$work"/*.log "$work"/*.verdict "$work"/*.v

# The RTL copy, with the lane count's default set to 2
sources=""
while read -r name; do
  file=$rtl_dir/$(basename "$name")
  [ -f "$file" ] || fail "missing $file"
  cp "$file" "$work/rtl/" || fail "cannot copy $file"
  sources="$sources $work/rtl/$(basename "$name")"
done < <(awk '$1 == "rtl" { print $2 }' <<<"$listing")
top_file=$work/rtl/evm_slice.sv
[ -f "$top_file" ] || fail "design.json does not list rtl/evm_slice.sv"
[ "$(grep -c -E '^\s*parameter int LANES = 1$' "$top_file")" -eq 1 ] \
  || fail "evm_slice.sv has no single 'parameter int LANES = 1' line to change"
sed -i -E 's/^(\s*parameter int LANES = )1$/\12/' "$top_file"
grep -q -E '^\s*parameter int LANES = 2$' "$top_file" || fail "the LANES default was not changed"

benches=""
while read -r name; do
  [ -f "$root/$name" ] || fail "missing $root/$name"
  benches="$benches $root/$name"
done < <(awk '$1 == "bench" { print $2 }' <<<"$listing")
while read -r name; do
  [ -e "$root/$name" ] || fail "missing $root/$name"
done < <(awk '$1 == "data" { print $2 }' <<<"$listing")

# The kit's RAM models OR a write into the old word, so the write line is replaced by a plain store
models=""
for macro in fakeram_256x128 fakeram_256x64; do
  model=$flow_home/platforms/asap7/verilog/$macro.v
  [ -f "$model" ] || fail "missing $model"
  grep -q 'mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);' "$model" || fail "$model has no ORed write to replace"
  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= (wd_in);/' "$model" >"$work/$macro.v"
  models="$models $work/$macro.v"
done
gate=$root/tests/xcheck/ICGx1_ASAP7_75t_L.v
[ -f "$gate" ] || fail "missing $gate"
models="$models $gate"

# Build
start=$SECONDS
(cd "$root" && verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --output-groups "$jobs" --output-split-cfuncs 1000 --top-module "$top" --prefix Vbench --Mdir "$work/obj" \
  -o bench $models $sources $benches) >"$work/build.log" 2>&1 \
  || { grep -E '%Error' "$work/build.log" | head -20; fail "verilator did not build the bench (log $work/build.log)"; }

# The bench's initial blocks become one coroutine of about 13 MB of C++, which took gcc 8 minutes to compile at
# -O1. That file is compiled without optimization, like the other cold code, because it runs seldom.
classes=$work/obj/Vbench_classes.mk
[ -f "$classes" ] || fail "verilator wrote no $classes"
python3 - "$classes" <<'END' || fail "cannot move the large class to the slow list of $classes"
import os, sys
path = sys.argv[1]
lines = open(path).read().split("\n")
fast = lines.index("VM_CLASSES_FAST += \\")
end = lines.index("", fast)
large = [line for line in lines[fast + 1:end]
         if os.path.getsize(os.path.join(os.path.dirname(path), line.split()[0] + ".cpp")) > 4000000]
if not large:
    sys.exit("no class over 4 MB")
lines = [line for line in lines if line not in large]
slow = lines.index("VM_CLASSES_SLOW += \\")
lines[slow + 1:slow + 1] = large
open(path, "w").write("\n".join(lines))
END
make -s -C "$work/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 >"$work/compile.log" 2>&1 \
  || { grep -E 'error' "$work/compile.log" | head -20; fail "the bench did not compile (log $work/compile.log)"; }
[ -x "$work/obj/bench" ] || fail "the compile left no bench binary"
echo "build: $((SECONDS - start)) s"

# One run: its verdict line goes to a file of its own
run_one() {
  local entry=$1
  local name
  name=$(sed -e 's/^+//' -e 's/ +/,/g' <<<"$entry")
  local log=$work/run.$name.log
  local began=$SECONDS
  (cd "$root" && timeout "$limit" "$work/obj/bench" +verilator+seed+1 $entry +period_ns=$period) >"$log" 2>&1
  local status=$?
  local took=$((SECONDS - began))
  local last
  last=$(grep -v -E '^\s*$|^- (S i m u l a t i o n|Verilator:|.*: Verilog \$finish$)' "$log" | tail -1)
  local why=""
  if [ $status -eq 124 ]; then
    why="timed out after $limit s"
  elif grep -q 'BENCH FAIL' "$log"; then
    why=$(grep -m1 'BENCH FAIL' "$log")
  elif grep -q -E '^%(Error|Fatal)|Assertion failed' "$log"; then
    why=$(grep -m1 -E '^%(Error|Fatal)|Assertion failed' "$log")
  elif [ $status -ne 0 ]; then
    why="exited with $status"
  elif [ "$last" != "BENCH PASS" ]; then
    why="last line is '$last', not BENCH PASS"
  fi
  if [ -z "$why" ]; then
    echo "PASS $name ($took s)" >"$log.verdict"
  else
    echo "FAIL $name ($took s): $why" >"$log.verdict"
  fi
}

# At most $jobs runs at once
count=0
while read -r entry; do
  while [ "$(jobs -r -p | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_one "$entry" &
  count=$((count + 1))
done < <(awk '$1 == "run" { $1 = ""; sub(/^ /, ""); print }' <<<"$listing")
wait
[ $count -gt 0 ] || fail "design.json lists no bench run"

failed=0
while read -r entry; do
  name=$(sed -e 's/^+//' -e 's/ +/,/g' <<<"$entry")
  verdict=$work/run.$name.log.verdict
  if [ -f "$verdict" ]; then
    cat "$verdict"
    grep -q '^PASS' "$verdict" || failed=$((failed + 1))
  else
    echo "FAIL $name: no verdict"
    failed=$((failed + 1))
  fi
done < <(awk '$1 == "run" { $1 = ""; sub(/^ /, ""); print }' <<<"$listing")

[ $failed -eq 0 ] || fail "$failed of $count runs failed (logs in $work)"
echo "BENCH LANES2 PASS: $count of $count runs"
