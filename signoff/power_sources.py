#!/usr/bin/env python3
"""Write the [power] sources of signoff/tsr.toml from the grid's DEF.

The chip's TopMetal2 straps cross the block's TopMetal1 stripes, and the IR
analysis is fed at those crossings only. The straps are horizontal, 10 um
wide, and each net has one every 200 um, VDD centred 50 um and VSS 150 um
above the die's south edge (Asansol-TSR integration notes, Supplies).

    power_sources.py build/flow/3_pdn.def signoff/tsr.toml

rewrites the sources in the [power] table of the configuration and leaves
the rest of the file as it is. Run it again whenever the outline or the
grid changes.
"""
import re
import sys

STRAP_PITCH = 200.0
STRAP_OFFSET = {"VDD": 50.0, "VSS": 150.0}
PER_LINE = 4

def stripes(def_path):
    units = 1000
    die_top = None
    found = {"VDD": set(), "VSS": set()}
    net = None
    in_nets = False
    segment = re.compile(r"TopMetal1 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)")
    with open(def_path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die_top = int(line.split()[7]) / units
            elif line.startswith("SPECIALNETS"):
                in_nets = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_nets:
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    net = start.group(1)
                for x, y1, x2, y2 in segment.findall(line):
                    if net in found and x2 in ("*", x):
                        low, high = sorted((int(y1), int(y1) if y2 == "*" else int(y2)))
                        found[net].add((int(x) / units, low / units, high / units))
    if die_top is None or not all(found.values()):
        sys.exit(f"power_sources: no die or no TopMetal1 stripes of VDD and VSS in {def_path}")
    return die_top, found

def crossings(die_top, found):
    points = {}
    for net, lines in found.items():
        points[net] = []
        y = STRAP_OFFSET[net]
        while y < die_top:
            for x, low, high in sorted(lines):
                if low <= y <= high:
                    points[net].append((x, y))
            y += STRAP_PITCH
    return points

def section(points):
    lines = []
    for net in ("VDD", "VSS"):
        entries = [f'["TopMetal1", {x:.3f}, {y:.1f}]' for x, y in points[net]]
        rows = [", ".join(entries[i:i + PER_LINE]) for i in range(0, len(entries), PER_LINE)]
        lines.append(f"sources.{net} = [\n  " + ",\n  ".join(rows) + ",\n]")
    return "\n".join(lines) + "\n"

def main():
    if len(sys.argv) != 3:
        sys.exit("usage: power_sources.py GRID.def CONFIG.toml")
    def_path, config_path = sys.argv[1:]
    die_top, found = stripes(def_path)
    points = crossings(die_top, found)
    with open(config_path) as config:
        text = config.read()
    table = re.search(r"^\[power\]\n", text, re.M)
    if not table:
        sys.exit(f"power_sources: no [power] table in {config_path}")
    body_end = re.compile(r"^\[", re.M).search(text, table.end())
    body_end = body_end.start() if body_end else len(text)
    body = re.sub(r"^sources\.\w+ = \[.*?^\]\n", "", text[table.end():body_end], flags=re.M | re.S)
    body = body.rstrip("\n") + "\n" if body.strip() else ""
    tail = text[body_end:]
    text = text[:table.end()] + body + section(points) + ("\n" + tail if tail else "")
    with open(config_path, "w") as config:
        config.write(text)
    print(f"power_sources: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS crossings in {config_path}")

main()
