#!/usr/bin/env python3
import argparse
import pathlib
import sys

# share of the clock period that setup slack must keep after each stage
MARGINS = [("place", 0.12), ("cts", 0.08), ("grt", 0.05), ("final", 0.0)]
FIELDS = ("period_ns", "setup_wns_ns", "setup_tns_ns", "hold_wns_ns", "hold_tns_ns")


def read_figures(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2:
            raise ValueError(f"{path}:{number}: cannot parse '{line}'")
        key, value = words
        if key == "stage":
            continue
        if key not in FIELDS:
            raise ValueError(f"{path}:{number}: unknown figure '{key}'")
        figures[key] = float(value)
    missing = [field for field in FIELDS if field not in figures]
    if missing:
        raise ValueError(f"{path}: missing {', '.join(missing)}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, type=pathlib.Path)
    parser.add_argument("--stages", nargs="+", default=[stage for stage, _ in MARGINS])
    parser.add_argument("--require", action="store_true", help="fail when a margin is not met")
    parser.add_argument("--pending", type=pathlib.Path,
                        help="fail when a margin is not met and its stage_margin_STAGE row is not in this file")
    args = parser.parse_args()

    failed = False
    unmet = []
    print(f"{'stage':8} {'period':>8} {'margin':>8} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>9}  result")
    for stage, share in MARGINS:
        if stage not in args.stages:
            continue
        path = args.reports / f"{stage}_slack.txt"
        try:
            figures = read_figures(path)
        except (OSError, ValueError) as error:
            print(f"{stage:8} cannot be read: {error}")
            failed = True
            continue
        margin = share * figures["period_ns"]
        met = figures["setup_wns_ns"] >= margin
        if not met:
            unmet.append(stage)
        print(f"{stage:8} {figures['period_ns']:8.3f} {margin:8.3f} {figures['setup_wns_ns']:10.3f} "
              f"{figures['setup_tns_ns']:10.3f} {figures['hold_wns_ns']:9.3f}  {'met' if met else 'not met'}")
    if failed:
        print("stage margins: FAIL, a stage's slack could not be read")
        return 1
    if unmet and args.require:
        print(f"stage margins: FAIL, not met after {', '.join(unmet)}")
        return 1
    if unmet and args.pending:
        listed = {line.split()[0] for line in args.pending.read_text().splitlines() if line.split()}
        unlisted = [stage for stage in unmet if f"stage_margin_{stage}" not in listed]
        if unlisted:
            print(f"stage margins: FAIL, not met after {', '.join(unlisted)} and not listed in {args.pending}")
            return 1
        print(f"stage margins: not met after {', '.join(unmet)}, listed in {args.pending}")
        return 0
    print("stage margins: " + (f"not met after {', '.join(unmet)}" if unmet else "every margin met"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
