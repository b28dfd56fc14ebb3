#!/usr/bin/env python3
"""Join the final timing of the two corners (flow/final_timing.tcl) into the
flow's final figures: reports/final_endpoints.tsv (setup slack at the slow
corner and hold slack at the fast one, per endpoint) and
reports/final_slack.txt (worst and total negative slack, for the stage margin
check). Exit 1 on a missing, empty or unreadable input."""
import argparse
import pathlib
import re
import sys

CORNERS = (("slow", "setup_slow_ns"), ("fast", "hold_fast_ns"))


class InputError(Exception):
    pass


def read_corner(path, column):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None
    if not lines:
        raise InputError(f"{path}: empty")
    header = lines[0].split("\t")
    match = re.fullmatch(r"period_ns=([0-9.]+)", header[-1]) if len(header) == 3 else None
    if header[:2] != ["endpoint", column] or not match:
        raise InputError(f"{path}:1: header is not endpoint, {column}, period_ns=")
    slacks = {}
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        try:
            name, value = words
            slack = float(value)
        except ValueError:
            raise InputError(f"{path}:{number}: cannot parse '{line}'") from None
        slacks[name] = min(slack, slacks.get(name, slack))
    if not slacks:
        raise InputError(f"{path}: no endpoint")
    return float(match.group(1)), slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, type=pathlib.Path)
    args = parser.parse_args()
    try:
        periods = set()
        tables = {}
        for corner, column in CORNERS:
            period, tables[column] = read_corner(args.reports / f"final_{corner}.tsv", column)
            periods.add(period)
        if len(periods) != 1:
            raise InputError(f"the corners give different periods: {sorted(periods)}")
    except InputError as error:
        print(f"final timing: {error}")
        return 1
    period = periods.pop()
    setup, hold = tables["setup_slow_ns"], tables["hold_fast_ns"]
    with open(args.reports / "final_endpoints.tsv", "w") as handle:
        handle.write(f"endpoint\tsetup_slow_ns\thold_fast_ns\tperiod_ns={period}\n")
        for name in sorted(set(setup) | set(hold)):
            values = [f"{table[name]:.4f}" if name in table else "-" for table in (setup, hold)]
            handle.write("\t".join([name] + values) + "\n")
    figures = {
        "period_ns": period,
        "setup_wns_ns": min(setup.values()),
        "setup_tns_ns": sum(min(value, 0.0) for value in setup.values()),
        "hold_wns_ns": min(hold.values()),
        "hold_tns_ns": sum(min(value, 0.0) for value in hold.values()),
    }
    with open(args.reports / "final_slack.txt", "w") as handle:
        handle.write("stage final\n")
        for key, value in figures.items():
            handle.write(f"{key} {value:.3f}\n" if key != "period_ns" else f"{key} {value}\n")
    print(f"final timing: {len(setup)} setup endpoints at the slow corner, worst {figures['setup_wns_ns']:+.3f} ns;"
          f" {len(hold)} hold endpoints at the fast corner, worst {figures['hold_wns_ns']:+.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
