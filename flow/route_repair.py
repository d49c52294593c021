"""Local repair of a routed database: only the nets that need it are routed again.

Run by flow/route_segments.sh under 'openroad -python' when the last router pass left violations.
The router sweeps the whole die on every pass whatever the edit, and on this block a pass over the
routed database holds every wire as a fixed shape in each worker (runs R2, E3 to E5: 30 to 40 minutes
and about 42 GB a pass). This scratch session instead reads the routed layout from its DEF, makes
every other net special, with its wires as special wires that the router keeps as fixed shapes,
destroys the wires of the repaired nets, and routes those alone (global route, then detailed route).
flow/route_splice.py then copies their new wiring, and the cells and nets of the hold repair, into
the routed DEF, which flow/route_repair_save.tcl reads back as a stage database.

The repaired nets are
- every signal net that the last router pass names in a violation (its -output_drc report); the
  supply nets that it names are special nets of the power grid and keep their wiring,
- with REPAIR_HOLD=1, the nets of the hold repair: repair_timing -hold on the parasitics that a
  session of its own extracted from the routed database (flow/extract_route.tcl), to
  REPAIR_HOLD_MARGIN ps, with every existing cell locked in place, so only new cells are placed,
- and every net with an M1 shape over or beside a cell that the hold repair added.

Environment: BUILD_DIR, NUM_THREADS, REPAIR_DEF_IN (the routed DEF), REPAIR_DRC_IN (its router
report), REPAIR_SPEF (its parasitics, for the hold repair), REPAIR_DEF_OUT (the scratch DEF written),
REPAIR_NETS_OUT (the names of the repaired nets, one a line), REPAIR_DRC_OUT (this router's report),
REPAIR_REPORT (counts).
"""

import os
import re
import sys

import odb
from openroad import Design, Tech

env = os.environ
build_dir = env.get("BUILD_DIR", "build/evm_slice")
def_in = env["REPAIR_DEF_IN"]
drc_in = env["REPAIR_DRC_IN"]
def_out = env["REPAIR_DEF_OUT"]
nets_out = env["REPAIR_NETS_OUT"]
drc_out = env["REPAIR_DRC_OUT"]
report_path = env["REPAIR_REPORT"]
hold = env.get("REPAIR_HOLD", "1") == "1"
hold_margin = float(env.get("REPAIR_HOLD_MARGIN", "5"))
dr_end = int(env.get("REPAIR_DR_END", "20"))

tech = Tech()
design = Design(tech)


def tcl(command):
    """Run a Tcl command in this session and stop on its error."""
    result = design.evalTclString(f"if {{[catch {{{command}}} message]}} {{ puts \"ERROR: $message\"; set message __failed__ }} else {{ set message }}")
    if result == "__failed__":
        sys.exit(f"route_repair: Tcl command failed: {command}")
    return result


# The kit's views and the routed layout
tcl("source flow/setup.tcl")
tcl("set_thread_count $num_threads")
tcl("read_lef $tech_lef")
tcl("foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }")
tcl(f"read_def {def_in}")
block = design.getBlock()
db_tech = block.getDb().getTech()


def net_pins(net):
    return sorted(f"{it.getInst().getName()}/{it.getMTerm().getName()}" for it in net.getITerms())


# Signal nets named in the router's violations. The supply nets are special nets, laid by the power
# grid and never routed by the router, so they stay as they are; a violation between one of them and
# a signal net is repaired by routing the signal net again. A violation that names no signal net is
# counted, and remains for the repair's router to report.
targets = set()
supply = set()
supply_only = 0
with open(drc_in) as handle:
    report = handle.read()
violations_in = len(re.findall(r"violation type:", report))
for line in report.splitlines():
    if line.strip().startswith("srcs:"):
        signal_named = False
        for source in line.split()[1:]:
            if not source.startswith("net:"):
                continue
            name = source[4:]
            net = block.findNet(name)
            if net is None:
                sys.exit(f"route_repair: the router's report names net {name}, which the layout does not hold")
            if net.isSpecial():
                supply.add(name)
            else:
                targets.add(name)
                signal_named = True
        if not signal_named:
            supply_only += 1
