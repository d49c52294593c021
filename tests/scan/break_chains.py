#!/usr/bin/env python3
"""Copy of a netlist with two scan faults, for the demonstration that the shift check fails."""

import argparse
import re
import sys
from pathlib import Path


def members(chain_file, chain):
    names = []
    current = None
    for line in Path(chain_file).read_text().splitlines():
        words = line.split()
        if words[:1] == ["chain"]:
            current = int(words[1])
        elif current == chain and len(words) == 3:
            names.append(words[2])
    return names


# Statement of one instance, found by its name, plain or escaped
def locate(text, name):
    match = re.search(r"\s(?:\\" + re.escape(name) + r"|" + re.escape(name) + r")\s*\(.*?\);", text, re.S)
    if not match:
        sys.exit(f"no instance {name} in the netlist")
    return match


SCAN_INPUT = re.compile(r"\.SI\((\\\S+\s|[^()]*)\)")


def scan_input(text, name):
    return SCAN_INPUT.search(locate(text, name).group(0)).group(1)


def set_scan_input(text, name, net):
    match = locate(text, name)
    statement = SCAN_INPUT.sub(lambda _: f".SI({net})", match.group(0), count=1)
    return text[:match.start()] + statement + text[match.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = Path(args.netlist).read_text()

    # Chain 3: flops 100 and 700 swap their scan inputs, which cuts 600 flops out into a ring
    chain_three = members(args.chains, 3)
    first, second = chain_three[99], chain_three[699]
    first_net = scan_input(text, first)
    second_net = scan_input(text, second)
    text = set_scan_input(text, first, second_net)
    text = set_scan_input(text, second, first_net)

    # Chain 9: flop 500 loses its scan input
    cut = members(args.chains, 9)[499]
    text = set_scan_input(text, cut, "")

    Path(args.out).write_text(text)
    print(f"chain 3: {first} and {second} swap scan inputs; chain 9: {cut} has none")


if __name__ == "__main__":
    main()
