#!/usr/bin/env python3
"""Net by net comparison of two SPEF extractions of one layout.

C is the net's total capacitance from its *D_NET line (ground and coupling).
R is the path resistance from the driver to its farthest load through the
*RES network, so that a network reduced to its pins and one with inner nodes
compare alike. The ratio is the second file's value over the first's.
"""

import argparse
import heapq
import re
import sys

HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
          "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
CLOCK_CELLS = re.compile(r"sky130_fd_sc_hd__clk(buf|inv)_\d+$")
CLOCK_PINS = {"CLK", "GATE", "GATE_N", "clk0", "clk1"}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
CLASSES = ["clock trunk", "clock leaf", "data over 1 mm", "other"]


class ParseError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """Per net: total C (pF), path R (ohm), sum of R (ohm), driver and loads."""
    names = {}
    nets = {}
    section = None
    net = None

    def resolve(token):
        if token.startswith("*"):
            index, _, pin = token.partition(":")
            if index not in names:
                raise ParseError(f"unknown name {index}")
            return names[index] + (":" + pin if pin else "")
        return token

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            try:
                if not words:
                    continue
                key = words[0]
                if key in HEADER:
                    continue
                if key in ("*NAME_MAP", "*PORTS"):
                    section = key
                    continue
                if key == "*D_NET":
                    if net is not None or len(words) != 3:
                        raise ParseError("net without *END before it" if net else "bad *D_NET")
                    name = plain(resolve(words[1]))
                    net = {"c": float(words[2]), "res": [], "driver": None, "loads": []}
                    nets[name] = net
                    section = "*D_NET"
                    continue
                if key in ("*CONN", "*CAP", "*RES"):
                    if net is None:
                        raise ParseError(f"{key} outside a net")
                    section = key
                    continue
                if key == "*END":
                    if net is None:
                        raise ParseError("*END outside a net")
                    net = None
                    section = None
                    continue
                if section == "*NAME_MAP" and len(words) == 2 and key.startswith("*"):
                    names[key] = words[1]
                elif section == "*PORTS" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                    pass
                elif section == "*CONN" and key in ("*I", "*P") and len(words) >= 3:
                    pin = plain(resolve(words[1]))
                    cell = words[words.index("*D") + 1] if "*D" in words else ""
                    driving = (words[2] == "O") if key == "*I" else (words[2] == "I")
                    if driving:
                        net["driver"] = (pin, cell)
                    else:
                        net["loads"].append((pin, cell))
                elif section == "*CAP" and len(words) in (3, 4):
                    float(words[-1])
                elif section == "*RES" and len(words) == 4:
                    net["res"].append((plain(resolve(words[1])), plain(resolve(words[2])), float(words[3])))
                else:
                    raise ParseError("unexpected line")
            except (ParseError, ValueError, IndexError) as error:
                sys.exit(f"{path}:{number}: cannot parse ({error}): {line.rstrip()[:120]}")
    if net is not None:
        sys.exit(f"{path}: ends inside a net")
    if not nets:
        sys.exit(f"{path}: no nets")
    for net in nets.values():
        net["r_sum"] = sum(value for _, _, value in net["res"])
        net["r_path"] = path_resistance(net)
        del net["res"]
    return nets


def path_resistance(net):
    if net["driver"] is None or not net["loads"] or not net["res"]:
        return 0.0
    graph = {}
    for node_a, node_b, value in net["res"]:
        graph.setdefault(node_a, []).append((node_b, value))
        graph.setdefault(node_b, []).append((node_a, value))
    start = net["driver"][0]
    distance = {start: 0.0}
    queue = [(0.0, start)]
    while queue:
        reached, node = heapq.heappop(queue)
        if reached > distance[node]:
            continue
        for other, value in graph.get(node, ()):
            if reached + value < distance.get(other, float("inf")):
                distance[other] = reached + value
                heapq.heappush(queue, (reached + value, other))
    return max(distance.get(pin, 0.0) for pin, _ in net["loads"])


def read_def(path):
    """Per net: clock use and wire length (um) per routing layer."""
    nets = {}
    units = None
    inside = False
    name = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] == "NETS":
                    inside = True
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if words[0] == "-":
                name = plain(words[1])
                nets[name] = {"clock": False, "length": {}}
            if name is None:
                sys.exit(f"{path}:{number}: cannot parse: {line.rstrip()[:120]}")
            if "USE" in words and words[words.index("USE") + 1] == "CLOCK":
                nets[name]["clock"] = True
            for marker in ("ROUTED", "NEW", "FIXED", "COVER"):
                if marker in words:
                    layer = words[words.index(marker) + 1]
                    points = POINT.findall(line)
                    if "RECT" in words or "VIRTUAL" in words:
                        points = []
                    last = None
                    for x, y in points:
                        if last is None:
                            current = (int(x), int(y))
                        else:
                            current = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                            step = abs(current[0] - last[0]) + abs(current[1] - last[1])
                            nets[name]["length"][layer] = nets[name]["length"].get(layer, 0.0) + step / units
                        last = current
                    break
    if units is None or not nets:
        sys.exit(f"{path}: no UNITS or no NETS section")
    return nets