print(f"route_repair: {violations_in} violations on {len(targets)} signal nets in {drc_in}")
print(f"route_repair: special nets named there, not routed again: {' '.join(sorted(supply)) or 'none'}; "
      f"{supply_only} violations name no signal net")

# Hold repair on the routed parasitics
cells_before = {inst.getName(): (inst.getMaster().getName(), inst.getLocation()) for inst in block.getInsts()}
pins_before = {net.getName(): net_pins(net) for net in block.getNets() if not net.isSpecial()}
cells_added = 0
if hold:
    tcl("source flow/common.tcl")
    tcl("read_timing_views")
    tcl("source $platform_dir/setRC.tcl")
    tcl("set ::clock_tree_built 1")
    tcl("read_constraints")
    tcl("set_dont_use $repair_dont_use")
    spef = env["REPAIR_SPEF"]
    tcl(f"read_spef -corner slow {spef}")
    tcl(f"read_spef -corner fast {spef}")
    print("route_repair: hold before repair, fast corner")
    tcl("report_worst_slack -min -digits 1")
    tcl("report_tns -min -digits 1")
    locked = []
    for inst in block.getInsts():
        if inst.getPlacementStatus() == "PLACED":
            inst.setPlacementStatus("LOCKED")
            locked.append(inst)
    tcl(f"repair_timing -hold -hold_margin {hold_margin}")
    tcl("detailed_placement")
    for inst in locked:
        inst.setPlacementStatus("PLACED")
    tcl("check_placement -verbose")
    cells_added = len(block.getInsts()) - len(cells_before)
    print("route_repair: hold after repair, fast corner, with the old wires' parasitics")
    tcl("report_worst_slack -min -digits 1")

# Nets of the hold repair: new nets, nets whose pins changed, and nets of new, moved or resized cells
changed_cells = set()
for inst in block.getInsts():
    before = cells_before.get(inst.getName())
    if before is None or before[0] != inst.getMaster().getName() or before[1] != inst.getLocation():
        changed_cells.add(inst.getName())
hold_nets = set()
for net in block.getNets():
    if net.isSpecial():
        continue
    name = net.getName()
    if pins_before.get(name) != net_pins(net) or any(it.getInst().getName() in changed_cells for it in net.getITerms()):
        hold_nets.add(name)
targets |= hold_nets
print(f"route_repair: hold repair added {cells_added} cells, changed {len(changed_cells)} cells and {len(hold_nets)} nets")

# Every other net becomes special, its wire rebuilt shape for shape as special wires
D = odb.dbWireDecoder
WOP_RECT = 14


