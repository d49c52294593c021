"""Scripted wire edits on the routed database, before fill.

Not part of the build or of CI. It is drawn for the routing of release 1.0 (run S11), where it ran
from flow/route_segments.sh between the last router pass and fill; commit 14204ed is the flow that
runs it (flow/route_edit.py there). The present RTL is placed and routed anew, so the flow no longer
calls this script. It is kept as the record of that
edit and as a pattern for a later one.

The router leaves a net's wire alone once its passes end, so a violation that it cannot clear stays.
Each edit below names one net, the route that the router gave it, shape for shape, and the route that
replaces it. An edit applies only where the router's last report names a violation on its net, and
only to that exact route: if the net's wire then differs in any shape, the script stops, since the
edit was drawn for another routing. An edit whose net the report does not name is left out. Each new
wire and via is checked against every other net's wires, the supply straps and the block's
obstructions on the same layer before the database is written.

Environment: ROUTE_IN and ROUTE_OUT (databases), DRC_REPORT (the router's report of its last pass),
REPORT (the edits, and the router's violations that are not on an edited net).
"""

import os
import sys

import odb

# Edits: net, the router's route as (layer, x, y, end or via) paths, and the new route.
# A path is ("M4", x, y, ("to", x2, y2)) for a wire (("to", x2, y2, ext) with an end extension), ("M4", x, y, ("via", "VIA45")) for a via, and
# ("M2", x, y, ("rect", dx1, dy1, dx2, dy2)) for a patch.
#
# tone_data[30], run S11 (03cb76f): the last M5 track west of the notch lies between the supply strap
# at x 222.18 to 222.30 um and the notch's keep-out, which is an obstruction on every layer from
# x 222.48 um. The router took the net down that track (x 222.396 um) from y 135.228 to 145.548 um.
# The M4 landing pads of the VIA45s at both ends reach x 222.419 um, 61 nm from the keep-out's M4
# obstruction, and the router counted two Metal Spacing violations there after each of passes 6 to
# 15. The edit takes the net's pin wire on M6 192 nm further west, over the SRAM u_ce_ram[0] (whose
# obstructions end at M4), and drops it on the M5 track at x 221.868 um, which no other net uses
# between y 134.9 and 148.3 um, straight to the net's own M4 wire at y 135.180 um, 2.7 um below the
# SRAM's bottom edge. Everything east of that track goes: the M4 and M5 jogs, the M2 and M3 detour
# and their vias. A first edit (0ac9a31), with the jog on the M5 track at x 222.012 um, left the
# router's two violations but made three that sign-off's routing check found on run S12: its VIA45
# pads lay 25 nm from the SRAM's M4 obstruction and 48 nm apart, and one met a pad of the net's own
# VIA34 corner to corner. The neighbour check below now counts cell and macro shapes and cut layers.
EDITS = [
    {
        "net": "tone_data[30]",
        "old": [
            ("M6", 222060, 148048, ("to", 222288, 148048, 0)),
            ("M4", 222060, 145548, ("to", 222396, 145548)),
            ("M5", 222060, 145548, ("to", 222060, 148048)),
            ("M4", 219969, 135180, ("to", 221949, 135180)),
            ("M3", 221949, 135180, ("to", 221949, 135189)),
            ("M2", 221949, 135189, ("to", 222273, 135189)),
            ("M3", 222273, 135189, ("to", 222273, 135228)),
            ("M4", 222273, 135228, ("to", 222396, 135228)),
            ("M3", 219969, 134613, ("to", 219969, 135180)),
            ("M5", 222396, 135228, ("to", 222396, 145548)),
            ("M5", 222060, 148048, ("via", "VIA56")),
            ("M1", 219969, 134613, ("via", "VIA12")),
            ("M2", 219969, 134613, ("via", "VIA23")),
            ("M4", 222060, 145548, ("via", "VIA45")),
            ("M4", 222396, 145548, ("via", "VIA45")),
            ("M3", 219969, 135180, ("via", "VIA34")),
            ("M3", 221949, 135180, ("via", "VIA34")),
            ("M2", 221949, 135189, ("via", "VIA23")),
            ("M2", 222273, 135189, ("via", "VIA23")),
            ("M3", 222273, 135228, ("via", "VIA34")),
            ("M4", 222396, 135228, ("via", "VIA45")),
            ("M2", 219969, 134613, ("rect", -23, -9, 0, 9)),
        ],
        "new": [
            ("M6", 221868, 148048, ("to", 222288, 148048, 0)),
            ("M5", 221868, 135180, ("to", 221868, 148048)),
            ("M4", 219969, 135180, ("to", 221868, 135180)),
            ("M3", 219969, 134613, ("to", 219969, 135180)),
            ("M5", 221868, 148048, ("via", "VIA56")),
            ("M1", 219969, 134613, ("via", "VIA12")),
            ("M2", 219969, 134613, ("via", "VIA23")),
            ("M4", 221868, 135180, ("via", "VIA45")),
            ("M3", 219969, 135180, ("via", "VIA34")),
            ("M2", 219969, 134613, ("rect", -23, -9, 0, 9)),
        ],
    },
]


