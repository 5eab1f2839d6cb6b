#!/usr/bin/env python3
"""Changed registers between two synthesized netlists, and the cones that carry the change.

usage: eco_diff.py BASE.v REVISION.v ROUTED.v PATCH.tcl SUMMARY.txt REVISION LIBERTY...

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
"""

import hashlib
import re
import sys
import threading

SEQUENTIAL = re.compile(r"^sg13g2_s?dfr")
BUFFER = re.compile(r"^sg13g2_buf_")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp_")
TIES = {"sg13g2_tielo": 0, "sg13g2_tiehi": 1}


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
    """Values of every net over random words, seeded by leaf names."""

    def __init__(self, functions, width):
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1

    def leaf(self, *key):
        digest = hashlib.shake_256(repr(key).encode()).digest(self.width // 8)
        return int.from_bytes(digest, "little")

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
                    result = self.leaf("macro", name, pin)
                else:
                    function = self.functions[cell][pin]
                    inputs = {other: value(pins[other]) for other in function.__code__.co_varnames}
                    result = function(**inputs) & self.mask
            memo[net] = result
            return result

        for net in list(netlist.driver) + list(netlist.loads):
            value(net)
        return memo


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


def main():
    base_path, revision_path, routed_path, patch_path, summary_path, revision = sys.argv[1:7]
    outputs = read_outputs(sys.argv[7:])
    base = Netlist(base_path, outputs)
    new = Netlist(revision_path, outputs)
    routed = Netlist(routed_path, outputs)
    values = Values(read_functions(sys.argv[7:]), 2048)
    base_values = values.of(base)
    new_values = values.of(new)
    routed_values = values.of(routed)

    # routed nets by value, preferring one with a real driver over a buffer's output
    routed_by_value = {}
    for net, value in routed_values.items():
        driver = routed.driver.get(net)
        if driver is None and net not in routed.inputs:
            continue
        buffered = driver is not None and bool(BUFFER.match(routed.instances[driver[0]][0]))
        if value not in routed_by_value or (not buffered and routed_by_value[value][1]):
            routed_by_value[value] = (net, buffered)

    def registers(netlist):
        return {name for name, (cell, pins) in netlist.instances.items() if SEQUENTIAL.match(cell)}

    base_registers = registers(base)
    new_registers = registers(new)
    added = sorted(new_registers - base_registers)
    removed = sorted(base_registers - new_registers)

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
            if new_values.get(net) != base_values.get(base_pins.get(pin)):
                changed.append((name, pin, net))
    ports_changed = [port for port in sorted(new.output_ports) if new_values.get(port) != base_values.get(port)]

    gates = []
    made = {}
    counter = [0]

    def unit_of(name):
        name = name.lstrip("\\")
        return name.rsplit(".", 1)[0] + "." if "." in name else ""

    def materialize(net):
        value = new_values.get(net)
        if value in (0, values.mask):
            return ["constant", "1" if value else "0"]
        if value in routed_by_value:
            return ["net", odb_name(routed_by_value[value][0])]
        if net in made:
            return made[net]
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
            reference = ["new", f"eco_{revision}_q_{len(made)}"]
            made[net] = reference
            return reference
        if CLOCK_GATE.match(cell):
            sys.exit(f"eco_diff: new clock gate {name} is not supported")
        counter[0] += 1
        gate_name = f"{unit_of(name)}eco_{revision}_{counter[0]}"
        reference = ["new", f"{gate_name}_{pin}"]
        made[net] = reference
        connections = []
        for other in sorted(pins):
            if other == pin:
                connections.append([other, reference])
            else:
                connections.append([other, materialize(pins[other])])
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
                connections.append([pin, materialize(net)])
        new_flops.append([odb_name(name), cell, connections])

    reconnect = []
    for name, pin, net in changed:
        if pin == "CLK":
            reference = ["clock", clock_source(net)]
        else:
            reference = materialize(net)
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
