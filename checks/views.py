import argparse
import bisect
import os
import re
import sys

TOKEN = re.compile(r'([A-Za-z_][\w.]*)\s*\(([^()]*)\)\s*\{|\}|([A-Za-z_]\w*)\s*:\s*("[^"]*"|[^;]*);'
                   r'|([A-Za-z_]\w*)\s*\(((?:"[^"]*"|[^;()])*)\)\s*;')
failures = []


def fail(text):
    failures.append(text)
    print("FAIL " + text)


class Group:
    def __init__(self, kind, name):
        self.kind, self.name = kind, name
        self.attributes, self.complex, self.children = {}, {}, []


def read_liberty(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S).replace('\\\n', ' ')
    root = Group('file', '')
    stack = [root]
    for match in TOKEN.finditer(text):
        if match.group(1):
            group = Group(match.group(1), match.group(2).strip().strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
        elif match.group(0) == '}':
            stack.pop()
        elif match.group(3):
            stack[-1].attributes[match.group(3)] = match.group(4).strip().strip('"')
        else:
            stack[-1].complex[match.group(5)] = re.findall(r'"([^"]*)"', match.group(6))
    if len(stack) != 1 or not root.children or root.children[0].kind != 'library':
        raise ValueError(f"{path} is not a whole Liberty library")
    return root.children[0]


def numbers(text):
    return [float(value) for value in text.split(',')]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.name, {})
        self.index_1 = numbers((group.complex.get('index_1') or template.get('index_1', ['0']))[0])
        self.index_2 = numbers((group.complex.get('index_2') or template.get('index_2', ['0']))[0])
        self.values = [numbers(row) for row in group.complex['values']]

    def at(self, first, second=0.0):
        def interpolate(axis, row, point):
            if len(axis) == 1:
                return row[0]
            position = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
            low, high = axis[position], axis[position + 1]
            return row[position] + (row[position + 1] - row[position]) * (point - low) / (high - low)
        column = [interpolate(self.index_2, row, second) for row in self.values]
        return interpolate(self.index_1, column, first) if len(self.values) > 1 else column[0]


def liberty_pins(library):
    templates = {}
    for group in library.children:
        if group.kind == 'lu_table_template':
            templates[group.name] = group.complex
    cells = [group for group in library.children if group.kind == 'cell']
    if len(cells) != 1:
        raise ValueError(f"{library.name} holds {len(cells)} cells, not one")
    pins = {}

    def add(group):
        arcs = []
        for timing in (child for child in group.children if child.kind == 'timing'):
            tables = {child.kind: Table(child, templates) for child in timing.children}
            arcs.append((timing.attributes.get('related_pin', ''), timing.attributes.get('timing_type', ''),
                         'sdf_cond' in timing.attributes, tables))
        pins[group.name] = (group.attributes.get('direction', ''), float(group.attributes.get('capacitance', 0)), arcs)

    for group in cells[0].children:
        if group.kind == 'pin':
            add(group)
        elif group.kind == 'bus':
            for child in group.children:
                if child.kind == 'pin':
                    add(child)
    return pins


def netlist_ports(path):
    text = open(path).read()
    header = re.search(r'\bmodule\s+tsr\s*\((.*?)\);(.*?)\bendmodule', text, re.S)
    if not header:
        raise ValueError(f"{path} has no module tsr")
    ports = {}
    for direction, width, names in re.findall(r'^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);',
                                              header.group(2), re.M):
        for name in (name.strip() for name in names.split(',')):
            if width:
                high, low = map(int, width[1:-1].split(':'))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def lef_macro(path):
    text = open(path).read()
    macro = re.search(r'^MACRO\s+tsr\b(.*?)^END\s+tsr\b', text, re.S | re.M)
    if not macro:
        raise ValueError(f"{path} has no macro tsr")
    size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', macro.group(1))
    pins = {}
    for name, body in re.findall(r'^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)', macro.group(1), re.S | re.M):
        direction = re.search(r'DIRECTION\s+(\w+)', body)
        use = re.search(r'USE\s+(\w+)', body)
        layers = set(re.findall(r'^\s*LAYER\s+(\w+)\s*;', body, re.M))
        pins[name] = (direction.group(1).lower() if direction else '', use.group(1) if use else 'SIGNAL', layers)
    return (float(size.group(1)), float(size.group(2))) if size else None, pins


