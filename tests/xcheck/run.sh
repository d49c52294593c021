#!/bin/sh
# Four-state check of evm_slice after reset, under Icarus Verilog
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
work=${XCHECK_WORK:-$root/build/xcheck}

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

command -v yosys >/dev/null 2>&1 || fail "yosys is not installed"
command -v iverilog >/dev/null 2>&1 || fail "iverilog is not installed"
command -v vvp >/dev/null 2>&1 || fail "vvp is not installed"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the fakeram models cannot be found"

# Macro models are read where the platform keeps them
rams="$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v $FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v"
for ram in $rams; do
  [ -f "$ram" ] || fail "missing $ram"
done
[ -f "$rtl_dir/evm_pkg.sv" ] || fail "missing $rtl_dir/evm_pkg.sv"
[ -f "$rtl_dir/evm_slice.sv" ] || fail "missing $rtl_dir/evm_slice.sv"

# The package goes first
sources="$rtl_dir/evm_pkg.sv"
for file in "$rtl_dir"/*.sv; do
  [ "$file" = "$rtl_dir/evm_pkg.sv" ] || sources="$sources $file"
done

mkdir -p "$work" || fail "cannot create $work"
rm -f "$work"/*.v "$work"/*.vvp "$work"/*.log "$work"/*.ys

# Icarus in SystemVerilog mode rejects the macro models' edge-sensitive specify paths, so the models are read
# without their specify blocks, which hold only zero delays and timing-check placeholders.
models=""
for ram in $rams; do
  sed '/^ *specify/,/^ *endspecify/d' "$ram" >"$work/$(basename "$ram")" || fail "cannot read $ram"
  models="$models $work/$(basename "$ram")"
done
models="$models $root/tests/xcheck/ICGx1_ASAP7_75t_L.v"

# Icarus 13 cannot parse the RTL's indexed parts of packed arrays, so Yosys elaborates the RTL into flat Verilog
# processes first. Its multiplexers pass X from an unknown select, which is no more optimistic than the RTL.
cat >"$work/elaborate.ys" <<EOF
read_verilog -lib $models
read_slang $sources --top evm_slice
hierarchy -top evm_slice
proc
flatten
bwmuxmap
opt_clean
write_verilog -noattr $work/evm_slice_flat.v
EOF
yosys -q -l "$work/elaborate.log" "$work/elaborate.ys" >/dev/null 2>&1 || { tail -20 "$work/elaborate.log"; fail "yosys did not elaborate the RTL"; }

iverilog -g2012 -o "$work/xcheck.vvp" -s evm_slice_xcheck_tb "$work/evm_slice_flat.v" $models \
  "$root/tests/xcheck/evm_slice_xcheck_tb.sv" >"$work/build.log" 2>&1 \
  || { grep -v warning "$work/build.log" | head -20; fail "iverilog did not build the check"; }

vvp -n "$work/xcheck.vvp" >"$work/xcheck.log" 2>&1
status=$?
head -20 "$work/xcheck.log"
[ $status -eq 0 ] || fail "vvp exited with $status"
grep -q '^XCHECK FAIL' "$work/xcheck.log" && fail "$(grep -c '^XCHECK FAIL' "$work/xcheck.log") unknown values, see $work/xcheck.log"
grep -q '^XCHECK PASS$' "$work/xcheck.log" || fail "the run did not print its pass line"
echo "xcheck: passed"