# Clearance of a new shape from a block obstruction or a large cell or macro shape (over 1 um2) on its layer,
# in nm: the router's two violations lay at 61 nm, and S12's at 25 nm
OBSTRUCTION_CLEARANCE = 100
# Edge-to-edge clearance of a new cut from any other cut on its layer, in nm: S12's VIA45 pair stood 30 nm
# apart edge to edge and broke the V4 cut spacing table
CUT_CLEARANCE = 100


def fail(message):
    print(f"route_edit: ERROR: {message}")
    sys.exit(1)


def decode(wire):
    """The wire's paths in the form of EDITS, in the decoder's order. A patch reads as ("rect",):
    the decoder's Python binding does not return its offsets."""
    paths = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    current = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op == odb.dbWireDecoder.PATH:
            current = [decoder.getLayer().getName(), None]
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if op == odb.dbWireDecoder.POINT else decoder.getPoint_ext()
            if current[1] is None:
                if len(point) > 2:
                    fail(f"{wire.getNet().getName()}: a path starts with an extension, which this script does not handle")
                current[1] = (point[0], point[1])
            else:
                paths.append((current[0], current[1][0], current[1][1], ("to",) + tuple(point)))
                current[1] = (point[0], point[1])
        elif op == odb.dbWireDecoder.TECH_VIA:
            paths.append((current[0], current[1][0], current[1][1], ("via", decoder.getTechVia().getName())))
        elif op == odb.dbWireDecoder.RECT:
            paths.append((current[0], current[1][0], current[1][1], ("rect",)))
        else:
            fail(f"{wire.getNet().getName()}: decoder step {op} is not handled by this script")
    return paths


def comparable(paths):
    return sorted((layer, x, y, shape[:1] if shape[0] == "rect" else shape) for layer, x, y, shape in paths)


def shapes(wire, tech):
    """(layer name, xmin, ymin, xmax, ymax) of each wire, via layer and patch of a routed wire, as the
    database draws them."""
    boxes = []
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia()
                if via is None:
                    fail(f"{wire.getNet().getName()}: a via that is not the technology's, which this script does not handle")
                x, y = shape.point.getX(), shape.point.getY()
                for part in via.getBoxes():
                    layer = part.getTechLayer()
                    boxes.append((layer.getName(), x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax()))
            else:
                boxes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def gap(a, b):
    """Edge-to-edge distance of two boxes, 0 where they touch or overlap."""
    dx = max(b[1] - a[3], a[1] - b[3], 0)
    dy = max(b[2] - a[4], a[2] - b[4], 0)
    return max(dx, dy) if min(dx, dy) == 0 else (dx * dx + dy * dy) ** 0.5