def def_die(path):
    with open(path) as file:
        units = None
        for line in file:
            found = re.match(r'UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', line)
            if found:
                units = int(found.group(1))
            found = re.match(r'DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
            if found and units:
                x0, y0, x1, y1 = map(int, found.groups())
                return (x1 - x0) / units, (y1 - y0) / units
    raise ValueError(f"{path} has no DIEAREA")


def sdc_budgets(path):
    periods, uncertainty, loads, delays, derates = {}, {}, {}, {}, {'early': 1.0, 'late': 1.0}
    for line in open(path):
        found = re.match(r'create_clock -name (\S+) -period ([\d.]+) \[get_ports \{(\S+)\}\]', line)
        if found:
            periods[found.group(1)] = (float(found.group(2)), found.group(3))
        found = re.match(r'set_clock_uncertainty -(setup|hold) ([\d.]+) (\S+)$', line.strip())
        if found:
            uncertainty[(found.group(3), found.group(1))] = float(found.group(2))
        found = re.match(r'set_timing_derate -(early|late) ([\d.]+)$', line.strip())
        if found:
            derates[found.group(1)] = float(found.group(2))
        found = re.match(r'set_load -pin_load ([\d.]+) \[get_ports \{(\S+)\}\]', line)
        if found:
            loads[found.group(2)] = float(found.group(1))
        found = re.match(r'set_(input|output)_delay ([\d.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max)'
                         r'.*\[get_ports \{(\S+)\}\]', line)
        if found:
            kind, value, clock, bound, port = found.groups()
            delays[(port, bound)] = (kind, clock, float(value))
    return periods, uncertainty, loads, delays, derates


def mean_arrivals(path):
    arrivals = {}
    for line in open(path):
        clock, arrival = line.split()
        arrivals[clock] = float(arrival)
    return arrivals


def signoff_slacks(path):
    slacks = {}
    ended = False
    for line in open(path):
        fields = line.rstrip('\n').split('\t')
        if fields[0] == 'slack' and fields[2] in ('setup', 'hold', 'output setup', 'output hold'):
            port = fields[5] if fields[2].startswith('output') else fields[6]
            key = (port, fields[1])
            slacks[key] = min(slacks.get(key, float('inf')), float(fields[4]))
        elif fields[0] == 'end':
            ended = True
    if not ended:
        raise ValueError(f"{path} ends early: the sign-off run has not finished its timing")
    return slacks


# sign-off drives every input with the SDC's driving cell, which the models
# leave to the chip, so its delay and slew are put back on the input arcs
class Driver:
    def __init__(self, path, sdc):
        found = re.search(r'set_driving_cell -lib_cell (\S+) -pin (\S+)', open(sdc).read())
        if not found:
            raise ValueError(f"{sdc} sets no driving cell")
        library = read_liberty(path)
        templates = {group.name: group.complex for group in library.children if group.kind == 'lu_table_template'}
        cells = [group for group in library.children if group.kind == 'cell' and group.name == found.group(1)]
        pins = [group for cell in cells for group in cell.children
                if group.kind == 'pin' and group.name == found.group(2)]
        timings = [group for pin in pins for group in pin.children if group.kind == 'timing']
        if not timings:
            raise ValueError(f"{path} has no arc to {found.group(1)}/{found.group(2)}")
        self.tables = {child.kind: Table(child, templates) for child in timings[0].children}

    def at(self, load, late):
        pick = max if late else min
        delay = pick(self.tables[name].at(0.0, load) for name in ('cell_rise', 'cell_fall'))
        slew = pick(self.tables[name].at(0.0, load) for name in ('rise_transition', 'fall_transition'))
        return delay, slew


def predicted(capacitance, arcs, budget, clock_pin, period, uncertainty, load, reference, derates, driver, late):
    """slack of a port's path that the Liberty model and the budget give, or None"""
    kind, value = budget
    # the budget counts from the reference register's clock pin, which is
    # late for a launch and early for a capture
    launching = (kind == 'input') == late
    reference *= derates['late' if launching else 'early']
    related = [arc for arc in arcs if arc[0] == clock_pin]
    if kind == 'input':
        delay, slew = driver.at(capacitance, late)
        wanted = 'setup_rising' if late else 'hold_rising'
        constraints = [table.at(0.0, slew) for _, timing_type, _, tables in related if timing_type == wanted
                       for name, table in tables.items() if name in ('rise_constraint', 'fall_constraint')]
        if not constraints:
            return None
        if late:
            return period - uncertainty - value - delay - reference - max(constraints)
        return value + delay + reference - uncertainty - max(constraints)
    times = [table.at(0.0, load) for _, timing_type, early, tables in related if timing_type == 'rising_edge'
             and early != late for name, table in tables.items() if name in ('cell_rise', 'cell_fall')]
    if not times:
        return None
    if late:
        return period - uncertainty - value + reference - max(times)
    return min(times) - reference - uncertainty + value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('views', help='folder of the hand-off views')
    parser.add_argument('def_file', help='routed DEF')
    parser.add_argument('timing', help="sign-off's timing folder of the functional mode")
    parser.add_argument('sdc', help='constraints that name the driving cell')
    parser.add_argument('cells', nargs='+', help='CORNER=LIBERTY of the cells, for the driving cell')
    parser.add_argument('--margin', type=float, default=0.15)
    parser.add_argument('--table', action='store_true')
    arguments = parser.parse_args()
    arguments.cells = dict(item.split('=', 1) for item in arguments.cells)

    def view(name):
        path = os.path.join(arguments.views, name)
        if not os.path.isfile(path):
            raise FileNotFoundError(f"{path} is missing")
        return path

    ports = netlist_ports(view('tsr.v'))
    print(f"check netlist {len(ports)} ports")

    size, lef_pins = lef_macro(view('tsr.lef'))
    die = def_die(arguments.def_file)
    if not size or abs(size[0] - die[0]) > 0.0005 or abs(size[1] - die[1]) > 0.0005:
        fail(f"lef size {size} um, the die is {die[0]:.3f} x {die[1]:.3f} um")
    supplies = {name: pin for name, pin in lef_pins.items() if pin[1] in ('POWER', 'GROUND')}
    for name in ('VDD', 'VSS'):
        if name not in supplies or supplies[name][2] != {'TopMetal1'}:
            fail(f"lef supply {name} is not a pin on TopMetal1 alone")
    signals = {name: pin[0] for name, pin in lef_pins.items() if name not in supplies}
    for name in sorted(set(ports) | set(signals)):
        if ports.get(name) != signals.get(name):
            fail(f"lef pin {name} is {signals.get(name, 'missing')}, "
                 f"the netlist's port is {ports.get(name, 'missing')}")
    print(f"check lef {len(signals)} pins and {len(supplies)} supplies, size {size[0]:.3f} x {size[1]:.3f} um")

    periods, uncertainty, loads, delays, derates = sdc_budgets(view('tsr_func.sdc'))
    compared = 0
    for corner in ['slow_1p08V_125C', 'typ_1p20V_25C', 'fast_1p32V_m40C']:
        pins = liberty_pins(read_liberty(view(f'tsr_{corner}.lib')))
        for name in sorted(set(ports) | set(pins)):
            direction = pins[name][0] if name in pins else 'missing'
            if ports.get(name) != direction:
                fail(f"lib {corner} pin {name} is {direction}, the netlist's port is {ports.get(name, 'missing')}")
        if corner not in arguments.cells:
            continue
        driver = Driver(arguments.cells[corner], arguments.sdc)
        slacks = signoff_slacks(os.path.join(arguments.timing, corner, 'sta.tsv'))
        references = mean_arrivals(view(f'tsr_{corner}.clocks'))
        unmatched = []
        worst = 0.0
        interfaces = {}
        counted = compared
        for name in sorted(pins):
            _, capacitance, arcs = pins[name]
            for bound in ('max', 'min'):
                if (name, bound) not in delays:
                    continue
                kind, clock, value = delays[(name, bound)]
                late = bound == 'max'
                period, clock_pin = periods[clock]
                clock_uncertainty = uncertainty.get((clock, 'setup' if late else 'hold'), 0.0)
                liberty = predicted(capacitance, arcs, (kind, value), clock_pin, period, clock_uncertainty,
                                    loads.get(name, 0.0), references[clock], derates, driver, late)
                signoff = slacks.get((name, bound))
                if liberty is None and signoff is not None:
                    fail(f"lib {corner} {name} {bound} has no arc, sign-off times it at {signoff:.3f} ns")
                    continue
                if liberty is None or signoff is None:
                    side = 'neither' if liberty is None else 'only the model'
                    unmatched.append(f"{name} {bound}: {side} has a figure")
                    continue
                compared += 1
                difference = liberty - signoff
                worst = max(worst, difference)
                group = interfaces.setdefault((clock, kind, bound), [liberty, signoff])
                group[0], group[1] = min(group[0], liberty), min(group[1], signoff)
                if arguments.table:
                    print(f"port {corner} {bound} {name} liberty {liberty:.3f} signoff {signoff:.3f} "
                          f"difference {difference:+.3f}")
                if difference > arguments.margin:
                    fail(f"lib {corner} {name} {bound} slack {liberty:.3f} ns from the model and the budget, "
                         f"sign-off has {signoff:.3f} ns")
        # sign-off keeps one path an endpoint, so a port whose register also
        # has a worse path from elsewhere shows more slack there than its
        # own; below the model, only each interface's worst is held
        for (clock, kind, bound), (liberty, signoff) in sorted(interfaces.items()):
            print(f"check lib {corner} {clock} {kind} {bound} worst slack {liberty:.3f} ns, sign-off {signoff:.3f} ns")
            if abs(liberty - signoff) > arguments.margin:
                fail(f"lib {corner} {clock} {kind}s {bound} worst slack {liberty:.3f} ns from the model and the "
                     f"budget, sign-off has {signoff:.3f} ns")
        print(f"check lib {corner} {compared - counted} port slacks, the model at most {worst:+.3f} ns over sign-off, "
              f"{len(unmatched)} with a figure on one side or none")
        for item in unmatched:
            print(f"note: {corner} {item}")
    if not compared:
        fail("no port slack was compared")
    print("check views " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL views: {error}")
        sys.exit(2)
