#!/usr/bin/env python3
"""Verdict of the shift simulation, one line per chain."""

import argparse
import json
import sys
from pathlib import Path

CHAINS = 16


def read_stimulus(path, cycles):
    lines = Path(path).read_text().split()
    if len(lines) != cycles or any(len(line) != CHAINS or set(line) - set("01") for line in lines):
        raise ValueError(f"{path} is not {cycles} lines of {CHAINS} bits")
    return ["".join(line[CHAINS - 1 - chain] for line in lines) for chain in range(CHAINS)]


def read_dump(path, cycles):
    if not Path(path).is_file():
        raise ValueError(f"missing {path}")
    lines = Path(path).read_text().split()
    if not lines or lines[-1] != "end":
        raise ValueError(f"{path} stops before the end of the run")
    lines = lines[:-1]
    if len(lines) != cycles or any(len(line) != CHAINS or set(line) - set("01xzXZ") for line in lines):
        raise ValueError(f"{path} is not {cycles} lines of {CHAINS} values")
    return ["".join(line[CHAINS - 1 - chain] for line in lines).lower() for chain in range(CHAINS)]


def flip(bits):
    return bits.translate(str.maketrans("01", "10"))


# Delay and inversion at which the output repeats the input with no miss, searched up to the block length
def observed(stream_in, stream_out, limit):
    for lag in range(1, limit + 1):
        tail = stream_out[lag:]
        head = stream_in[:len(stream_in) - lag]
        if tail == head:
            return lag, False
        if tail == flip(head):
            return lag, True
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--run", nargs=3, action="append", metavar=("NAME", "KIND", "DUMP"), required=True)
    args = parser.parse_args()
    work = Path(args.work)
    summary = json.loads((work / "chains.json").read_text())
    problems = []

    streams = {}
    for kind, cycles in summary["runs"].items():
        try:
            streams[kind] = read_stimulus(work / f"stimulus_{kind}.mem", cycles)
        except ValueError as error:
            problems.append(str(error))
    runs = []
    for name, kind, dump in args.run:
        try:
            runs.append((name, kind, read_dump(dump, summary["runs"][kind])))
        except (ValueError, KeyError) as error:
            problems.append(f"run {name}: {error}")

    block = summary["block"]
    failed = []
    for entry in summary["chains"]:
        chain = entry["chain"]
        faults = list(entry["faults"])
        length = entry["length"] if entry["length"] else entry.get("file_length")
        inverted = entry["inverted"] if entry["length"] else entry.get("file_inverted")
        mismatches = 0
        unknown = 0
        seen = set()
        for name, kind, outputs in runs:
            if kind not in streams:
                continue
            stream_in = streams[kind][chain]
            stream_out = outputs[chain]
            if length is not None:
                expected = stream_in[:len(stream_in) - length]
                if inverted:
                    expected = flip(expected)
                loaded = stream_out[length:]
                mismatches += sum(1 for got, want in zip(loaded, expected) if got in "01" and got != want)
                unknown += sum(1 for got in loaded if got not in "01")
            lag, flipped = observed(stream_in, stream_out, block)
            seen.add("none" if lag is None else str(lag))
            if lag is not None and flipped != bool(inverted):
                faults.append(f"run {name}: scan_out[{chain}] is {'' if flipped else 'not '}inverted")
            if lag is None:
                faults.append(f"run {name}: scan_out[{chain}] repeats scan_in[{chain}] at no delay up to {block}")
        if length is None:
            faults.append("no expected length")
        if mismatches:
            faults.append(f"{mismatches} outputs differ from the input {length} cycles earlier")
        if unknown:
            faults.append(f"{unknown} unknown outputs after the chain is loaded")
        simulated = seen.pop() if len(seen) == 1 else "/".join(sorted(seen)) or "none"
        verdict = "FAIL" if faults or not runs else "PASS"
        if verdict == "FAIL":
            failed.append(chain)
        file_length = entry.get("file_length")
        print(f"chain {chain:2d}  {str(entry['clock']):7s}  netlist {entry['length']:5d}  "
              f"file {file_length if file_length is not None else '-':>5}  simulated {simulated:>5}  "
              f"inverted {'yes' if inverted else 'no ':3s}  mismatches {mismatches}  unknown {unknown}  {verdict}")
        for fault in faults:
            print(f"    {fault}")

    if summary["unchained_count"]:
        problems.append(f"{summary['unchained_count']} scan flops lie on no chain, such as "
                        f"{', '.join(summary['unchained_flops'][:3])}")
    if summary["plain_flops"]:
        problems.append(f"flops without scan, such as {', '.join(summary['plain_flops'][:3])}")
    if summary["extra_chains"]:
        problems.append(f"the chain file lists chains {summary['extra_chains']} that do not exist")
    for problem in problems:
        print(f"    {problem}")

    run_names = ", ".join(name for name, _, _ in runs)
    if failed or problems:
        reasons = []
        if failed:
            reasons.append(f"chains {', '.join(str(chain) for chain in failed)}")
        reasons += problems[:1]
        print(f"SCAN SHIFT FAIL: {'; '.join(reasons)} (runs: {run_names})")
        sys.exit(1)
    print(f"SCAN SHIFT PASS: {CHAINS} chains, {summary['scan_flops']} scan flops, runs: {run_names}")


if __name__ == "__main__":
    main()