def neighbours(block, tech, net, window):
    """Shapes of every other net, the supply straps and the obstructions that reach into the window."""
    found = []
    for other in block.getNets():
        if other.getId() == net.getId():
            continue
        for swire in other.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    continue
                layer = sbox.getTechLayer()
                box = (layer.getName(), sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
                if gap(box, window) == 0:
                    found.append((other.getName(), box))
        wire = other.getWire()
        if wire is None:
            continue
        for box in shapes(wire, tech):
            if gap(box, window) == 0:
                found.append((other.getName(), box))
    for inst in block.getInsts():
        ibox = inst.getBBox()
        if gap(("", ibox.xMin(), ibox.yMin(), ibox.xMax(), ibox.yMax()), window) > 0:
            continue
        transform = inst.getTransform()
        master = inst.getMaster()
        parts = [box for box in master.getObstructions()]
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                parts += [box for box in mpin.getGeometry()]
        for part in parts:
            layer = part.getTechLayer()
            if layer is None:
                continue
            # The binding applies a transform to points only, so the box goes corner by corner
            corners = [odb.Point(part.xMin(), part.yMin()), odb.Point(part.xMax(), part.yMax())]
            for corner in corners:
                transform.apply(corner)
            xs = [corner.getX() for corner in corners]
            ys = [corner.getY() for corner in corners]
            box = (layer.getName(), min(xs), min(ys), max(xs), max(ys))
            if gap(box, window) == 0:
                found.append((f"inst {inst.getName()}", box))
    for obstruction in block.getObstructions():
        sbox = obstruction.getBBox()
        layer = sbox.getTechLayer()
        if layer is None:
            continue
        box = (layer.getName(), sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
        if gap(box, window) == 0:
            found.append(("obstruction", box))
    return found


def encode(wire, paths, tech):
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for layer_name, x, y, shape in paths:
        encoder.newPath(tech.findLayer(layer_name), "ROUTED")
        encoder.addPoint(x, y)
        if shape[0] == "to":
            encoder.addPoint(*shape[1:])
        elif shape[0] == "via":
            encoder.addTechVia(tech.findVia(shape[1]))
        else:
            encoder.addRect(*shape[1:])
    encoder.end()


def router_violations(path):
    """The nets that each violation of the router's report names, one list a violation."""
    violations = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("violation type:"):
                violations.append([])
            elif line.strip().startswith("srcs:"):
                if not violations:
                    fail(f"{path}: sources before the first violation")
                violations[-1] += [word[4:] for word in line.split() if word.startswith("net:")]
    return violations


def main():
    source = os.environ["ROUTE_IN"]
    target = os.environ["ROUTE_OUT"]
    report = os.environ["REPORT"]
    violations = router_violations(os.environ["DRC_REPORT"])
    flagged = {name for names in violations for name in names}
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    tech = db.getTech()
    lines = []
    edited = set()
    for edit in EDITS:
        if edit["net"] not in flagged:
            lines.append(f"left out {edit['net']}: the router's report names no violation on it")
            continue
        net = block.findNet(edit["net"])
        if net is None or net.getWire() is None:
            fail(f"net {edit['net']} has no wire in {source}")
        if comparable(decode(net.getWire())) != comparable(edit["old"]):
            fail(f"{edit['net']}: the routed wire is not the one that the edit was drawn for:\n"
                 f"  routed: {comparable(decode(net.getWire()))}\n  expected: {comparable(edit['old'])}")
        old_boxes = shapes(net.getWire(), tech)
        encode(net.getWire(), edit["new"], tech)
        if comparable(decode(net.getWire())) != comparable(edit["new"]):
            fail(f"{edit['net']}: the encoded wire does not read back as the edit")
        new_boxes = [box for box in shapes(net.getWire(), tech) if box not in old_boxes]
        margin = 500
        window = ("", min(b[1] for b in new_boxes) - margin, min(b[2] for b in new_boxes) - margin,
                  max(b[3] for b in new_boxes) + margin, max(b[4] for b in new_boxes) + margin)
        nearby = neighbours(block, tech, net, window)
        closest = None
        for owner, box in nearby:
            for new in new_boxes:
                if new[0] != box[0]:
                    continue
                distance = gap(new, box)
                layer = tech.findLayer(box[0])
                if owner == "obstruction" or owner.startswith("inst ") and layer.getType() == "ROUTING" and (box[3] - box[1]) * (box[4] - box[2]) > 1e6:
                    clearance = OBSTRUCTION_CLEARANCE
                elif layer.getType() == "CUT":
                    clearance = CUT_CLEARANCE
                else:
                    clearance = layer.getSpacing()
                if distance < clearance:
                    fail(f"{edit['net']}: new {new[0]} shape {new[1:]} lies {distance:.0f} nm from {owner}'s "
                         f"{box[1:]}, under {clearance} nm")
                if closest is None or distance < closest[0]:
                    closest = (distance, new[0], owner)
        lines.append(f"edited {edit['net']}: {len(new_boxes)} new shapes checked against {len(nearby)} shapes of other "
                     f"nets, straps and obstructions within {margin} nm; closest {closest[0]:.0f} nm on {closest[1]} "
                     f"to {closest[2]}")
        edited.add(edit["net"])
    left = [names for names in violations if not edited.intersection(names)]
    lines.append(f"router_violations {len(violations)}")
    lines.append(f"violations_on_edited_nets {len(violations) - len(left)}")
    lines.append(f"violations_left {len(left)}")
    odb.write_db(db, target)
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


main()
