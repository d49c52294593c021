#!/usr/bin/env python3
"""Scan chains traced through a netlist, compared with the stitcher's list, and the shift stimulus."""

import argparse
import json
import re
import sys
from pathlib import Path

CHAINS = 16
CORE_CHAINS = 15
PRBS_PERIOD = 32767
PRBS_SPACING = 2048


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def is_buffer(master):
    return master == "assign" or re.match(r"^(BUF|HB)", master) is not None


def is_inverter(master):
    return re.match(r"^(INV|CKINVDC)", master) is not None


def is_scan_flop(master):
    return master.startswith("SDF")


def is_clock_gate(master):
    return master.startswith("ICG")


# Pin directions of the cell models
def read_directions(paths):
    directions = {}
    for path in paths:
        module = None
        for line in Path(path).read_text().splitlines():
            header = re.match(r"\s*module\s+([\w$]+)\s*\(", line)
            if header:
                module = header.group(1)
                directions[module] = {}
                continue
            port = re.match(r"\s*(input|output|inout)\s+(?:\[[^]]*\]\s*)?([\w$]+)\s*;", line)
            if port and module:
                directions[module][port.group(2)] = port.group(1)
    return directions


class Netlist:
    INSTANCE = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
    PIN = re.compile(r"\.([\w$]+)\s*\(\s*(\\\S+|[^()]*?)\s*\)")
    ASSIGN = re.compile(r"assign\s+(\\\S+|[\w$]+(?:\s*\[\d+\])?)\s*=\s*(\\\S+|[\w$]+(?:\s*\[\d+\])?)$")

    def __init__(self, path, directions):
        text = Path(path).read_text()
        if "endmodule" not in text:
            fail(f"{path} has no endmodule")
        modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
        if len(modules) != 1:
            fail(f"{path} should hold one flat module, but holds {len(modules)}")
        self.name = modules[0]
        self.inputs = set()
        self.outputs = set()
        self.masters = {}
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        unknown = set()
        body = text[text.index("module"):text.rindex("endmodule")]
        statements = body.split(";")
        for number, statement in enumerate(statements[1:]):
            statement = " ".join(statement.split())
            if not statement or statement.startswith("wire ") or statement.startswith("endmodule"):
                continue
            keyword = statement.split(" ", 1)[0]
            if keyword in ("input", "output", "inout"):
                self._port(statement)
            elif keyword == "assign":
                match = self.ASSIGN.match(statement)
                if not match:
                    fail(f"cannot read '{statement[:80]}' in {path}")
                self._connect(f"assign{number}", "assign", {"A": plain(match.group(2)), "Y": plain(match.group(1))},
                              {"A": "input", "Y": "output"})
            else:
                match = self.INSTANCE.match(statement)
                if not match:
                    fail(f"cannot read '{statement[:80]}' in {path}")
                master, instance, connections = match.groups()
                if master not in directions:
                    unknown.add(master)
                    continue
                pins = {}
                for pin, net in self.PIN.findall(connections):
                    net = net.strip()
                    if net and not net.startswith("{") and "'" not in net:
                        pins[pin] = plain(net)
                self._connect(plain(instance), master, pins, directions[master])
        if unknown:
            fail(f"no cell model for {', '.join(sorted(unknown))}")

    def _port(self, statement):
        match = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)$", statement)
        if not match:
            fail(f"cannot read port declaration '{statement}'")
        direction, high, low, name = match.groups()
        if high is None:
            bits = [name]
        else:
            step = 1 if int(high) >= int(low) else -1
            bits = [f"{name}[{index}]" for index in range(int(low), int(high) + step, step)]
        for bit in bits:
            (self.inputs if direction == "input" else self.outputs).add(bit)

    def _connect(self, instance, master, pins, directions):
        self.masters[instance] = master
        self.pins[instance] = pins
        for pin, net in pins.items():
            if directions.get(pin) == "output":
                if net in self.drivers:
                    fail(f"net {net} has two drivers, {self.drivers[net][0]} and {instance}")
                self.drivers[net] = (instance, pin)
            else:
                self.loads.setdefault(net, []).append((instance, pin))

    def scan_flops(self):
        return [instance for instance, master in self.masters.items() if is_scan_flop(master)]

    # Scan inputs and scan_out ports that a net reaches through buffers and inverters
    def reached(self, net, inverted):
        found = []
        stack = [(net, inverted)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out[") and net in self.outputs:
                found.append(("port", net, inverted))
            for instance, pin in self.loads.get(net, []):
                master = self.masters[instance]
                output = self.pins[instance].get("Y")
                if pin == "A" and output and (is_buffer(master) or is_inverter(master)):
                    stack.append((output, inverted ^ is_inverter(master)))
                elif pin == "SI" and is_scan_flop(master):
                    found.append(("flop", instance, inverted))
        return found

    # Port behind a net through buffers and inverters, and for clocks through clock gates
    def source(self, net, through_gates):
        seen = set()
        inverted = False
        while net not in self.inputs:
            if net in seen:
                return None, f"a loop at {net}"
            seen.add(net)
            if net not in self.drivers:
                return None, f"undriven net {net}"
            instance, _ = self.drivers[net]
            master = self.masters[instance]
            if is_buffer(master) or is_inverter(master):
                net = self.pins[instance].get("A", "")
                inverted ^= is_inverter(master)
            elif through_gates and is_clock_gate(master):
                net = self.pins[instance].get("CLK", "")
            else:
                return None, f"{master} {instance}"
        if inverted:
            return None, f"inverted {net}"
        return net, ""


def trace(netlist, chain):
    result = {"chain": chain, "members": [], "inverted_after": [], "faults": [], "clock": None}
    scan_in = f"scan_in[{chain}]"
    scan_out = f"scan_out[{chain}]"
    if scan_in not in netlist.inputs or scan_out not in netlist.outputs:
        result["faults"].append(f"no port {scan_in} or {scan_out}")
        return result
    net = scan_in
    inverted = False
    visited = set()
    clocks = {}
    while True:
        found = netlist.reached(net, inverted)
        count = len(result["members"])
        if not found:
            result["faults"].append(f"breaks after {count} flops: {net} reaches no scan input and no scan_out")
            break
        if len(found) > 1:
            names = ", ".join(name for _, name, _ in found[:4])
            result["faults"].append(f"forks after {count} flops: {net} reaches {names}")
            break
        kind, name, inverted = found[0]
        if kind == "port":
            if name != scan_out:
                result["faults"].append(f"ends on {name} after {count} flops")
            break
        if name in visited:
            result["faults"].append(f"loops back to {name} after {count} flops")
            break
        visited.add(name)
        pins = netlist.pins[name]
        clock, where = netlist.source(pins.get("CLK", ""), True)
        clock = clock or f"({where})"
        clocks[clock] = clocks.get(clock, 0) + 1
        enable, where = netlist.source(pins.get("SE", ""), False)
        if enable != "scan_en":
            result["faults"].append(f"{name} takes SE from {enable or where}, not scan_en")
        output = "QN" if "QN" in pins else "Q" if "Q" in pins else None
        result["members"].append(name)
        if output is None:
            result["faults"].append(f"{name} drives nothing from its output")
            break
        net = pins[output]
        inverted ^= output == "QN"
        result["inverted_after"].append(inverted)
    result["inverted"] = inverted
    result["length"] = len(result["members"])
    if clocks:
        result["clock"] = max(clocks, key=clocks.get)
        if len(clocks) > 1:
            result["faults"].append(f"mixes clocks: {clocks}")
    return result


def read_chain_file(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain" and len(words) == 7:
            current = {"clock": words[2], "scan_in": words[3], "scan_out": words[4], "length": int(words[5]),
                       "parity": words[6], "members": [], "inverted_after": []}
            chains[int(words[1])] = current
        elif len(words) == 3 and current is not None and words[0].isdigit() and words[1] in ("0", "1"):
            if int(words[0]) != len(current["members"]) + 1:
                fail(f"{path} line {number}: position {words[0]} out of order")
            current["members"].append(words[2])
            current["inverted_after"].append(words[1] == "1")
        else:
            fail(f"{path} line {number}: cannot read '{line.strip()[:80]}'")
    for chain, entry in chains.items():
        if entry["length"] != len(entry["members"]):
            fail(f"{path}: chain {chain} says {entry['length']} flops but lists {len(entry['members'])}")
        if entry["parity"] not in ("odd", "even"):
            fail(f"{path}: chain {chain} has parity '{entry['parity']}'")
    return chains


def compare(traced, listed):
    faults = []
    chain = traced["chain"]
    wanted_clock = "clk" if chain < CORE_CHAINS else "apb_clk"
    if traced["clock"] != wanted_clock:
        faults.append(f"runs on {traced['clock']}, not {wanted_clock}")
    if listed is None:
        return faults + ["missing from the chain file"]
    if (listed["scan_in"], listed["scan_out"]) != (f"scan_in[{chain}]", f"scan_out[{chain}]"):
        faults.append(f"chain file gives ports {listed['scan_in']} and {listed['scan_out']}")
    if listed["clock"] != traced["clock"]:
        faults.append(f"chain file gives clock {listed['clock']}, netlist {traced['clock']}")
    if listed["length"] != traced["length"]:
        faults.append(f"chain file gives {listed['length']} flops, netlist {traced['length']}")
    if (listed["parity"] == "odd") != traced["inverted"]:
        faults.append(f"chain file gives parity {listed['parity']}, netlist "
                      f"{'inverts' if traced['inverted'] else 'does not invert'}")
    for position, (mine, theirs) in enumerate(zip(traced["members"], listed["members"]), 1):
        if mine != theirs:
            faults.append(f"position {position} is {mine} in the netlist, {theirs} in the chain file")
            break
    for position, (mine, theirs) in enumerate(zip(traced["inverted_after"], listed["inverted_after"]), 1):
        if mine != theirs:
            faults.append(f"inversion after position {position} differs from the chain file")
            break
    return faults


def prbs15(length, offset):
    state = 1
    bits = []
    for index in range(offset + length):
        feedback = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | feedback) & 0x7FFF
        if index >= offset:
            bits.append(feedback)
    return bits


def write_stimulus(path, columns):
    cycles = len(columns[0])
    with open(path, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(columns[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")
    return cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    for path in [args.netlist, args.chains] + args.models:
        if not Path(path).is_file():
            fail(f"missing {path}")

    netlist = Netlist(args.netlist, read_directions(args.models))
    listed = read_chain_file(args.chains)
    extra = sorted(set(listed) - set(range(CHAINS)))
    traced = []
    owner = {}
    for chain in range(CHAINS):
        result = trace(netlist, chain)
        result["faults"] += compare(result, listed.get(chain))
        for name in result["members"]:
            if name in owner:
                result["faults"].append(f"shares {name} with chain {owner[name]}")
            owner.setdefault(name, chain)
        if chain in listed:
            result["file_length"] = listed[chain]["length"]
            result["file_inverted"] = listed[chain]["parity"] == "odd"
        traced.append(result)

    flops = netlist.scan_flops()
    unchained = [name for name in flops if name not in owner]
    plain_flops = [name for name, master in netlist.masters.items()
                   if re.match(r"^(DFF|DHL|DLL)", master)]

    # Stimulus: zeros and ones as long as the longest chain, then a PRBS-15 stream per chain
    longest = max([result["length"] for result in traced] + [entry["length"] for entry in listed.values()])
    block = longest + 16
    random_cycles = 2 * longest + 16
    if random_cycles > PRBS_PERIOD:
        fail(f"chains of {longest} flops are too long for the PRBS-15 stream")
    columns = []
    for chain in range(CHAINS):
        columns.append([0] * block + [1] * block + prbs15(random_cycles, chain * PRBS_SPACING))
    work = Path(args.work)
    two_state = write_stimulus(work / "stimulus_two_state.mem", columns)
    four_state = write_stimulus(work / "stimulus_four_state.mem", [column[:2 * block] for column in columns])

    summary = {
        "netlist": args.netlist,
        "chain_file": args.chains,
        "scan_flops": len(flops),
        "unchained_flops": unchained[:20],
        "unchained_count": len(unchained),
        "plain_flops": plain_flops[:20],
        "extra_chains": extra,
        "block": block,
        "runs": {"two_state": two_state, "four_state": four_state},
        "chains": [{key: result.get(key) for key in
                    ("chain", "clock", "length", "inverted", "file_length", "file_inverted", "faults")}
                   for result in traced],
    }
    (work / "chains.json").write_text(json.dumps(summary, indent=1) + "\n")
    faults = sum(len(result["faults"]) for result in traced)
    print(f"trace: {len(flops)} scan flops, {sum(r['length'] for r in traced)} on 16 chains, "
          f"{len(unchained)} on none, {faults} chain faults; stimulus {two_state} and {four_state} cycles")


if __name__ == "__main__":
    main()
