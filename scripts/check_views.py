#!/usr/bin/env python3
"""Checks the hand-off views against each other: GDS, abstract, netlist and the corners' timing models."""
import argparse
import re
import subprocess
import sys

import klayout.db as db


def tcl_value(path, name):
    script = "source {%s}\nputs $%s\n" % (path, name)
    return subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout.strip()


def read_layer_map(path):
    drawing, pin, label, cut = {}, {}, {}, []
    outline = None
    for line in open(path):
        words = line.split()
        if len(words) != 4:
            continue
        name, purposes, layer, datatype = words[0], words[1].split(","), int(words[2]), int(words[3])
        if name == "NAME":
            label[purposes[0].split("/")[0]] = (layer, datatype)
        elif name == "DIEAREA":
            outline = (layer, datatype)
        elif "NET" in purposes:
            drawing[name] = (layer, datatype)
        elif purposes == ["LEFPIN", "PIN"] and datatype == 16:
            pin[name] = (layer, datatype)
        elif purposes[0] == "VIA":
            cut.append((layer, datatype))
    return drawing, pin, label, cut, outline


def read_lef(path):
    pins = {}
    size = None
    name = use = layer = None
    section = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            name, use, section = words[1], "SIGNAL", "pin"
            pins[name] = {"use": use, "shapes": []}
        elif words[0] == "OBS":
            section = "obstruction"
        elif section == "pin" and words[0] == "USE":
            pins[name]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif section == "pin" and words[0] == "RECT":
            pins[name]["shapes"].append((layer, *map(float, words[1:5])))
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            section = None
    return size, pins


