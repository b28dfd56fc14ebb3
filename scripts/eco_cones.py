#!/usr/bin/env python3
"""Size of a functional change between two synthesized netlists, and the edits that carry it into a layout.

Synthesis restructures the whole netlist after any change of the RTL, so cones are compared by
function: every net of both netlists is simulated under the same random patterns, each register,
port, RAM or clock-gate output taking the patterns of its own name. Random patterns can miss a
change that shows only under a rare input, so the equivalence check of the final layout is the
proof.
"""
import argparse
import hashlib
import random
import re
import sys
from collections import Counter, defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdBHD][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{}:,.;]")
SEQUENTIAL = re.compile(r"__(s?e?df\w*|s?dlclkp\w*|dl[rx]\w*|dfbb\w*)$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
TIE = re.compile(r"__conb_\d+$")
CLOCK_PINS = {"CLK", "CLK_N", "GATE_N", "clk0", "clk1"}
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
BUFFER = re.compile(r"__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
DRIVE = re.compile(r"_\d+$")


def read_lef_directions(paths):
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    return outputs


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.read(path)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        tokens = TOKEN.findall(text)
        position = 0
        count = len(tokens)
        while position < count:
            token = tokens[position]
            if token == "module":
                while tokens[position] != ";":
                    position += 1
                position += 1
                continue
            if token in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                names = []
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        names.append(tokens[position])
                    position += 1
                position += 1
                for name in names:
                    if width:
                        self.vectors[name] = width
                    if token != "wire":
                        self.ports[name] = (token, width)
                continue
            if token in ("endmodule", "assign"):
                if token == "assign":
                    raise SystemExit(f"{path}: assign statements are not read")
                position += 1
                continue
            master = token
            name = tokens[position + 1]
            position += 2
            if tokens[position] != "(":
                raise SystemExit(f"{path}: cannot read the instance {name} of {master}")
            position += 1
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise SystemExit(f"{path}: cannot read a pin of {name}")
                pin = tokens[position + 1]
                position += 3
                bits = []
                depth = 1
                while depth:
                    word = tokens[position]
                    if word == "(":
                        depth += 1
                    elif word == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    bits.append(word)
                    position += 1
                position += 1
                pins[pin] = self.expand(bits)
            position += 2
            self.instances[name.lstrip("\\")] = (master, pins)

    def expand(self, words):
        nets = []
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("{", "}", ","):
                index += 1
                continue
            if index + 1 < len(words) and words[index + 1] == "[":
                nets.append(f"{word.lstrip(chr(92))}[{words[index + 2]}]")
                index += 4
                continue
            plain = word.lstrip("\\")
            if word in self.vectors or plain in self.vectors:
                high, low = self.vectors.get(word, self.vectors.get(plain))
                step = -1 if high >= low else 1
                nets.extend(f"{plain}[{bit}]" for bit in range(high, low + step, step))
            else:
                nets.append(plain)
            index += 1
        return nets


class Design:
    """Drivers and loads by net, with every pin as one bit."""

    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.driver = {}
        self.loads = defaultdict(list)
        self.cells = {}
        for name, (master, pins) in netlist.instances.items():
            self.cells[name] = master
            for pin, nets in pins.items():
                for bit, net in enumerate(reversed(nets)):
                    pin_name = pin if len(nets) == 1 else f"{pin}[{bit}]"
                    if re.match(r"\d+'", net):
                        continue
                    if pin in outputs.get(master, ()) or pin_name in outputs.get(master, ()):
                        self.driver[net] = (name, pin_name)
                    else:
                        self.loads[net].append((name, pin_name))
        for port, (direction, width) in netlist.ports.items():
            for bit in self.port_bits(port, width):
                if direction == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.loads[bit].append(("port", bit))

    @staticmethod
    def port_bits(port, width):
        if not width:
            return [port]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{port}[{bit}]" for bit in range(high, low + step, step)]

    def inputs(self, name):
        master, pins = self.netlist.instances[name]
        found = []
        for pin in sorted(pins):
            nets = pins[pin]
            for bit, net in enumerate(reversed(nets)):
                pin_name = pin if len(nets) == 1 else f"{pin}[{bit}]"
                if self.driver.get(net) == (name, pin_name):
                    continue
                found.append((pin_name, net))
        return found

    def kind(self, name):
        master = self.cells[name]
        if master.startswith("sky130_sram"):
            return "macro"
        if CLOCK_GATE.search(master):
            return "gate"
        if SEQUENTIAL.search(master):
            return "register"
        return "logic"


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


def read_functions(path):
    """Output functions of the combinational cells of a Liberty file, as Python expressions."""
    functions = defaultdict(dict)
    cell = pin = None
    for line in open(path):
        found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if found:
            cell = found.group(1)
            continue
        found = re.match(r'\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if found and cell and pin:
            text = found.group(1).replace("!", "~").replace("+", "|").replace("*", "&")
            text = re.sub(r"\)\s+\(", ")&(", text)
            functions[cell][pin] = text
    return functions


class Signatures:
    """Values of every net under the same random patterns of the leaves in both netlists, so
    that an equal value means the same function of the same registers, ports and RAM pins."""

    def __init__(self, functions, width, seed):
        self.functions = functions
        self.mask = (1 << width) - 1
        self.width = width
        self.seed = seed
        self.leaves = {}
        self.compiled = {}

    def leaf(self, name):
        if name not in self.leaves:
            digest = hashlib.sha256(f"{self.seed}:{name}".encode()).digest()
            generator = random.Random(digest)
            # part of the patterns lean towards 0 or 1, so that wide compares and
            # rarely true enables also take both values
            bias = generator.choice(("even", "even", "low", "high"))
            value = 0
            for chunk in range(0, self.width, 64):
                words = [generator.getrandbits(64) for _ in range(3)]
                if bias == "even":
                    word = words[0]
                elif bias == "low":
                    word = words[0] & words[1] & words[2]
                else:
                    word = words[0] | words[1] | words[2]
                value |= word << chunk
            self.leaves[name] = value & self.mask
        return self.leaves[name]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = self.functions.get(master, {}).get(pin)
            if text is None:
                raise SystemExit(f"no function for {master}/{pin} in the Liberty file")
            text = text.strip()
            if text in ("1", "0"):
                value = self.mask if text == "1" else 0
                self.compiled[key] = (lambda value: lambda values: value)(value)
            else:
                code = compile(re.sub(r"\b([A-Za-z_]\w*)\b", r"values['\1']", text), master, "eval")
                self.compiled[key] = (lambda code: lambda values: eval(code) & self.mask)(code)
        return self.compiled[key]

    def of_design(self, design):
        values = {}
        for net in list(design.driver) + list(design.loads):
            if net in values:
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                driver = design.driver.get(current)
                if driver is None:
                    values[current] = self.leaf(("undriven", current))
                    stack.pop()
                    continue
                name, pin = driver
                if name == "port":
                    values[current] = self.leaf(("port", pin))
                    stack.pop()
                    continue
                kind = design.kind(name)
                if kind != "logic":
                    leaf = register_key(name) if kind == "register" else name
                    values[current] = self.leaf((kind, leaf, pin))
                    stack.pop()
                    continue
                inputs = design.inputs(name)
                missing = [net for _, net in inputs if net not in values]
                if missing:
                    if len(stack) > 200000:
                        raise SystemExit(f"combinational loop through {name}")
                    stack.extend(missing)
                    continue
                values[current] = self.function(design.cells[name], pin)({p: values[n] for p, n in inputs})
                stack.pop()
        return values


def points(design):
    """Register and gate inputs, RAM inputs and output ports, each with the net on it."""
    found = {}
    for name, (master, pins) in design.netlist.instances.items():
        kind = design.kind(name)
        if kind == "logic":
            continue
        owner = register_key(name) if kind == "register" else name
        for pin, net in design.inputs(name):
            if pin.split("[")[0] in CLOCK_PINS:
                continue
            found[(kind, owner, pin)] = net
    for port, (direction, width) in design.netlist.ports.items():
        if direction == "output":
            for bit in design.port_bits(port, width):
                found[("port", bit, "")] = bit
    return found


def clock_of(design, name):
    """The clock gate or port that clocks a register or gate, through buffers and inverters."""
    master, pins = design.netlist.instances[name]
    pin = next((p for p in ("CLK", "CLK_N", "GATE_N") if p in pins), None)
    if pin is None:
        return None
    net = pins[pin][0]
    for _ in range(64):
        driver = design.driver.get(net)
        if driver is None:
            return ("undriven", net)
        source, source_pin = driver
        if source == "port":
            return ("port", source_pin)
        if design.kind(source) == "gate":
            return ("gate", source)
        inputs = design.inputs(source)
        if len(inputs) != 1:
            return ("logic", source)
        net = inputs[0][1]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="synthesized netlist of the base release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the base release's final layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--changes", required=True, help="edits for the layout script")
    parser.add_argument("--points", required=True, help="list of the changed points")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    outputs = read_lef_directions(args.lef)
    base = Design(Netlist(args.base), outputs)
    new = Design(Netlist(args.new), outputs)
    layout_cells = {}
    for name, (master, pins) in Netlist(args.layout).instances.items():
        layout_cells[name] = master
    signatures = Signatures(read_functions(args.liberty), args.patterns, args.seed)
    base_values = signatures.of_design(base)
    new_values = signatures.of_design(new)
    constants = {0, signatures.mask}

    # registers and gates by their names, ignoring the type suffix of a register
    def sequential(design):
        found = {}
        for name in design.cells:
            kind = design.kind(name)
            if kind in ("register", "gate"):
                found[register_key(name) if kind == "register" else name] = name
        return found

    base_sequential = sequential(base)
    new_sequential = sequential(new)
    for key, name in base_sequential.items():
        if name not in layout_cells:
            raise SystemExit(f"{name} of the base netlist is missing from the layout")
    replaced = {key for key in base_sequential.keys() & new_sequential.keys()
                if DRIVE.sub("", base.cells[base_sequential[key]]) != DRIVE.sub("", new.cells[new_sequential[key]])}
    added = sorted((new_sequential.keys() - base_sequential.keys()) | replaced)
    removed = sorted((base_sequential.keys() - new_sequential.keys()) | replaced)

    # points of the new netlist whose cone is new or differs
    base_points = points(base)
    new_points = points(new)
    changed = sorted(point for point, net in new_points.items()
                     if point[1] in added or point not in base_points
                     or base_values[base_points[point]] != new_values[net])

    # nets of the base netlist that the layout still has, by value
    reusable = {}
    for net, value in base_values.items():
        driver = base.driver.get(net)
        if driver is None or value in reusable or value in constants:
            continue
        name, pin = driver
        if name == "port":
            reusable[value] = ("port", pin)
        elif name in layout_cells and not TIE.search(base.cells[name]) and not BUFFER.search(base.cells[name]):
            reusable[value] = ("pin", name, pin)

    def layout_name(design, name):
        if design.kind(name) == "register":
            key = register_key(name)
            if key in base_sequential and key not in added:
                return base_sequential[key]
        return name

    # gates to build, from each changed point back to leaves or reusable nets
    built = {}
    new_nets = {}
    cone_sizes = {}
    reference = {}

    def resolve(net):
        if net in reference:
            return reference[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in reference:
                stack.pop()
                continue
            driver = new.driver.get(current)
            value = new_values[current]
            if driver is None:
                raise SystemExit(f"net {current} of the new netlist has no driver")
            name, pin = driver
            if name == "port":
                reference[current] = ("port", pin)
            elif new.kind(name) != "logic":
                reference[current] = ("pin", layout_name(new, name), pin)
            elif value in reusable and not TIE.search(new.cells[name]):
                reference[current] = reusable[value]
            else:
                inputs = new.inputs(name)
                missing = [n for _, n in inputs if n not in reference]
                if missing:
                    stack.extend(missing)
                    continue
                if name not in built:
                    built[name] = f"eco_cell_{len(built)}"
                    for out_pin in sorted(outputs[new.cells[name]]):
                        out_net = new.netlist.instances[name][1].get(out_pin)
                        if out_net:
                            new_nets[out_net[0]] = f"eco_net_{len(new_nets)}"
                reference[current] = ("net", new_nets[current])
            stack.pop()
        return reference[net]

    for point in changed:
        before = len(built)
        resolve(new_points[point])
        cone_sizes[point] = len(built) - before

    # cells of each changed point's whole cone in the new netlist, leaves excluded
    def cone(design, net):
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            driver = design.driver.get(current)
            if driver is None or driver[0] == "port" or design.kind(driver[0]) != "logic" or driver[0] in seen:
                continue
            seen.add(driver[0])
            stack.extend(n for _, n in design.inputs(driver[0]))
        return seen

    # base cells that drive nothing once the changed points are reconnected and the removed
    # registers are gone: a sweep of the base netlist
    use = Counter()
    for net, loads in base.loads.items():
        driver = base.driver.get(net)
        if driver and driver[0] != "port":
            use[driver[0]] += len(loads)
    cut = []
    for point in changed:
        if point in base_points:
            cut.append(base_points[point])
    for key in removed:
        name = base_sequential[key]
        for pin, net in base.inputs(name):
            cut.append(net)
    dead = set(base_sequential[key] for key in removed)
    stack = list(cut)
    while stack:
        net = stack.pop()
        driver = base.driver.get(net)
        if driver is None or driver[0] == "port" or base.kind(driver[0]) not in ("logic",):
            continue
        use[driver[0]] -= 1
        if use[driver[0]] == 0 and driver[0] not in dead:
            dead.add(driver[0])
            stack.extend(n for _, n in base.inputs(driver[0]))
    swept = sorted(name for name in dead if base.kind(name) == "logic")

    with open(args.changes, "w") as out:
        for key in removed:
            out.write(f"remove {{{base_sequential[key]}}}\n")
        for key in added:
            name = new_sequential[key]
            kind = new.kind(name)
            clock = clock_of(new, name)
            if clock[0] == "gate":
                clock_ref = f"gate {{{layout_name(new, clock[1])}}}"
            elif clock[0] == "port":
                clock_ref = f"port {{{clock[1]}}}"
            else:
                raise SystemExit(f"{name} is clocked through {clock}, which the ECO does not build")
            out.write(f"{kind} {{{name}}} {new.cells[name]} {{{clock_ref}}}\n")
        for name in sorted(built, key=lambda n: int(built[n].split("_")[-1])):
            out.write(f"cell {built[name]} {new.cells[name]}\n")
        for name, eco_name in built.items():
            for out_pin in sorted(outputs[new.cells[name]]):
                out_net = new.netlist.instances[name][1].get(out_pin)
                if out_net:
                    out.write(f"connect {eco_name} {out_pin} {{net {new_nets[out_net[0]]}}}\n")
            for pin, net in new.inputs(name):
                out.write(f"connect {eco_name} {pin} {{{' '.join('{' + str(w) + '}' for w in reference[net])}}}\n")
        for point in changed:
            kind, owner, pin = point
            ref = ' '.join('{' + str(w) + '}' for w in reference[new_points[point]])
            if kind == "port":
                out.write(f"drive_port {{{owner}}} {{{ref}}}\n")
                continue
            name = layout_name(new, new_sequential.get(owner, owner) if kind != "macro" else owner)
            out.write(f"connect {{{name}}} {pin} {{{ref}}}\n")
        # clock changes of registers that stay
        for key in sorted(new_sequential.keys() & base_sequential.keys() - set(added)):
            before = clock_of(base, base_sequential[key])
            after = clock_of(new, new_sequential[key])
            if before != after:
                clock_ref = f"gate {{{layout_name(new, after[1])}}}" if after[0] == "gate" else f"port {{{after[1]}}}"
                out.write(f"clock {{{base_sequential[key]}}} {{{clock_ref}}}\n")

    with open(args.points, "w") as out:
        out.write("kind instance pin new_cells cone_cells\n")
        for point in changed:
            kind, owner, pin = point
            whole = len(cone(new, new_points[point]))
            out.write(f"{kind} {owner} {pin or '-'} {cone_sizes[point]} {whole}\n")

    by_kind = Counter(point[0] for point in changed)
    masters = Counter(new.cells[name] for name in built)
    registers_added = [new_sequential[key] for key in added if new.kind(new_sequential[key]) == "register"]
    gates_added = [new_sequential[key] for key in added if new.kind(new_sequential[key]) == "gate"]
    existing_nets = {w for ref in reference.values() if ref[0] != "net" for w in [ref]}
    figures = [
        ("base_cells", len(base.cells)),
        ("new_cells", len(new.cells)),
        ("registers_added", len(registers_added)),
        ("registers_removed", sum(1 for key in removed if base.kind(base_sequential[key]) == "register")),
        ("registers_replaced", len(replaced)),
        ("clock_gates_added", len(gates_added)),
        ("clock_gates_removed", sum(1 for key in removed if base.kind(base_sequential[key]) == "gate")),
        ("changed_points", len(changed)),
        ("changed_register_inputs", by_kind.get("register", 0)),
        ("changed_gate_enables", by_kind.get("gate", 0)),
        ("changed_ram_inputs", by_kind.get("macro", 0)),
        ("changed_output_ports", by_kind.get("port", 0)),
        ("gates_built", len(built)),
        ("cells_added", len(built) + len(registers_added) + len(gates_added)),
        ("cells_in_replaced_cones", len(swept)),
        ("nets_new", len(new_nets)),
        ("nets_reused", len(existing_nets)),
        ("nets_touched", len(new_nets) + len(existing_nets) + len(changed)),
    ]
    with open(args.report, "w") as out:
        out.write(f"base netlist {args.base}\nnew netlist {args.new}\n\n")
        for name, value in figures:
            out.write(f"{name:<26}{value}\n")
        out.write("\ngates built, by cell\n")
        for master, count in masters.most_common():
            out.write(f"  {master:<36} {count}\n")
        out.write("\nregisters added\n")
        for name in registers_added:
            out.write(f"  {name} {new.cells[name]}\n")
        out.write("\nclock gates added\n")
        for name in gates_added:
            out.write(f"  {name} {new.cells[name]} clocked by {clock_of(new, name)}\n")
        out.write("\nregisters and gates removed\n")
        for key in removed:
            out.write(f"  {base_sequential[key]} {base.cells[base_sequential[key]]}\n")
    print(open(args.report).read().split("\ngates built")[0])


if __name__ == "__main__":
    sys.exit(main())
