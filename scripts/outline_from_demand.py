#!/usr/bin/env python3
import argparse
import sys


def read_floorplan(path):
    values = {}
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and not words[0].startswith("macro"):
            values[words[0]] = words[1:]
    return values


def main():
    parser = argparse.ArgumentParser(
        description="smallest outline at the aspect ratio whose channels and RAM rows stay under the target use "
        "of their usable tracks, from the crossing counts of a global route and the floorplan report of the same run")
    parser.add_argument("--demand", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--use", type=float, default=0.75)
    parser.add_argument("--aspect", type=float, default=1.25)
    parser.add_argument("--sram", type=float, nargs=2, default=[683.1, 416.54])
    parser.add_argument("--margin", type=float, nargs=2, default=[5.52, 5.44])
    args = parser.parse_args()

    channels = {}
    rows = {}
    for line in open(args.demand):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if words[1] == "worst":
            demand, capacity, height = int(words[2]), float(words[3]), float(words[6])
            channels[words[0]] = (demand, capacity / height)
        elif words[0].startswith("row_"):
            demand, capacity, open_um = int(words[2]), float(words[3]), float(words[6])
            rows[words[0]] = (demand, capacity / open_um)
        elif not words[0].startswith("channel_"):
            sys.exit("unparsed line: %s" % line.strip())
    if len(channels) != 5 or len(rows) != 5:
        sys.exit("expected five channels and five rows, found %d and %d" % (len(channels), len(rows)))
    plan = read_floorplan(args.floorplan)
    for key in ("band_um", "band_needed_um", "core_um"):
        if key not in plan:
            sys.exit("floorplan report has no %s" % key)

    heights = []
    for name in sorted(channels):
        demand, per_um = channels[name]
        heights.append(demand / (per_um * args.use))
    # the constant row's crossing runs through the pixel control region, whose
    # own wiring is judged by its density, so only the bank rows set the width
    open_needed = max(demand / (per_um * args.use) for name, (demand, per_um) in rows.items() if name != "row_4")
    sram_width, sram_height = args.sram
    band = float(plan["band_needed_um"][0])
    core_height = sum(heights) + 5 * sram_height + band
    core_width = 3 * sram_width + open_needed
    margin_x, margin_y = args.margin
    die_height = max(core_height + 2 * margin_y, args.aspect * (core_width + 2 * margin_x))
    die_width = die_height / args.aspect
    print("channel heights at %.2f use: %s um" % (args.use, " ".join("%.1f" % h for h in heights)))
    print("open width across the bank rows: %.1f um" % open_needed)
    print("core needs %.1f um wide and %.1f um high (band %.1f um)" % (core_width, core_height, band))
    print("DIE_WIDTH %.2f DIE_HEIGHT %.2f area %.3f mm2" % (die_width, die_height, die_width * die_height / 1e6))
    print("CHANNEL_LONG_WIRES {%s}" % " ".join(str(channels[n][0]) for n in sorted(channels)))


if __name__ == "__main__":
    main()
