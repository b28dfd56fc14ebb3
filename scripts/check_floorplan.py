#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

RULES = ["outline", "aspect", "keepout", "pins", "macros", "chains", "chain_clocks", "layers"]

# rules that read only the chain listing, or only the floorplan's die
LISTING_RULES = {"chain_clocks"}
DIE_RULES = {"aspect"}

PIN_SIDES = {
    "west": ["rq_", "rop_", "apb_", "clk", "rst_n", "pclk", "presetn", "scan_en", "test_mode", "scan_in", "scan_out"],
    "east": ["pa_"],
    "north": ["va_", "vf_", "vo_"],
    "south": ["tx_"],
}

# RAM rows from south to north: four bank rows, the constant row in columns
# 1 and 2, and the program RAM above column 0
ROW_UNITS = [
    [r"u_(pixel_)?bank_0"] * 3,
    [r"u_(pixel_)?bank_1"] * 3,
    [r"u_(pixel_)?bank_2"] * 3,
    [r"u_(pixel_)?bank_3"] * 3,
    [r"u_vertex_const", r"u_vertex_const"],
    [r"u_program(_mem)?"],
]

DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def tcl_variables(files):
    script = "".join("source {%s}\n" % f for f in files)
    script += 'foreach v [lsort [info globals]] { if {![array exists ::$v] && ![string match tcl* $v] && $v ni {env argv argv0 argc auto_path errorInfo errorCode}} { puts "$v\\t[set ::$v]" } }\n'
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    values = {}
    for line in output.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value
    return values


