#!/usr/bin/env python3
import argparse
import re
import sys


def read_case(path):
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if lines[0] != ["edit", "chain", "position"] or len(lines) != 2 or lines[1][0] not in ("bypass", "swap"):
        sys.exit(f"{path}: a header 'edit chain position' and one line of bypass or swap are expected")
    return lines[1][0], int(lines[1][1]), int(lines[1][2])


def chain_flops(path, chain):
    flops = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            fields = line.split()
            if len(fields) >= 3 and fields[0] == str(chain) and fields[1] != "-":
                flops[int(fields[1])] = fields[2]
    return flops


def instance_span(text, name):
    escaped = "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name
    match = re.search(r"^\s*\w+\s+" + re.escape(escaped) + r"\s*\(", text, re.MULTILINE)
    if not match:
        sys.exit(f"instance {name} not found in the netlist")
    return match.start(), text.index(");", match.end())


def scan_data(text, name):
    start, end = instance_span(text, name)
    found = re.search(r"\.SCD\(([^()]*)\)", text[start:end])
    if not found:
        sys.exit(f"no SCD pin on {name}")
    return start + found.start(1), start + found.end(1), found.group(1)


def edit(args):
    kind, chain, position = read_case(args.case)
    flops = chain_flops(args.chains, chain)
    needed = [position, position + 1] if kind == "bypass" else [position, position + 1, position + 2]
    missing = [index for index in needed if index not in flops]
    if missing:
        sys.exit(f"chain {chain} has no flop at position {missing[0]}")
    with open(args.netlist) as handle:
        text = handle.read()

    # scan data nets are moved between flops, never taken from a Q pin, since
    # placement may have put buffers between a flop and the next one
    if kind == "bypass":
        rewired = {flops[position + 1]: scan_data(text, flops[position])[2]}
    else:
        rewired = {
            flops[position + 1]: scan_data(text, flops[position])[2],
            flops[position]: scan_data(text, flops[position + 2])[2],
            flops[position + 2]: scan_data(text, flops[position + 1])[2],
        }
    for name, net in rewired.items():
        start, end, _ = scan_data(text, name)
        text = text[:start] + net + text[end:]

    with open(args.out, "w") as handle:
        handle.write(text)
    for name, net in rewired.items():
        print(f"{kind} on chain {chain}: {name} takes {net.strip()}")


def expect(args):
    kind, chain, _ = read_case(args.case)
    results = {}
    summary = None
    with open(args.log) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and fields[0].isdigit() and fields[4] in ("pass", "fail"):
                results[int(fields[0])] = fields[1:]
            if "SCAN SHIFT FAIL:" in line or "SCAN SHIFT PASS:" in line:
                summary = line.strip()

    # a bypassed flop shortens the chain, two swapped flops keep its length
    failures = []
    if len(results) != 24:
        failures.append(f"{len(results)} chains reported, 24 expected")
    for number, (expected, seen, misplaced, result) in sorted(results.items()):
        if number != chain:
            if result != "pass":
                failures.append(f"chain {number} should pass, reported {expected} {seen} {misplaced} {result}")
            continue
        wanted_seen = str(int(expected) - 1) if kind == "bypass" else expected
        if result != "fail" or seen != wanted_seen or (kind == "swap" and misplaced != "2"):
            failures.append(f"chain {number} reported {expected} {seen} {misplaced} {result}")
    if summary is None or not summary.endswith(f"SCAN SHIFT FAIL: chain {chain}"):
        failures.append(f"summary line: {summary}")

    for failure in failures:
        print(failure)
    if failures:
        print(f"{args.case}: FAIL, chain {chain} was not reported alone with the {kind}")
        return 1
    print(f"{args.case}: PASS, chain {chain} reported alone with the {kind}")
    return 0


def probes(args):
    lines = ["module scan_shift_flops;", "  task automatic check;"]
    with open(args.chains) as handle:
        next(handle)
        for line in handle:
            fields = line.split()
            if len(fields) < 3 or fields[1] == "-":
                continue
            name = fields[2]
            reference = "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name
            lines.append(f'    scan_shift_tb.flop({fields[0]}, {fields[1]}, scan_shift_tb.dut.{reference}.Q, "{name}");')
    lines += ["  endtask", "endmodule", ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    change = commands.add_parser("edit")
    change.add_argument("--netlist", required=True)
    change.add_argument("--chains", required=True)
    change.add_argument("--case", required=True)
    change.add_argument("--out", required=True)
    check = commands.add_parser("expect")
    check.add_argument("--log", required=True)
    check.add_argument("--case", required=True)
    flops = commands.add_parser("probes")
    flops.add_argument("--chains", required=True)
    flops.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "probes":
        probes(args)
        return 0
    if args.command == "edit":
        edit(args)
        return 0
    return expect(args)


if __name__ == "__main__":
    sys.exit(main())
