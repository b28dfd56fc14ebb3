#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

SETUP_CORNER = "ss_100C_1v60"
HOLD_CORNER = "ff_n40C_1v95"
WORST_LIMIT_NS = 0.03
ENDPOINT_SHARE = 0.01
ENDPOINTS = 1000

FLOW_HEADER = ["endpoint", "setup_slow_ns", "hold_fast_ns"]
CLASSES = ("output port", "input port", "register", "RAM pin", "clock-gate")

# RAM wrappers name their macro u_macro, and the clock gates take their enable on GATE
RAM_PIN = re.compile(r"(^|\.)u_macro/")
GATE_PIN = re.compile(r"/GATE$")


class InputError(Exception):
    pass


def read_lines(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None
    if not text.strip():
        raise InputError(f"{path}: empty")
    return text.splitlines()


def slack_value(word, where):
    if word == "-":
        return None
    try:
        return float(word)
    except ValueError:
        raise InputError(f"{where}: cannot parse slack '{word}'") from None


def read_flow(path):
    lines = read_lines(path)
    header = lines[0].split("\t")
    if header[:3] != FLOW_HEADER or len(header) > 4:
        raise InputError(f"{path}:1: header is not {' '.join(FLOW_HEADER)}")
    period = None
    if len(header) == 4:
        match = re.fullmatch(r"period_ns=([0-9.]+)", header[3])
        if not match:
            raise InputError(f"{path}:1: cannot parse '{header[3]}'")
        period = float(match.group(1))
    endpoints = {}
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        where = f"{path}:{number}"
        if len(words) != 3 or not words[0]:
            raise InputError(f"{where}: cannot parse '{line}'")
        if words[0] in endpoints:
            raise InputError(f"{where}: {words[0]} listed twice")
        endpoints[words[0]] = (slack_value(words[1], where), slack_value(words[2], where))
    if not endpoints:
        raise InputError(f"{path}: no endpoints")
    return endpoints, period


# slack rows of one side, the worst per endpoint: side, check, port flag, slack, endpoint, startpoint
def read_signoff(path, side):
    lines = read_lines(path)
    if lines[-1] != "end":
        raise InputError(f"{path}: no end line, the file is cut short")
    endpoints = {}
    for number, line in enumerate(lines, 1):
        if not line.startswith("slack\t"):
            continue
        words = line.split("\t")
        where = f"{path}:{number}"
        if len(words) != 7 or words[1] not in ("max", "min") or words[3] not in ("0", "1"):
            raise InputError(f"{where}: cannot parse '{line}'")
        if words[1] != side:
            continue
        slack = slack_value(words[4], where)
        if slack is None:
            raise InputError(f"{where}: cannot parse '{line}'")
        name = words[5]
        if name not in endpoints or slack < endpoints[name]["slack"]:
            endpoints[name] = {"slack": slack, "check": words[2], "port": words[3] == "1", "start": words[6]}
    if not endpoints:
        raise InputError(f"{path}: no {side} slack rows")
    return endpoints


def endpoint_class(name, row):
    if row["port"] or "/" not in name:
        return "output port"
    if RAM_PIN.search(name):
        return "RAM pin"
    if GATE_PIN.search(name):
        return "clock-gate"
    if "/" not in row["start"]:
        return "input port"
    return "register"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", type=pathlib.Path, default=pathlib.Path("build/zomba_srf/reports/final_endpoints.tsv"))
    parser.add_argument("--signoff", type=pathlib.Path, default=pathlib.Path("build/signoff/zomba_srf/timing/func"),
                        help="sign-off's timing folder of one mode, with a folder for each corner")
    parser.add_argument("--period", type=float, help="clock period in ns, where the flow file does not give it")
    parser.add_argument("--endpoints", type=int, default=ENDPOINTS, help="worst setup endpoints compared one by one")
    args = parser.parse_args()

    try:
        flow, period = read_flow(args.flow)
        setup = read_signoff(args.signoff / SETUP_CORNER / "sta.tsv", "max")
        hold = read_signoff(args.signoff / HOLD_CORNER / "sta.tsv", "min")
        period = args.period or period
        if not period:
            raise InputError(f"{args.flow}: no period, and none given")
        if len(setup) < args.endpoints:
            raise InputError(f"sign-off has {len(setup)} setup endpoints, fewer than {args.endpoints}")
        worst = sorted(setup, key=lambda name: (setup[name]["slack"], name))[:args.endpoints]
        absent = [name for name in worst if name not in flow or flow[name][0] is None]
        if absent:
            raise InputError(f"{len(absent)} of the {len(worst)} worst endpoints have no setup slack in {args.flow}, "
                             f"first {absent[0]}")
        flow_setup = [values[0] for values in flow.values() if values[0] is not None]
        flow_hold = [values[1] for values in flow.values() if values[1] is not None]
        if not flow_setup or not flow_hold:
            raise InputError(f"{args.flow}: no setup or no hold slack")
    except InputError as error:
        print(f"sign-off agreement: FAIL, cannot compare: {error}")
        return 2

    failures = []
    print(f"flow {args.flow}, sign-off {args.signoff}")
    print(f"{'':22} {'flow':>9} {'sign-off':>9} {'difference':>10}  limit")
    for label, flow_worst, signoff_worst in (
            (f"worst setup, {SETUP_CORNER[:2]}", min(flow_setup), min(row["slack"] for row in setup.values())),
            (f"worst hold, {HOLD_CORNER[:2]}", min(flow_hold), min(row["slack"] for row in hold.values()))):
        difference = flow_worst - signoff_worst
        within = abs(difference) <= WORST_LIMIT_NS
        print(f"{label:22} {flow_worst:+9.4f} {signoff_worst:+9.4f} {difference:+10.4f}  "
              f"{WORST_LIMIT_NS:.3f} {'within' if within else 'MISSED'}")
        if not within:
            failures.append(f"{label} differs by {difference:+.4f} ns")

    limit = ENDPOINT_SHARE * period
    misses = []
    largest = (0.0, worst[0])
    for name in worst:
        difference = flow[name][0] - setup[name]["slack"]
        if abs(difference) > abs(largest[0]):
            largest = (difference, name)
        if abs(difference) > limit:
            misses.append((endpoint_class(name, setup[name]), name, difference))
    within = len(worst) - len(misses)
    print(f"{len(worst)} worst setup endpoints by sign-off slack ({setup[worst[-1]]['slack']:+.4f} ns and below): "
          f"{within} within {limit:.4f} ns ({100 * ENDPOINT_SHARE:g}% of {period:g} ns), "
          f"largest difference {largest[0]:+.4f} ns at {largest[1]}")
    if misses:
        failures.append(f"{len(misses)} of the {len(worst)} worst endpoints beyond {limit:.4f} ns")
        print("misses by class: " + ", ".join(
            f"{label} {sum(1 for miss in misses if miss[0] == label)}" for label in CLASSES))
        print(f"  {'class':12} {'flow':>9} {'sign-off':>9} {'difference':>10}  endpoint")
        for label, name, difference in sorted(misses, key=lambda miss: (CLASSES.index(miss[0]), miss[2], miss[1])):
            print(f"  {label:12} {flow[name][0]:+9.4f} {setup[name]['slack']:+9.4f} {difference:+10.4f}  {name}")

    if failures:
        print(f"sign-off agreement: FAIL, {'; '.join(failures)}")
        return 1
    print("sign-off agreement: worst slacks and every one of the worst endpoints within their limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