def wire_boxes(net, wire):
    """The wire's shapes: (layer, x1, y1, x2, y2) rectangles and (via, x, y) vias."""
    rect_indices = [i for i in range(wire.length()) if wire.getOpcode(i) & 0x1F == WOP_RECT]
    rects = []
    boxes = []
    vias = []
    dec = D()
    dec.begin(wire)
    layer = None
    width = None
    virtual = False
    prev = None
    prev_ext = None
    while True:
        op = dec.next()
        if op == D.END_DECODE:
            break
        if op in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE):
            layer = dec.getLayer()
            width = layer.getWidth()
            virtual = op == D.VWIRE
            prev = None
        elif op == D.RULE:
            rule = dec.getRule()
            width = rule.getWidth()
        elif op in (D.POINT, D.POINT_EXT):
            if op == D.POINT_EXT:
                values = dec.getPoint_ext()
                point, ext = (values[0], values[1]), values[2]
            else:
                values = dec.getPoint()
                point, ext = (values[0], values[1]), None
            if prev is not None and not virtual and point != prev:
                half = width // 2
                start_ext = half if prev_ext is None else prev_ext
                end_ext = half if ext is None else ext
                (x1, y1), (x2, y2) = prev, point
                if y1 == y2:
                    if x1 > x2:
                        x1, x2, start_ext, end_ext = x2, x1, end_ext, start_ext
                    boxes.append((layer, x1 - start_ext, y1 - half, x2 + end_ext, y1 + width - half))
                elif x1 == x2:
                    if y1 > y2:
                        y1, y2, start_ext, end_ext = y2, y1, end_ext, start_ext
                    boxes.append((layer, x1 - half, y1 - start_ext, x1 + width - half, y2 + end_ext))
                else:
                    sys.exit(f"route_repair: diagonal segment in net {net.getName()}")
            prev, prev_ext = point, ext
        elif op in (D.VIA, D.TECH_VIA):
            via = dec.getTechVia() if op == D.TECH_VIA else dec.getVia()
            if prev is None:
                sys.exit(f"route_repair: via without a point in net {net.getName()}")
            vias.append((via, prev[0], prev[1]))
            layer = dec.getLayer()
            width = layer.getWidth()
            prev_ext = None
        elif op == D.RECT:
            rects.append((layer, prev))
    if len(rects) != len(rect_indices):
        sys.exit(f"route_repair: {len(rects)} patches decoded and {len(rect_indices)} stored in net {net.getName()}")
    for (layer, point), index in zip(rects, rect_indices):
        dx1, dy1, dx2, dy2 = (wire.getData(index + k) for k in range(4))
        boxes.append((layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
    return boxes, vias


decoded = {}
for net in block.getNets():
    if not net.isSpecial() and net.getWire() is not None:
        decoded[net.getName()] = wire_boxes(net, net.getWire())

# Nets with M1 shapes over or beside a new or moved cell are routed again too: held as fixed shapes,
# the router would not check them against the cell's pins.
m1 = db_tech.findLayer("M1")
areas = []
for name in changed_cells:
    box = block.findInst(name).getBBox()
    areas.append((box.xMin() - 100, box.yMin() - 50, box.xMax() + 100, box.yMax() + 50))


def near_cells(x1, y1, x2, y2):
    return any(not (x2 < a1 or x1 > a2 or y2 < b1 or y1 > b2) for a1, b1, a2, b2 in areas)


neighbours = set()
for name, (boxes, vias) in decoded.items():
    if name in targets:
        continue
    hit = any(layer == m1 and near_cells(x1, y1, x2, y2) for layer, x1, y1, x2, y2 in boxes)
    for via, x, y in vias:
        if hit:
            break
        for box in via.getBoxes():
            if box.getTechLayer() == m1 and near_cells(x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()):
                hit = True
                break
    if hit:
        neighbours.add(name)
targets |= neighbours
print(f"route_repair: {len(neighbours)} nets with M1 shapes at the new or moved cells")

held = 0
held_boxes = 0
for net in list(block.getNets()):
    if net.isSpecial() or net.getName() in targets:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    boxes, vias = decoded[net.getName()]
    odb.dbWire.destroy(wire)
    net.setSpecial()
    swire = odb.dbSWire.create(net, "ROUTED")
    for layer, x1, y1, x2, y2 in boxes:
        odb.dbSBox.create(swire, layer, x1, y1, x2, y2, "NONE")
    for via, x, y in vias:
        odb.dbSBox.create(swire, via, x, y, "NONE")
    held += 1
    held_boxes += len(boxes) + len(vias)
print(f"route_repair: {held} nets held as fixed shapes ({held_boxes} shapes)")

routed = 0
for name in sorted(targets):
    net = block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
    routed += 1
with open(nets_out, "w") as handle:
    handle.write("".join(f"{name}\n" for name in sorted(targets)))
print(f"route_repair: {routed} nets to route")

# Routing of the repaired nets alone
tcl("source flow/routing_layers.tcl")
tcl("global_route -verbose")
tcl(f"detailed_route -output_drc {drc_out} -verbose 1 -droute_end_iter {dr_end}")
violations = int(tcl("drt::detailed_route_num_drvs"))
print(f"route_repair: {violations} violations after the repair")
tcl(f"write_def {def_out}")
with open(report_path, "w") as handle:
    handle.write(f"violations_before {violations_in}\n")
    handle.write(f"violations_without_signal_net {supply_only}\n")
    handle.write(f"cells_added {cells_added}\n")
    handle.write(f"cells_changed {len(changed_cells)}\n")
    handle.write(f"nets_beside_new_cells {len(neighbours)}\n")
    handle.write(f"nets_rerouted {routed}\n")
    handle.write(f"nets_held {held}\n")
    handle.write(f"drc_violations {violations}\n")
