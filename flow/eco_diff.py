#!/usr/bin/env python3
"""Changed registers between two synthesized netlists, and the cones that carry the change.

usage: eco_diff.py [--literal REGISTERS] BASE.v REVISION.v ROUTED.v PATCH.tcl SUMMARY.txt REVISION LIBERTY...

Synthesis restructures logic far from a change (one new flop changed the
gates in front of most flops), so nets are compared by function and not by
structure. Every net gets its values over a set of random words, in which
ports and the outputs of registers and macros are leaves seeded by their
names. A register of the revision that the base lacks is new, and one whose
input pin has other values than in the base is changed. The revision's gates
behind a changed pin whose values no net of the routed base has make the
patch, and the rest is taken from the routed base by net name, whatever
buffers, sizes and pin swaps the layout gave it. scan_en is held low, as in
the equivalence check, which proves what this comparison only samples.
The registers named in the file after --literal, which the check found
apart, are changed, and their cones are copied gate by gate down to
registers and ports, taking only gates of the routed base with the same
kind and inputs.
"""

import hashlib
import re
import sys
import threading

import numpy

SEQUENTIAL = re.compile(r"^sg13g2_s?dfr")
BUFFER = re.compile(r"^sg13g2_buf_")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp_")
TIES = {"sg13g2_tielo": 0, "sg13g2_tiehi": 1}
SUPPORT_BITS = 1024
SMALL_BITS = 24
# a net that is 1 (or 0) on fewer words than this share, such as a decoded
# address, is never taken for another net on its values alone
DENSITY = 1 / 64


def read_outputs(paths):
    outputs = {}
    cell = None
    for path in paths:
        with open(path) as lib:
            pin = None
            for line in lib:
                found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    outputs.setdefault(cell, set())
                    continue
                found = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if found:
                    pin = found.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
                    pin = None
    return outputs


def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        inner = expression[1:-1]
        return re.findall(r"\\\S+|[\w$]+(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+", inner)
    return [expression]


def odb_name(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


class Netlist:
    def __init__(self, path, outputs):
        self.instances = {}
        self.inputs = set()
        self.output_ports = set()
        self.driver = {}
        self.loads = {}
        with open(path) as netlist:
            text = netlist.read()
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    members = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                else:
                    members = [name]
                (self.inputs if kind == "input" else self.output_ports).update(members)
        for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
            if cell in ("module", "input", "output", "wire"):
                continue
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\(((?:\{[^}]*\})|[^()]*)\)", body):
                members = bits(expression)
                if len(members) == 1:
                    pins[pin] = members[0].strip()
                else:
                    width = len(members)
                    for index, member in enumerate(members):
                        pins[f"{pin}[{width - 1 - index}]"] = member.strip()
            name = name.strip()
            self.instances[name] = (cell, pins)
            for pin, net in pins.items():
                base_pin = pin.split("[")[0]
                if base_pin in outputs.get(cell, ()) or (cell in TIES and pin.startswith("L_")):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


