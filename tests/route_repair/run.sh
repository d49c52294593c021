#!/bin/bash
# The local route repair of flow/route_segments.sh on a small design: flow/route_repair.py,
# flow/route_splice.py, flow/route_repair_save.tcl and flow/route_finish.tcl, as the flow runs them.
# tiny_route.tcl places and routes a chain of 24 flops and an unclocked chain of 12 inverters, with
# supply rails as in flow/pdn.tcl. Its
# route is clean, so the test then writes the router's report in the router's format with two
# violations: a short between the supply net VDD and the signal net n3, and a spacing violation
# between n7 and n8. The repair must route n3, n7 and n8 again and leave VDD's special wiring alone,
# its hold repair, at a 60 ps margin, must add cells to the flop chain, and the untimed inverter
# chain's nets must be held as fixed shapes while the router works. A bad input follows: a report that names a
# net the layout does not hold must stop the repair.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/route_repair
work=$(realpath -m "${REPAIR_WORK:-$root/build/route_repair_test}")
rm -rf "$work"
mkdir -p "$work"
fail() { echo "ROUTE REPAIR TEST FAIL: $*"; exit 1; }
cd "$root"

# The netlist: an inverter, 24 flops joined output to input, and an inverter; beside them 12 inverters
# from d2 to q2, which the test's SDC leaves untimed
flops=24
inverters=12
{
  echo "// Written by tests/route_repair/run.sh"
  echo "module tiny(clk, d, q, d2, q2);"
  echo "  input clk, d, d2;"
  echo "  output q, q2;"
  for ((i = 0; i <= flops; i++)); do echo "  wire n$i;"; done
  for ((i = 1; i < inverters; i++)); do echo "  wire m$i;"; done
  echo "  INVx1_ASAP7_75t_L u_in (.A(d), .Y(n0));"
  for ((i = 0; i < flops; i++)); do
    echo "  DFFHQNx1_ASAP7_75t_L f$i (.CLK(clk), .D(n$i), .QN(n$((i + 1))));"
  done
  echo "  INVx1_ASAP7_75t_L u_out (.A(n$flops), .Y(q));"
  echo "  INVx1_ASAP7_75t_L g1 (.A(d2), .Y(m1));"
  for ((i = 2; i < inverters; i++)); do echo "  INVx1_ASAP7_75t_L g$i (.A(m$((i - 1))), .Y(m$i));"; done
  echo "  INVx1_ASAP7_75t_L g$inverters (.A(m$((inverters - 1))), .Y(q2));"
  echo "endmodule"
} > "$work/tiny.v"

export BUILD_DIR=$work NUM_THREADS=${REPAIR_THREADS:-4} SDC_FUNC=$here/tiny.sdc
export DR_SEGMENTS=1 ROUTE_REPAIR=1 REPAIR_HOLD=1 REPAIR_HOLD_MARGIN=60 REPAIR_DR_END=20
openroad -no_init -no_splash -exit "$here/tiny_route.tcl" > "$work/route_0.log" 2>&1 \
  || { tail -20 "$work/route_0.log"; fail "the small design did not route"; }
own=$(sed -n 's/^drc_violations //p' "$work/route_0.rpt")
[ "$own" = 0 ] || fail "the small design's route left '$own' violations of its own"
echo "small design: routed with 0 violations"

violation_report() {
  cat <<REPORT
violation type: Short
	srcs: net:VDD net:$1 
	bbox = ( 5.1, 5.4 ) - ( 5.2, 5.418 ) on Layer M2
violation type: Metal Spacing
	srcs: net:$2 net:$3 
	bbox = ( 8.1, 8.1 ) - ( 8.2, 8.2 ) on Layer M3
REPORT
}
violation_report n3 n7 n8 > "$work/route_0_drc.rpt"
echo "drc_violations 2" > "$work/route_0.rpt"

bash flow/route_segments.sh > "$work/segments.log" 2>&1 \
  || { tail -20 "$work/segments.log"; fail "the repair stopped"; }
nets=$work/route_repair_nets.txt
for net in n3 n7 n8; do
  grep -qx "$net" "$nets" || fail "net $net, named in a violation, was not routed again"
done
if grep -qx 'VDD\|VSS' "$nets"; then fail "a supply net is among the nets routed again"; fi
added=$(sed -n 's/^cells_added //p' "$work/route_repair.rpt")
held=$(sed -n 's/^nets_held //p' "$work/route_repair.rpt")
left=$(sed -n 's/^drc_violations //p' "$work/route_repair.rpt")
final=$(sed -n 's/^drc_violations //p' "$work/route.rpt")
[ -n "$added" ] && [ "$added" -gt 0 ] || fail "the hold repair added '$added' cells, where the 60 ps margin needs some"
[ -n "$held" ] && [ "$held" -gt 0 ] || fail "'$held' nets were held as fixed shapes, where the inverter chain's should be"
[ "$left" = 0 ] || fail "the repair's router left '$left' violations"
[ "$final" = 0 ] || fail "the route stage reports '$final' violations"
[ -f "$work/route.odb" ] || fail "no route.odb"
echo "repair: $(wc -l < "$nets") nets routed again, $held held, $added cells added, 0 violations left, route.odb written"

# Bad input: a report that names a net the layout does not hold
violation_report n3 no_such_net n8 > "$work/route_0_drc.rpt"
if bash flow/route_segments.sh > "$work/bad.log" 2>&1; then
  fail "a report naming a net that the layout does not hold was accepted"
fi
grep -q "which the layout does not hold" "$work/bad.log" || { tail -5 "$work/bad.log"; fail "the bad input stopped the repair for another reason"; }
echo "bad input (a net that the layout does not hold): refused"
echo "ROUTE REPAIR TEST PASS"
