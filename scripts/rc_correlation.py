#!/usr/bin/env python3
import argparse
import pathlib
import sys

LAYERS = ("met1", "met2", "met3", "met4")
RATIO_RANGE = (0.9, 1.1)
SLACK_SHARE = 0.03
ENDPOINTS = 1000

# a layer figure fitted over fewer nets than this is not judged, and fails
MIN_NETS = 10

# each result passes a miss only under its own key in the pending list
LAYER_KEY = "rc_correlation_layers"
ENDPOINT_KEY = "rc_correlation"

TEXT_KEYS = ("database", "rules", "estimate")
NUMBER_KEYS = ("nets_left_out_shorted", "via_r_ratio", "clock_arrival_estimated_ns", "clock_arrival_extracted_ns",
               "period_ns", "limit_ns", "endpoints", "worst_extracted_slack_ns", "largest_difference_ns",
               "mean_difference_ns", "within_limit")
REQUIRED_KEYS = ("period_ns", "endpoints", "largest_difference_ns", "within_limit")
LAYER_HEADER = "layer nets table_r_ohm_um extracted_r_ohm_um r_ratio table_c_ff_um extracted_c_ff_um c_ratio"


def read_report(path):
    layers = {}
    details = {}
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        where = f"{path}:{number}"
        if not words:
            continue
        try:
            if line.strip() == LAYER_HEADER:
                continue
            if words[0] in LAYERS:
                if len(words) != 8:
                    raise ValueError
                if words[1] == "0":
                    layers[words[0]] = {"nets": 0}
                    continue
                values = [float(word) for word in words[2:]]
                layers[words[0]] = dict(zip(("table_r", "extracted_r", "r_ratio", "table_c", "extracted_c",
                                             "c_ratio"), values), nets=int(words[1]))
            elif words[0] in ("intercept", "net_median") and len(words) == 4 and words[1] in LAYERS:
                details.setdefault(words[1], {})[words[0]] = (float(words[2]), float(words[3]))
            elif words[0] in TEXT_KEYS and len(words) == 2:
                figures[words[0]] = words[1]
            elif words[0] in NUMBER_KEYS and len(words) == 2:
                figures[words[0]] = float(words[1])
            else:
                raise ValueError
        except ValueError:
            raise ValueError(f"{where}: cannot parse '{line}'") from None
    missing = [layer for layer in LAYERS if layer not in layers]
    missing += [key for key in REQUIRED_KEYS if key not in figures]
    if missing:
        raise ValueError(f"{path}: missing {', '.join(missing)}")
    return layers, details, figures


def read_listed(path):
    return {line.split()[0] for line in path.read_text().splitlines() if line.split()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", type=pathlib.Path, default=pathlib.Path("build/zomba_srf/reports/rc_correlation.txt"))
    parser.add_argument("--pending", type=pathlib.Path, help="list of open items whose misses pass")
    args = parser.parse_args()

    try:
        layers, details, figures = read_report(args.report)
    except (OSError, ValueError) as error:
        print(f"rc correlation: FAIL, the report cannot be read: {error}")
        return 2
    try:
        listed = read_listed(args.pending) if args.pending else set()
    except OSError as error:
        print(f"rc correlation: FAIL, the pending list cannot be read: {error}")
        return 2

    # a result too small to judge is a check that cannot run, and no listing passes it
    missed = []
    unjudged = []

    def judge(key, problems, cannot_judge, detail):
        if cannot_judge:
            print(f"FAIL {key}: cannot judge, {'; '.join(cannot_judge + problems)}")
            unjudged.append(key)
        elif problems:
            print(f"FAIL {key}: {'; '.join(problems)}")
            missed.append(key)
            if key in listed:
                print(f"LISTED {key}: stands in {args.pending}")
        else:
            print(f"PASS {key}: {detail}")

    low, high = RATIO_RANGE
    print(f"{args.report}: {figures.get('database', 'database not named')}, "
          f"estimate from {figures.get('estimate', 'an unnamed source')}")
    print(f"{'layer':6} {'nets':>5} {'R table':>8} {'R ext':>8} {'ratio':>6} {'C table':>8} {'C ext':>8} {'ratio':>6}"
          f"  {'net median R, C':>16}  result")
    layer_problems = []
    layer_unjudged = []
    for layer in LAYERS:
        figure = layers[layer]
        if figure["nets"] < MIN_NETS:
            print(f"{layer:6} {figure['nets']:5d}  too few nets to judge")
            layer_unjudged.append(f"{layer} has {figure['nets']} nets")
            continue
        median = details.get(layer, {}).get("net_median")
        median_text = f"{median[0]:.3f}, {median[1]:.3f}" if median else "-"
        # judged on the figures themselves, so a stale ratio column cannot pass
        figure["r_ratio"] = figure["extracted_r"] / figure["table_r"]
        figure["c_ratio"] = figure["extracted_c"] / figure["table_c"]
        bad = [name for name in ("r_ratio", "c_ratio") if not low <= figure[name] <= high]
        print(f"{layer:6} {figure['nets']:5d} {figure['table_r']:8.4f} {figure['extracted_r']:8.4f} "
              f"{figure['r_ratio']:6.3f} {figure['table_c']:8.4f} {figure['extracted_c']:8.4f} {figure['c_ratio']:6.3f}"
              f"  {median_text:>16}  {'outside ' + ' and '.join(name[0].upper() for name in bad) if bad else 'within'}")
        layer_problems += [f"{layer} {name[0].upper()} ratio {figure[name]:.3f}" for name in bad]
    judge(LAYER_KEY, layer_problems, layer_unjudged, f"R and C of every layer within {low} to {high} of the table")
    if "via_r_ratio" in figures:
        print(f"via resistance, extracted to table: {figures['via_r_ratio']:.3f} (not judged)")
    if "clock_arrival_estimated_ns" in figures and "clock_arrival_extracted_ns" in figures:
        print(f"median clock arrival: estimated {figures['clock_arrival_estimated_ns']:.3f} ns, "
              f"extracted {figures['clock_arrival_extracted_ns']:.3f} ns (not judged)")

    limit = SLACK_SHARE * figures["period_ns"]
    endpoints = int(figures["endpoints"])
    largest = figures["largest_difference_ns"]
    print(f"endpoints compared {endpoints}, largest slack difference {largest:.3f} ns against {limit:.3f} ns, "
          f"{100 * figures['within_limit']:.1f}% within")
    endpoint_problems = [f"slack difference {largest:.3f} ns over {limit:.3f} ns"] if largest > limit else []
    endpoint_unjudged = [f"only {endpoints} endpoints compared"] if endpoints < ENDPOINTS else []
    judge(ENDPOINT_KEY, endpoint_problems, endpoint_unjudged,
          f"{endpoints} worst endpoints within {limit:.3f} ns of extracted slack")

    if unjudged:
        print(f"rc correlation: FAIL, cannot judge {', '.join(unjudged)}")
        return 2
    unlisted = [key for key in missed if key not in listed]
    if unlisted:
        print(f"rc correlation: FAIL, {', '.join(unlisted)} missed and not listed"
              + (f" in {args.pending}" if args.pending else ""))
        return 1
    if missed:
        print(f"rc correlation: {', '.join(missed)} missed, listed in {args.pending}")
        return 0
    print("rc correlation: every layer and endpoint within its limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