def net_class(name, net, layout):
    if layout is None:
        return "other"
    shape = layout[name]
    load_cells = [cell for _, cell in net["loads"]]
    if shape["clock"]:
        driver_cell = net["driver"][1] if net["driver"] else ""
        if CLOCK_CELLS.match(driver_cell) and any(CLOCK_CELLS.match(cell) for cell in load_cells):
            return "clock trunk"
        if any(pin.rpartition(":")[2] in CLOCK_PINS and not CLOCK_CELLS.match(cell) for pin, cell in net["loads"]):
            return "clock leaf"
        return "other"
    if sum(shape["length"].values()) > 1000.0:
        return "data over 1 mm"
    return "other"


def percentile(values, share):
    if not values:
        return float("nan")
    index = min(len(values) - 1, max(0, int(round(share * (len(values) - 1)))))
    return values[index]


def summary(label, pairs):
    c_ratios = sorted(pair[0] for pair in pairs if pair[0] is not None)
    r_ratios = sorted(pair[1] for pair in pairs if pair[1] is not None)
    cells = [label, str(len(pairs))]
    for ratios in (c_ratios, r_ratios):
        cells += [f"{percentile(ratios, share):.3f}" for share in (0.05, 0.5, 0.95)]
    return cells


def ratio(first, second):
    return second / first if first > 0 else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first", help="SPEF whose values divide")
    parser.add_argument("second", help="SPEF compared with it")
    parser.add_argument("--def", dest="def_file", help="layout for net classes and wire length per layer")
    parser.add_argument("--nets", help="write every net's figures to this file")
    parser.add_argument("--min-length", type=float, default=100.0,
                        help="least wire (um) of a net counted under its main layer")
    arguments = parser.parse_args()

    first = read_spef(arguments.first)
    second = read_spef(arguments.second)
    # A port net with no load has nothing to time, and some extractors leave
    # it out. Any other net on one side only is a fault.
    lone = [name for name in set(first) ^ set(second) if (first.get(name) or second.get(name))["loads"]]
    if lone:
        sys.exit(f"{len(lone)} nets are on one side only, for example {', '.join(sorted(lone)[:5])}")
    unloaded = sorted(set(first) ^ set(second))
    for name in unloaded:
        first.pop(name, None)
        second.pop(name, None)
    layout = read_def(arguments.def_file) if arguments.def_file else None
    if layout is not None:
        absent = [name for name in first if name not in layout]
        if absent:
            sys.exit(f"{len(absent)} nets are missing from the DEF, for example {', '.join(absent[:5])}")

    groups = {label: [] for label in CLASSES}
    layers = {}
    rows = []
    for name in sorted(first):
        one, two = first[name], second[name]
        pair = (ratio(one["c"], two["c"]), ratio(one["r_path"], two["r_path"]))
        label = net_class(name, one, layout)
        groups[label].append(pair)
        main_layer = ""
        length = 0.0
        if layout is not None and layout[name]["length"]:
            main_layer, _ = max(layout[name]["length"].items(), key=lambda item: item[1])
            length = sum(layout[name]["length"].values())
            if length >= arguments.min_length:
                layers.setdefault(main_layer, []).append(pair)
        rows.append((name, label, main_layer, length, one["c"], two["c"], one["r_path"], two["r_path"],
                     one["r_sum"], two["r_sum"]))

    header = ["class", "nets", "C p5", "C median", "C p95", "R p5", "R median", "R p95"]
    table = [summary(label, groups[label]) for label in CLASSES if groups[label]]
    table.append(summary("all", [pair for label in CLASSES for pair in groups[label]]))
    if layers:
        table.append([])
        table += [summary(f"{layer} (main layer, {arguments.min_length:g} um and over)", layers[layer])
                  for layer in sorted(layers)]
    widths = [max(len(row[column]) for row in [header] + table if row) for column in range(len(header))]
    print(f"ratio of {arguments.second} to {arguments.first}")
    if unloaded:
        print(f"{len(unloaded)} nets without a load on one side only are left out: {' '.join(unloaded[:5])}")
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)))
    for row in table:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)) if row else "")

    if arguments.nets:
        with open(arguments.nets, "w") as handle:
            handle.write("net\tclass\tlayer\tlength_um\tc1_pf\tc2_pf\tr1_path\tr2_path\tr1_sum\tr2_sum\n")
            for row in rows:
                handle.write("\t".join(row[:3]) + f"\t{row[3]:.1f}\t" + "\t".join(f"{value:.6g}" for value in row[4:]) + "\n")


if __name__ == "__main__":
    main()