def netlist_ports(path, design, macro):
    ports = []
    rams = 0
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
    for line in open(path):
        if line.startswith("module "):
            inside = line.split()[1] == design
        elif inside:
            match = declaration.match(line)
            if match:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.append(f"{match.group(5)}[{bit}]")
                else:
                    ports.append(match.group(5))
            elif line.split()[:1] == [macro]:
                rams += 1
    return set(ports), rams


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def read_liberty(path):
    text = open(path).read()
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\) \{(.*?)\n  \}", text, re.S):
        body = match.group(2)
        variables = re.findall(r"variable_\d : (\w+);", body)
        indexes = [numbers(index) for index in re.findall(r'index_\d\("([^"]*)"\)', body)]
        templates[match.group(1)] = list(zip(variables, indexes))
    header = {key: float(value) for key, value in re.findall(r"^\s*(nom_voltage|nom_temperature) : ([-\d.]+);", text, re.M)}

    pins = set()
    arcs = {}
    pin = group = table = None
    depth = 0
    for line in text.splitlines():
        stripped = line.strip()
        match = re.match(r'pin\("([^"]+)"\) \{', stripped)
        if match:
            pin = match.group(1)
            pins.add(pin)
        elif pin is None:
            continue
        elif stripped == "timing() {":
            group = {"related": None, "type": None, "early": False}
            depth = 0
        elif group is None:
            continue
        elif stripped.endswith("{"):
            depth += 1
            match = re.match(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\) \{", stripped)
            table = [match.group(1), match.group(2), ""] if match else None
        elif stripped == "}" and depth > 0:
            depth -= 1
            if table is not None:
                key = (pin, group["related"], group["type"], "early" if group["early"] else "late", table[0])
                arcs[key] = (table[1], numbers(table[2].replace("values", "")))
                table = None
        elif stripped == "}":
            group = None
        elif table is not None:
            table[2] += stripped
        else:
            match = re.match(r'related_pin : "([^"]+)";', stripped)
            if match:
                group["related"] = match.group(1)
            match = re.match(r"timing_type : (\w+);", stripped)
            if match:
                group["type"] = match.group(1)
            if stripped.startswith("sdf_cond"):
                group["early"] = True
    return header, templates, pins, arcs


def shape_count(cell):
    count = 0
    for index in cell.layout().layer_indexes():
        iterator = cell.begin_shapes_rec(index)
        while not iterator.at_end():
            count += 1
            iterator.next()
    return count


def interpolate(points, values, at):
    if len(points) == 1:
        return values[0]
    for index in range(1, len(points)):
        if at <= points[index] or index == len(points) - 1:
            low, high = points[index - 1], points[index]
            return values[index - 1] + (at - low) * (values[index] - values[index - 1]) / (high - low)


def arc_value(templates, template, values, load):
    """The table at its first input transition and at the given load, where it has a load axis."""
    axes = templates.get(template, [])
    if not axes:
        return values[0]
    if len(axes) == 1:
        name, points = axes[0]
        return interpolate(points, values, load) if name == "total_output_net_capacitance" else values[0]
    second, second_points = axes[1]
    row = values[: len(second_points)]
    return interpolate(second_points, row, load) if second == "total_output_net_capacitance" else row[0]


def check_gds(args, macro, size, lef_pins, rams, faults):
    base = f"{args.views}/{args.design}"
    drawing, pin_layers, label_layers, cut_layers, outline = read_layer_map(
        tcl_value(args.platform, "PDK_DIR") + "/libs.tech/klayout/tech/sky130A.map")
    layout = db.Layout()
    layout.read(f"{base}.gds")
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != args.design:
        sys.exit(f"the GDS has top cells {[cell.name for cell in tops]}, not {args.design} alone")
    top = tops[0]
    unit = layout.dbu

    def layer_index(pair):
        index = layout.find_layer(*pair)
        return index if index is not None else layout.layer(*pair)

    # RAMs with the kit's own layout, and no cell left empty
    kit = db.Layout()
    kit.read(tcl_value(args.platform, "SRAM_GDS"))
    placed = sum(1 for inst in top.each_inst() if inst.cell.name == macro)
    ram = layout.cell(macro)
    if placed != rams:
        faults.append(f"the GDS places {placed} RAMs and the netlist {rams}")
    if ram is None or ram.bbox() != kit.cell(macro).bbox() or shape_count(ram) != shape_count(kit.cell(macro)):
        faults.append(f"{macro} in the GDS is not the kit's layout")
    empty = [layout.cell(index).name for index in top.called_cells() if layout.cell(index).bbox().empty()]
    if empty:
        faults.append(f"{len(empty)} cells are empty, such as {empty[:3]}")

    # vias of every cut layer in the routing
    cuts = {pair: 0 for pair in cut_layers}
    cut_of = {}
    for inst in top.each_inst():
        index = inst.cell_index
        if index not in cut_of:
            cell = layout.cell(index)
            cut_of[index] = [pair for pair in cuts if not cell.shapes(layer_index(pair)).is_empty()]
        for pair in cut_of[index]:
            cuts[pair] += inst.size() if inst.is_regular_array() else 1
    missing = [f"{layer}/{datatype}" for (layer, datatype), count in cuts.items() if count == 0]
    if missing:
        faults.append(f"no routed via on {', '.join(missing)}")
    print("routed vias: " + ", ".join(f"{layer}/{datatype} {count}" for (layer, datatype), count in cuts.items()))

    # pins drawn in metal, labelled, and as many as the abstract's
    lef_shapes = {}
    for pin in lef_pins.values():
        for shape in pin["shapes"]:
            lef_shapes[shape[0]] = lef_shapes.get(shape[0], 0) + 1
    labels = set()
    for name, count in sorted(lef_shapes.items()):
        shapes = db.Region(top.shapes(layer_index(pin_layers[name])))
        metal = db.Region(db.RecursiveShapeIterator(layout, top, layer_index(drawing[name]), shapes, False))
        bare = shapes - metal
        if shapes.count() != count or not bare.is_empty():
            faults.append(f"{name}: {shapes.count()} pin shapes for {count} in the abstract, {bare.count()} not drawn in metal")
        for text in top.shapes(layer_index(label_layers[name])).each():
            if text.is_text():
                labels.add(text.text_string)
    if labels != set(lef_pins):
        faults.append(f"pin labels and abstract differ in {len(labels ^ set(lef_pins))} names")

    # keep-out: only the grid's top metal and the outline
    keepout_um = float(tcl_value(args.settings, "KEEPOUT_SIZE"))
    power_layer = tcl_value(args.platform, "POWER_LAYER")
    width, height = (round(value / unit) for value in size)
    keepout = db.Box(width - round(keepout_um / unit) + 1, height - round(keepout_um / unit) + 1, width - 1, height - 1)
    allowed = {drawing[power_layer], pin_layers[power_layer], label_layers[power_layer], outline}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in allowed:
            continue
        inside = db.Region(top.begin_shapes_rec_touching(index, keepout)) & db.Region(keepout)
        if not inside.is_empty():
            faults.append(f"{info.layer}/{info.datatype} has {inside.count()} shapes in the keep-out")
    print(f"GDS: top {top.name}, {placed} RAMs, {len(list(top.each_child_cell()))} cells, pin shapes {lef_shapes}")


def check_models(args, load, signal_pins, faults):
    """Same pins as the abstract, and every delay shorter at each faster corner."""
    base = f"{args.views}/{args.design}"
    models = [read_liberty(f"{base}_{corner}.lib") for corner in args.corners]
    for corner, (header, templates, pins, arcs) in zip(args.corners, models):
        if set(pins) != signal_pins:
            faults.append(f"{corner} model and abstract differ in {len(set(pins) ^ signal_pins)} pins")
        late = [arc_value(templates, *arcs[key], load) for key in arcs if key[2] == "rising_edge" and key[3] == "late"]
        tree = [arc_value(templates, *arcs[key], load) for key in arcs
                if key[2] == "max_clock_tree_path" and key[4] == "cell_rise"]
        port = [arc_value(templates, *arcs[key], load) for key in arcs
                if key[0] == args.port and key[2] == "rising_edge" and key[3] == "late"]
        if not late or not tree or not port:
            sys.exit(f"the {corner} model has no clock-to-output or clock tree arcs")
        print(f"{corner}: {header.get('nom_voltage')} V, {header.get('nom_temperature')} C, {len(pins)} pins, "
              f"{args.port} clock-to-output {max(port):.3f} ns, outputs {min(late):.3f} to {max(late):.3f} ns, "
              f"latest clock tree path {max(tree):.3f} ns (at {load * 1000:.0f} fF and an ideal clock edge)")
    slower = None
    for corner, (header, templates, pins, arcs) in zip(args.corners, models):
        if slower is not None:
            slow_corner, slow_templates, slow_arcs = slower
            if set(arcs) != set(slow_arcs):
                faults.append(f"{corner} and {slow_corner} differ in {len(set(arcs) ^ set(slow_arcs))} arcs")
            timed = [key for key in arcs if key in slow_arcs
                     and key[2] in ("rising_edge", "max_clock_tree_path", "min_clock_tree_path")]
            worse = [key for key in timed
                     if arc_value(templates, *arcs[key], load) >= arc_value(slow_templates, *slow_arcs[key], load)]
            if worse:
                faults.append(f"{corner} is not faster than {slow_corner} on {len(worse)} of {len(timed)} arcs, such as {worse[:2]}")
        slower = (corner, templates, arcs)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--design", required=True)
    parser.add_argument("--platform", required=True, help="technology set-up: kit, RAM and grid layer")
    parser.add_argument("--settings", required=True, help="flow settings, for the keep-out")
    parser.add_argument("--corners", nargs="+", required=True, help="slowest first")
    parser.add_argument("--port", required=True, help="output whose clock-to-output is printed")
    parser.add_argument("--models-only", action="store_true", help="the timing models alone")
    args = parser.parse_args()
    faults = []
    base = f"{args.views}/{args.design}"
    macro = tcl_value(args.platform, "SRAM_MACRO")

    # models are read at the output load of the functional constraints
    loads = re.findall(r"^set_load -pin_load ([\d.]+) \[get_ports \{%s\}\]" % re.escape(args.port),
                       open(f"{base}_func.sdc").read(), re.M)
    if len(loads) != 1:
        sys.exit(f"{base}_func.sdc gives {args.port} {len(loads)} loads")
    load = float(loads[0])

    # abstract against netlist
    size, lef_pins = read_lef(f"{base}.lef")
    signal_pins = {name for name, pin in lef_pins.items() if pin["use"] == "SIGNAL"}
    ports, rams = netlist_ports(f"{base}.v", args.design, macro)
    if ports != signal_pins:
        faults.append(f"netlist and abstract differ in {len(ports ^ signal_pins)} ports, such as {sorted(ports ^ signal_pins)[:3]}")
    print(f"abstract and netlist: {len(signal_pins)} signal pins, {len(lef_pins) - len(signal_pins)} grid pins, {rams} RAMs")

    if not args.models_only:
        check_gds(args, macro, size, lef_pins, rams, faults)
    check_models(args, load, signal_pins, faults)

    for fault in faults:
        print(fault)
    if faults:
        sys.exit(f"the views have {len(faults)} faults")
    print("views agree")


if __name__ == "__main__":
    main()