class Values:
    """Values of every net over random words, seeded by leaf names. In the
    upper half of the words each bus (the bits of one name) holds a small
    signed number, so that comparisons with constants, decoded addresses and
    range checks see both outcomes. Above the words lie the leaves that the
    net's cone reaches, as a Bloom filter, and above that one bit for each
    register that the base lacks. Two nets are taken as equal only if all
    three agree."""

    def __init__(self, functions, width, new_registers):
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.new_shift = width + SUPPORT_BITS
        self.new_registers = {name: index for index, name in enumerate(sorted(new_registers))}

        self.buses = {}

    def small_number_bit(self, bus, bit):
        # bits above a random length repeat the sign, as in a sign-extended number
        if bus not in self.buses:
            seed = int.from_bytes(hashlib.shake_256(repr(bus).encode()).digest(8), "little")
            generator = numpy.random.default_rng(seed)
            half = self.width // 2
            lengths = generator.integers(1, SMALL_BITS + 1, size=half)
            bits = generator.integers(0, 2, size=(SMALL_BITS, half), dtype=numpy.uint8)
            sign = bits[lengths - 1, numpy.arange(half)]
            self.buses[bus] = (lengths, bits, sign)
        lengths, bits, sign = self.buses[bus]
        column = bits[bit] if bit < SMALL_BITS else sign
        column = numpy.where(bit < lengths, column, sign).astype(numpy.uint8)
        return int.from_bytes(numpy.packbits(column, bitorder="little").tobytes(), "little")

    def leaf(self, *key):
        digest = hashlib.shake_256(repr(key).encode()).digest(self.width // 8 + 4)
        support = 0
        for index in range(2):
            support |= 1 << (int.from_bytes(digest[-2 - 2 * index:][:2], "little") % SUPPORT_BITS)
        if key[0] == "register" and key[1] in self.new_registers:
            support |= 1 << (SUPPORT_BITS + self.new_registers[key[1]])
        half = self.width // 2
        words = int.from_bytes(digest[: half // 8], "little")
        bus = re.match(r"^(.*)\[(\d+)\][^\[\]]*$", key[-1]) if key[0] in ("register", "port", "macro") else None
        if bus:
            words |= self.small_number_bit((key[0], bus.group(1)), int(bus.group(2))) << half
        else:
            words |= int.from_bytes(digest[half // 8: self.width // 8], "little") << half
        return words | (support << self.width)

    def on_new_registers(self, value):
        return value >> self.new_shift != 0

    def telling(self, value):
        ones = (value & self.mask).bit_count()
        return DENSITY * self.width <= ones <= (1 - DENSITY) * self.width

    def differ(self, value, other):
        if other is None or (value ^ other) & self.mask or self.on_new_registers(value):
            return True
        return not self.telling(value) and value != other

    def of(self, netlist):
        memo = {}

        def value(net):
            if net in memo:
                return memo[net]
            constant = re.match(r"\d+'[bh]([01])$", net)
            if constant:
                result = self.mask if constant.group(1) == "1" else 0
            elif net == "scan_en":
                result = 0
            elif net in netlist.inputs:
                result = self.leaf("port", net)
            elif net not in netlist.driver:
                result = self.leaf("undriven", net)
            else:
                name, pin = netlist.driver[net]
                cell, pins = netlist.instances[name]
                if SEQUENTIAL.match(cell):
                    result = self.leaf("register", name)
                    if pin == "Q_N":
                        result ^= self.mask
                elif CLOCK_GATE.match(cell):
                    result = self.leaf("clock_gate", value(pins["GATE"]), value(pins["SCE"]), value(pins["CLK"]))
                elif not cell.startswith("sg13g2_"):
                    result = self.leaf("macro", name + "." + pin)
                else:
                    function = self.functions[cell][pin]
                    inputs = {other: value(pins[other]) for other in function.__code__.co_varnames}
                    support = 0
                    for key in inputs.values():
                        support |= key >> self.width
                    result = (function(**inputs) & self.mask) | (support << self.width)
            memo[net] = result
            return result

        for net in list(netlist.driver) + list(netlist.loads):
            value(net)
        return memo


def kind(cell):
    return re.sub(r"_\d+$", "", cell)


def gate_key(cell, inputs):
    if re.match(r"sg13g2_(and|or|nand|nor|xor|xnor)\d$", kind(cell)):
        return kind(cell), tuple(sorted(net for pin, net in inputs))
    return kind(cell), tuple(sorted(inputs))


def structure_of(netlist):
    """The routed gates by their kind and input nets, buffers and hold
    delays taken away, so that a gate of the revision finds its equal."""

    def source(net):
        while net in netlist.driver:
            cell, pins = netlist.instances[netlist.driver[net][0]]
            if not re.match(r"sg13g2_(buf|dlygate)", cell):
                break
            net = pins["A"]
        return net

    gates = {}
    for name, (cell, pins) in netlist.instances.items():
        if not cell.startswith("sg13g2_") or SEQUENTIAL.match(cell) or CLOCK_GATE.match(cell) \
                or re.match(r"sg13g2_(buf|dlygate|tie|antenna|fill)", cell):
            continue
        outputs = [pin for pin in pins if netlist.driver.get(pins[pin]) == (name, pin)]
        if len(outputs) != 1:
            continue
        inputs = [(pin, odb_name(source(net))) for pin, net in pins.items() if pin != outputs[0]]
        gates.setdefault(gate_key(cell, inputs), odb_name(pins[outputs[0]]))
    return gates, source


def read_functions(paths):
    functions = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as lib:
            for line in lib:
                found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin and "IQ" not in found.group(1):
                    expression = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
                    if expression.strip() in ("0", "1"):
                        expression = "0" if expression.strip() == "0" else "-1"
                    functions.setdefault(cell, {})[pin] = eval(f"lambda {', '.join(names)}: {expression}")
    return functions


def registers(netlist):
    return {name for name, (cell, pins) in netlist.instances.items() if SEQUENTIAL.match(cell)}


def main():
    arguments = sys.argv[1:]
    literal = set()
    if arguments[0] == "--literal":
        with open(arguments[1]) as names:
            literal = {line.strip() for line in names if line.strip()}
        arguments = arguments[2:]
    base_path, revision_path, routed_path, patch_path, summary_path, revision = arguments[:6]
    libraries = arguments[6:]
    outputs = read_outputs(libraries)
    base = Netlist(base_path, outputs)
    new = Netlist(revision_path, outputs)
    routed = Netlist(routed_path, outputs)
    added = sorted(registers(new) - registers(base))
    values = Values(read_functions(libraries), 4096, added)
    base_values = values.of(base)
    new_values = values.of(new)
    routed_values = values.of(routed)
    routed_gates, routed_source = structure_of(routed)

    # routed nets by value, preferring one with a real driver over a buffer's output
    routed_by_value = {}
    for net, value in routed_values.items():
        driver = routed.driver.get(net)
        if driver is None and net not in routed.inputs:
            continue
        buffered = driver is not None and bool(BUFFER.match(routed.instances[driver[0]][0]))
        if value not in routed_by_value or (not buffered and routed_by_value[value][1]):
            routed_by_value[value] = (net, buffered)

    removed = sorted(registers(base) - registers(new))

    # changed pins of kept registers and macros, and of output ports
    changed = []
    for name, (cell, pins) in new.instances.items():
        sequential = SEQUENTIAL.match(cell)
        if not sequential and cell.startswith("sg13g2_"):
            continue
        if name not in base.instances:
            if not sequential:
                sys.exit(f"eco_diff: new macro {name}")
            continue
        base_pins = base.instances[name][1]
        for pin, net in sorted(pins.items()):
            if new.driver.get(net) == (name, pin):
                continue
            forced = pin == "D" and name.lstrip("\\") in literal
            if forced or values.differ(new_values.get(net), base_values.get(base_pins.get(pin))):
                changed.append((name, pin, net))
    ports_changed = [port for port in sorted(new.output_ports) if values.differ(new_values[port], base_values.get(port))]

    gates = []
    made = {}
    counter = [0]

    def unit_of(name):
        name = name.lstrip("\\")
        return name.rsplit(".", 1)[0] + "." if "." in name else ""

    def materialize(net, exact=False):
        value = new_values.get(net)
        driver = new.driver.get(net)
        leaf = driver is None or SEQUENTIAL.match(new.instances[driver[0]][0]) \
            or not new.instances[driver[0]][0].startswith("sg13g2_")
        if not exact or leaf:
            if value in (0, values.mask):
                return ["constant", "1" if value else "0"]
            if value in routed_by_value:
                return ["net", odb_name(routed_source(routed_by_value[value][0]))]
        if (net, exact) in made:
            return made[(net, exact)]
        constant = re.match(r"\d+'[bh]([01])$", net)
        if constant:
            return ["constant", constant.group(1)]
        driver = new.driver.get(net)
        if driver is None:
            sys.exit(f"eco_diff: {net} of the revision has no driver")
        name, pin = driver
        cell, pins = new.instances[name]
        if cell in TIES:
            return ["constant", str(TIES[cell])]
        if SEQUENTIAL.match(cell):
            if (net, not exact) in made:
                return made[(net, not exact)]
            reference = ["new", f"eco_{revision}_q_{len(made)}"]
            made[(net, exact)] = reference
            return reference
        if CLOCK_GATE.match(cell):
            sys.exit(f"eco_diff: new clock gate {name} is not supported")
        inputs = [(other, materialize(pins[other], exact)) for other in sorted(pins) if other != pin]
        if all(reference[0] == "net" for other, reference in inputs):
            key = gate_key(cell, [(other, reference[1]) for other, reference in inputs])
            if key in routed_gates:
                made[(net, exact)] = ["net", routed_gates[key]]
                return made[(net, exact)]
        counter[0] += 1
        gate_name = f"{unit_of(name)}eco_{revision}_{counter[0]}"
        reference = ["new", f"eco_{revision}_{counter[0]}_{pin}"]
        made[(net, exact)] = reference
        connections = [[pin, reference]] + [[other, input_reference] for other, input_reference in inputs]
        gates.append([odb_name(gate_name), cell, connections])
        return reference

    # the clock of a register: a port or a base clock gate, through buffers
    def clock_source(net):
        while True:
            if net in new.inputs:
                return ["port", net]
            name, pin = new.driver[net]
            cell, pins = new.instances[name]
            if BUFFER.match(cell):
                net = pins["A"]
                continue
            if CLOCK_GATE.match(cell):
                gates = [odb_name(routed.driver[other][0]) for other, value in routed_values.items()
                         if value == new_values[net] and other in routed.driver
                         and CLOCK_GATE.match(routed.instances[routed.driver[other][0]][0])]
                if not gates:
                    sys.exit(f"eco_diff: clock gate {name} has no equal in the base")
                return ["gate", *sorted(set(gates))]
            sys.exit(f"eco_diff: clock {net} is driven by {cell}")

    new_flops = []
    for name in added:
        cell, pins = new.instances[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if pin == "CLK":
                connections.append([pin, ["clock", clock_source(net)]])
            else:
                connections.append([pin, materialize(net, name.lstrip("\\") in literal)])
        new_flops.append([odb_name(name), cell, connections])

    reconnect = []
    for name, pin, net in changed:
        if pin == "CLK":
            reference = ["clock", clock_source(net)]
        else:
            reference = materialize(net, name.lstrip("\\") in literal)
        reconnect.append([odb_name(name), pin, reference])
    port_links = [[port, materialize(port)] for port in ports_changed]

    def tcl(value):
        if isinstance(value, list):
            return "{" + " ".join(tcl(item) for item in value) + "}" if value else "{}"
        text = str(value)
        return "{" + text + "}" if re.search(r"[\s\\\[\]${}\"]", text) or text == "" else text

    with open(patch_path, "w") as patch:
        patch.write(f"set eco_flops {tcl(new_flops)}\n")
        patch.write(f"set eco_gates {tcl(gates)}\n")
        patch.write(f"set eco_reconnect {tcl(reconnect)}\n")
        patch.write(f"set eco_ports {tcl(port_links)}\n")
        patch.write(f"set eco_removed {tcl([odb_name(name) for name in removed])}\n")

    changed_registers = sorted({name for name, pin, net in changed})
    lines = [f"revision {revision}",
             f"base_cells {len(base.instances)} revision_cells {len(new.instances)}",
             f"registers_new {len(added)}",
             f"registers_changed {len(changed_registers)}",
             f"registers_removed {len(removed)}",
             f"pins_changed {len(changed)}",
             f"ports_changed {len(ports_changed)}",
             f"gates_new {len(gates)}"]
    lines += [f"new {odb_name(name)}" for name in added]
    lines += [f"changed {odb_name(name)} {pin}" for name, pin, net in changed]
    lines += [f"removed {odb_name(name)}" for name in removed]
    lines += [f"port {port}" for port in ports_changed]
    with open(summary_path, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines[:8]))


if __name__ == "__main__":
    sys.setrecursionlimit(2000000)
    threading.stack_size(1 << 29)
    status = []

    def run():
        try:
            main()
            status.append(0)
        except SystemExit as stop:
            print(stop, file=sys.stderr)
            status.append(1)

    thread = threading.Thread(target=run)
    thread.start()
    thread.join()
    sys.exit(status[0] if status else 1)