def lef_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    sizes[macro] = {"size": (0.0, 0.0), "class": ""}
                elif macro and words[0] == "CLASS":
                    sizes[macro]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif macro and words[0] == "SIZE":
                    sizes[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


class Layout:
    """The parts of a DEF that the rules need, in microns."""

    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.special = []
        self.wires = []
        self.nets = {}
        with open(path) as handle:
            lines = iter(handle)
            for line in lines:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "UNITS":
                    self.units = float(words[3])
                elif key == "DIEAREA":
                    numbers = [float(v) / self.units for v in re.findall(r"-?\d+", line)]
                    self.die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif key == "ROW":
                    self.rows.append(self._row(words))
                elif key in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                    self._section(key, lines)

    def _row(self, words):
        x, y = float(words[3]) / self.units, float(words[4]) / self.units
        count_x = int(words[7])
        step_x = float(words[11]) / self.units
        return (x, y, x + count_x * step_x)

    def _statements(self, lines, key):
        statement = []
        for line in lines:
            stripped = line.strip()
            if stripped.startswith("END " + key):
                return
            statement.append(stripped)
            if stripped.endswith(";"):
                yield " ".join(statement)
                statement = []

    def _section(self, key, lines):
        for statement in self._statements(lines, key):
            if key == "COMPONENTS":
                self._component(statement)
            elif key == "PINS":
                self._pin(statement)
            elif key == "BLOCKAGES":
                self._blockage(statement)
            elif key == "SPECIALNETS":
                self._routing(statement, self.special, special=True)
            elif key == "NETS":
                self._net(statement)

    def _component(self, statement):
        words = statement.split()
        name, master = words[1], words[2]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if place:
            location = (float(place.group(2)) / self.units, float(place.group(3)) / self.units, place.group(4))
        else:
            location = None
        self.components[name] = (master, location)

    def _pin(self, statement):
        name = statement.split()[1]
        ports = []
        for port in re.split(r"\+ PORT", statement):
            layer = re.search(r"\+ LAYER (\S+)(?: [^()]*)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if layer and place:
                x, y = float(place.group(1)), float(place.group(2))
                dx0, dy0, dx1, dy1 = (float(layer.group(i)) for i in range(2, 6))
                if place.group(3) in ("N", "S", "FN", "FS"):
                    box = (x + min(dx0, dx1), y + min(dy0, dy1), x + max(dx0, dx1), y + max(dy0, dy1))
                else:
                    box = (x + min(dy0, dy1), y + min(dx0, dx1), x + max(dy0, dy1), y + max(dx0, dx1))
                ports.append((layer.group(1), tuple(v / self.units for v in box)))
        use = re.search(r"\+ USE (\w+)", statement)
        self.pins[name] = (ports, use.group(1) if use else "SIGNAL")

    def _blockage(self, statement):
        rects = [tuple(float(v) / self.units for v in m) for m in
                 re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)]
        layer = re.match(r"- LAYER (\S+)", statement)
        kind = layer.group(1) if layer else ("SOFT" if "SOFT" in statement or "PARTIAL" in statement else "PLACEMENT")
        for rect in rects:
            self.blockages.append((kind, rect))

    def _net(self, statement):
        name = statement.split()[1]
        head = statement.split("+")[0]
        self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", head)
        self._routing(statement, self.wires, special=False)

    def _routing(self, statement, sink, special):
        for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", statement)[1:]:
            words = part.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            layer = words[0]
            width = float(words[1]) / self.units if special and len(words) > 1 and words[1].isdigit() else 0.0
            points = []
            shape = ""
            i = 1
            while i < len(words):
                word = words[i]
                if word == "(":
                    close = words.index(")", i)
                    values = words[i + 1:close]
                    x = points[-1][0] if values[0] == "*" else float(values[0]) / self.units
                    y = points[-1][1] if values[1] == "*" else float(values[1]) / self.units
                    points.append((x, y))
                    i = close + 1
                    continue
                if word == "RECT":
                    close = words.index(")", i)
                    values = [float(v) / self.units for v in words[i + 2:close]]
                    x, y = points[-1]
                    sink.append((layer, (x + values[0], y + values[1], x + values[2], y + values[3]), shape))
                    i = close + 1
                    continue
                if word == "VIRTUAL":
                    close = words.index(")", i)
                    values = words[i + 2:close]
                    points = [(float(values[0]) / self.units, float(values[1]) / self.units)]
                    i = close + 1
                    continue
                if word == "+":
                    if i + 1 < len(words) and words[i + 1] in ("SHAPE", "MASK", "STYLE"):
                        if words[i + 1] == "SHAPE":
                            shape = words[i + 2]
                        i += 3
                        continue
                    break
                if word == ";" or word.isdigit():
                    i += 1
                    continue
                if points:
                    sink.append(("via:" + word, (points[-1][0], points[-1][1], points[-1][0], points[-1][1]), shape))
                i += 1
            half = width / 2
            for a, b in zip(points, points[1:]):
                if a != b:
                    sink.append((layer, (min(a[0], b[0]) - half, min(a[1], b[1]) - half, max(a[0], b[0]) + half, max(a[1], b[1]) + half), shape))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6 and outer[2] >= inner[2] - 1e-6 and outer[3] >= inner[3] - 1e-6


def via_layers(name):
    """Metal layers that a via joins, from its name; None where the name tells nothing."""
    lower = name.lower()
    match = re.match(r"l1m1", lower)
    if match:
        return ["li1", "met1"]
    match = re.search(r"m(\d)m(\d)", lower) or re.match(r"via(\d)_(\d)", lower)
    if match:
        return ["met" + match.group(1), "met" + match.group(2)]
    if lower.startswith("mcon"):
        return ["li1", "met1"]
    match = re.match(r"via(\d?)", lower)
    if match:
        low = int(match.group(1) or 1)
        return ["met%d" % low, "met%d" % (low + 1)]
    return None


class Checker:
    def __init__(self, args):
        self.args = args
        self.results = []
        cells = os.path.join(os.path.dirname(args.platform), "cells.tcl")
        self.settings = tcl_variables([args.platform, cells, args.settings])
        self.layout = None
        self.floorplan = None
        self.cells = None
        self.crashed = set()

    def number(self, name):
        return float(self.settings[name])

    def words(self, name):
        return self.settings[name].split()

    def report(self, rule, ok, detail):
        self.results.append((rule, ok))
        print("%s %s: %s" % ("PASS" if ok else "FAIL", rule, detail))

    def load(self):
        if self.cells is None:
            self.cells = lef_sizes([self.settings["SC_LEF"], self.settings["SRAM_LEF"]])
        if self.layout is None:
            self.layout = Layout(self.args.def_file)

    def area(self, master):
        width, height = self.cells[master]["size"]
        return width * height

    def keepout_box(self):
        x0, y0, x1, y1 = self.layout.die
        size = self.number("KEEPOUT_SIZE")
        return (x1 - size, y1 - size, x1, y1)

    def sram_components(self, layout):
        macro = self.settings["SRAM_MACRO"]
        return {name: location for name, (master, location) in layout.components.items() if master == macro}

    def load_floorplan(self):
        if self.floorplan is None:
            self.floorplan = Layout(self.args.floorplan)
        return self.floorplan

    def check_outline(self):
        layout = self.load_floorplan()
        x0, y0, x1, y1 = layout.die
        width, height = x1 - x0, y1 - y0
        problems = []
        area = width * height
        if area >= self.number("DIE_AREA_LIMIT"):
            problems.append("die %.3f mm2 is not under %.3f mm2" % (area / 1e6, self.number("DIE_AREA_LIMIT") / 1e6))
        core = (min(r[0] for r in layout.rows), min(r[1] for r in layout.rows),
                max(r[2] for r in layout.rows), max(r[1] for r in layout.rows) + self.row_height(layout))
        macro_area = 0.0
        cell_area = 0.0
        for name, (master, location) in layout.components.items():
            info = self.cells.get(master)
            if info is None:
                problems.append("no LEF size for %s" % master)
                continue
            if info["class"].startswith("BLOCK"):
                macro_area += self.area(master)
            elif "WELLTAP" not in info["class"]:
                cell_area += self.area(master)
        keepout = self.number("KEEPOUT_SIZE") ** 2
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        utilization = cell_area / (core_area - macro_area - keepout)
        target = self.number("CORE_UTILIZATION")
        if abs(utilization - target) > self.args.utilization_tolerance:
            problems.append("starting utilization %.3f, target %.2f within %.2f" % (utilization, target, self.args.utilization_tolerance))
        detail = "die %.2f x %.2f um (%.3f mm2), starting utilization %.3f" % (width, height, area / 1e6, utilization)
        self.report("outline", not problems, "; ".join(problems) if problems else detail)

    def check_aspect(self):
        x0, y0, x1, y1 = self.load_floorplan().die
        aspect = (y1 - y0) / (x1 - x0)
        target = self.number("CORE_ASPECT_RATIO")
        detail = "height to width %.3f, target %s within %.2f" % (aspect, self.settings["CORE_ASPECT_RATIO"], self.args.aspect_tolerance)
        self.report("aspect", abs(aspect - target) <= self.args.aspect_tolerance, detail)

    def row_height(self, layout):
        ys = sorted({r[1] for r in layout.rows})
        return min(round(b - a, 3) for a, b in zip(ys, ys[1:]))

    def check_keepout(self):
        layout = self.layout
        box = self.keepout_box()
        keepout_layers = set(self.words("KEEPOUT_LAYERS"))
        problems = []
        for name, (master, location) in layout.components.items():
            if location is None:
                continue
            width, height = self.cells[master]["size"]
            if location[2] in ("W", "E", "FW", "FE"):
                width, height = height, width
            if overlaps((location[0], location[1], location[0] + width, location[1] + height), box):
                problems.append("cell %s" % name)
        for name, (ports, use) in layout.pins.items():
            for layer, rect in ports:
                if layer in keepout_layers and overlaps(rect, box):
                    problems.append("pin %s on %s" % (name, layer))
        for kind, shapes in (("grid", layout.special), ("wire", layout.wires)):
            for layer, rect, shape in shapes:
                if layer.startswith("via:"):
                    inside = box[0] < rect[0] < box[2] and box[1] < rect[1] < box[3]
                    joined = via_layers(layer[4:])
                    if inside and (joined is None or keepout_layers & set(joined)):
                        problems.append("%s via %s at %.2f %.2f" % (kind, layer[4:], rect[0], rect[1]))
                elif layer in keepout_layers and overlaps(rect, box):
                    problems.append("%s shape on %s at %.2f %.2f" % (kind, layer, rect[0], rect[1]))
        placement = [rect for kind, rect in layout.blockages if kind == "PLACEMENT"]
        if not any(covers(rect, box) for rect in placement):
            problems.append("no hard placement blockage over the keep-out")
        for layer in sorted(keepout_layers):
            if not any(kind == layer and covers(rect, box) for kind, rect in layout.blockages):
                problems.append("no %s routing blockage over the keep-out" % layer)
        detail = "%.0f x %.0f um at (%.2f, %.2f) is clear" % (box[2] - box[0], box[3] - box[1], box[0], box[1])
        self.report("keepout", not problems, "; ".join(problems[:10]) + (" and %d more" % (len(problems) - 10) if len(problems) > 10 else "") if problems else detail)

    def check_pins(self):
        layout = self.layout
        x0, y0, x1, y1 = layout.die
        horizontal = self.settings["IO_PLACER_H"]
        vertical = self.settings["IO_PLACER_V"]
        supply_layer = self.settings.get("POWER_LAYER", "met5")
        problems = []
        counts = {side: 0 for side in PIN_SIDES}
        for name, (ports, use) in layout.pins.items():
            base = name.replace("\\", "")
            if not ports:
                problems.append("%s has no pin shape" % base)
                continue
            for layer, rect in ports:
                cx, cy = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
                distances = {"west": cx - x0, "east": x1 - cx, "south": cy - y0, "north": y1 - cy}
                side = min(distances, key=distances.get)
                if use in ("POWER", "GROUND"):
                    if side not in ("west", "east") or layer != supply_layer:
                        problems.append("%s pin on the %s edge on %s" % (base, side, layer))
                    continue
                wanted = [s for s, prefixes in PIN_SIDES.items() if any(base == p or base.startswith(p if p.endswith("_") else p + "[") for p in prefixes)]
                if not wanted:
                    problems.append("%s belongs to no interface" % base)
                    continue
                if side != wanted[0]:
                    problems.append("%s on the %s edge, wanted %s" % (base, side, wanted[0]))
                layer_wanted = horizontal if side in ("west", "east") else vertical
                if layer != layer_wanted:
                    problems.append("%s on %s, wanted %s" % (base, layer, layer_wanted))
                counts[side] += 1
        detail = ", ".join("%s %d" % (side, count) for side, count in counts.items())
        self.report("pins", not problems, "; ".join(problems[:10]) + (" and %d more" % (len(problems) - 10) if len(problems) > 10 else "") if problems else detail)

    def check_macros(self):
        layout = self.layout
        srams = self.sram_components(layout)
        problems = []
        rows = {}
        for name, location in srams.items():
            if location is None:
                problems.append("%s is not placed" % name)
                continue
            rows.setdefault(round(location[1], 3), []).append((location[0], name, DEF_ORIENT.get(location[2], location[2])))
        orientations = self.words("ROW_ORIENTATIONS") + self.words("PROGRAM_ORIENTATION")
        expected = [len(units) for units in ROW_UNITS]
        found = [len(rows[y]) for y in sorted(rows)]
        if found != expected:
            problems.append("RAM rows of %s from south to north, wanted %s" % (found, expected))
        height = self.cells[self.settings["SRAM_MACRO"]]["size"][1]
        width = self.cells[self.settings["SRAM_MACRO"]]["size"][0]
        grid = self.number("SRAM_Y_GRID")
        offset = self.number("SRAM_TOP_OFFSET")
        for index, y in enumerate(sorted(rows)):
            members = sorted(rows[y])
            for column, (x, name, orient) in enumerate(members):
                if index < len(orientations) and orient != orientations[index]:
                    problems.append("%s in row %d is %s, wanted %s" % (name, index, orient, orientations[index]))
                if index < len(ROW_UNITS) and column < len(ROW_UNITS[index]):
                    unit = ROW_UNITS[index][column]
                    if not re.search(r"(^|[./\\])%s[./\\]" % unit, name):
                        problems.append("%s in row %d column %d, wanted %s" % (name, index, column, unit))
                if column > 0 and x - (members[column - 1][0] + width) < self.number("COLUMN_GAP") - 1e-6:
                    problems.append("%s is %.2f um from its west neighbour" % (name, x - members[column - 1][0] - width))
            top = y + height
            remainder = (top - offset) / grid
            if abs(remainder - round(remainder)) * grid > 0.011:
                problems.append("row %d top edge %.3f um is not %.1f um above a multiple of %.1f um" % (index, top, offset, grid))
        detail = "%d RAMs in %d rows, orientations %s" % (len(srams), len(rows), " ".join(orientations))
        self.report("macros", not problems, "; ".join(problems) if problems else detail)

    def check_chains(self):
        count = int(self.number("SCAN_CHAIN_COUNT"))
        problems = []
        lengths = {}
        if not os.path.exists(self.args.chains):
            self.report("chains", False, "no chain listing %s" % self.args.chains)
            return
        with open(self.args.chains) as handle:
            next(handle)
            for line in handle:
                words = line.split()
                if len(words) >= 5 and words[1] != "-":
                    lengths[int(words[0])] = lengths.get(int(words[0]), 0) + 1
        if sorted(lengths) != list(range(count)):
            problems.append("listing holds chains %s, wanted 0 to %d" % (sorted(lengths), count - 1))
        layout = self.layout
        net_of_pin = {}
        for net, members in layout.nets.items():
            for inst, pin in members:
                if inst == "PIN":
                    net_of_pin[pin.replace("\\", "")] = net
        scan_in = self.settings["SCAN_IN_PORT"]
        scan_out = self.settings["SCAN_OUT_PORT"]
        tie_cells = {self.settings["TIE_LOW"].split()[0], self.settings["TIE_HIGH"].split()[0]}
        for chain in range(count):
            for port, role in (("%s[%d]" % (scan_in, chain), "SCD"), ("%s[%d]" % (scan_out, chain), None)):
                net = net_of_pin.get(port)
                if net is None:
                    problems.append("%s is on no net" % port)
                    continue
                others = [(inst, pin) for inst, pin in layout.nets[net] if inst != "PIN"]
                masters = [layout.components.get(inst, ("?", None))[0] for inst, pin in others]
                if role and not others:
                    problems.append("%s drives nothing" % port)
                if not role and (not others or any(m in tie_cells for m in masters)):
                    problems.append("%s is still tied" % port)
        if lengths:
            detail = "%d chains of %d to %d flops" % (len(lengths), min(lengths.values()), max(lengths.values()))
        else:
            detail = "no chains"
        self.report("chains", not problems, "; ".join(problems[:10]) if problems else detail)

    def check_chain_clocks(self):
        # the shift constraints time no path from a pclk flop to a clk flop, so
        # a chain may change clock only behind a lockup latch and never return
        # to a clock that it has left
        if not os.path.exists(self.args.chains):
            self.report("chain_clocks", False, "no chain listing %s" % self.args.chains)
            return
        chains = {}
        with open(self.args.chains) as handle:
            header = next(handle).split()
            if header[:5] != ["chain", "position", "instance", "cell", "clock"]:
                self.report("chain_clocks", False, "unexpected header %s" % " ".join(header))
                return
            for number, line in enumerate(handle, 2):
                words = line.split()
                if len(words) != 5:
                    self.report("chain_clocks", False, "line %d cannot be read: %r" % (number, line.strip()))
                    return
                chains.setdefault(words[0], []).append((words[1] == "-", words[2], words[4]))
        if not chains:
            self.report("chain_clocks", False, "the listing holds no chain")
            return
        problems = []
        changes = 0
        for chain, items in chains.items():
            left = []
            clock = None
            behind_lockup = False
            for is_lockup, name, item_clock in items:
                if is_lockup:
                    behind_lockup = True
                    continue
                if clock is not None and item_clock != clock:
                    changes += 1
                    if not behind_lockup:
                        problems.append("chain %s changes from %s to %s at %s without a lockup latch" % (chain, clock, item_clock, name))
                    if item_clock in left:
                        problems.append("chain %s returns to %s at %s" % (chain, item_clock, name))
                    left.append(clock)
                clock = item_clock
                behind_lockup = False
        detail = "%d chains, %d clock change%s, each behind a lockup latch and none back" % (len(chains), changes, "" if changes == 1 else "s")
        self.report("chain_clocks", not problems, "; ".join(problems[:10]) if problems else detail)

    def check_layers(self):
        layout = self.layout
        signal = self.words("SIGNAL_LAYERS")
        grid = self.words("GRID_LAYERS")
        problems = []
        if self.settings["MIN_ROUTING_LAYER"] != signal[0] or self.settings["MAX_ROUTING_LAYER"] != signal[-1]:
            problems.append("routing layers %s to %s, wanted %s to %s" % (self.settings["MIN_ROUTING_LAYER"], self.settings["MAX_ROUTING_LAYER"], signal[0], signal[-1]))
        used = {layer for layer, rect, shape in layout.wires if not layer.startswith("via:")}
        for layer in sorted(used - set(signal) - {"li1"}):
            problems.append("signal wires on %s" % layer)
        # met2 and met3 pads inside the grid's via stacks are not straps
        used_grid = {layer for layer, rect, shape in layout.special if not layer.startswith("via:") and shape != "DRCFILL"}
        for layer in sorted(used_grid - set(grid)):
            problems.append("grid shapes on %s" % layer)
        for name, (ports, use) in layout.pins.items():
            for layer, rect in ports:
                if use not in ("POWER", "GROUND") and layer not in signal:
                    problems.append("pin %s on %s" % (name, layer))
        detail = "signals on %s, grid on %s" % (" ".join(sorted(used)) or "no wires yet", " ".join(sorted(used_grid)))
        self.report("layers", not problems, "; ".join(problems[:10]) if problems else detail)

    def run(self, rules):
        for rule in rules:
            try:
                if rule not in LISTING_RULES | DIE_RULES:
                    self.load()
                getattr(self, "check_" + rule)()
            except Exception as error:
                self.crashed.add(rule)
                self.report(rule, False, "could not run: %s" % error)
        return all(ok for rule, ok in self.results)


def main():
    setup = os.environ.get("SETUP_DIR", "build/setup")
    results = os.environ.get("RESULTS_DIR", "build/zomba_srf")
    parser = argparse.ArgumentParser(description="floorplan and scan targets of the placed layout")
    parser.add_argument("--def", dest="def_file", default=os.path.join(results, "3_place.def"))
    parser.add_argument("--floorplan", default=os.path.join(results, "2_floorplan.def"))
    parser.add_argument("--chains", default=os.path.join(results, "scan_chains.txt"))
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--platform", default=os.path.join(setup, "platform.tcl"))
    parser.add_argument("--only", default=",".join(RULES))
    parser.add_argument("--utilization-tolerance", type=float, default=0.02)
    parser.add_argument("--aspect-tolerance", type=float, default=0.02)
    parser.add_argument("--pending", help="list of open items whose misses pass")
    args = parser.parse_args()
    rules = [r for r in args.only.split(",") if r]
    unknown = [r for r in rules if r not in RULES]
    if unknown:
        parser.error("unknown rules %s" % unknown)
    checker = Checker(args)
    ok = checker.run(rules)
    if not ok and args.pending:
        # a rule that misses its target passes only while signoff/pending lists
        # it as floorplan_RULE
        listed = set()
        with open(args.pending) as handle:
            for line in handle:
                words = line.split()
                if words and words[0].startswith("floorplan_"):
                    listed.add(words[0][len("floorplan_"):])
        missed = [rule for rule, passed in checker.results if not passed]
        for rule in missed:
            if rule in listed and rule not in checker.crashed:
                print("LISTED %s: floorplan_%s stands in %s" % (rule, rule, args.pending))
        ok = all(rule in listed and rule not in checker.crashed for rule in missed)
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
