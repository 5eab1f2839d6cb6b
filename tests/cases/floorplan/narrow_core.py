#!/usr/bin/env python3
"""Write a copy of a placed DEF whose core is cut to a narrower width.

The rows end at the new width and the die follows them, while the SRAMs stay
where they were. The default is a 2,250 um wide core, which can't hold the
north row (2,354 um with the AXI4-Lite window that its pins need), so the
floorplan check must refuse the copy.

    narrow_core.py PLACED.def NARROW.def [WIDTH_UM]
"""
import math
import re
import sys

if len(sys.argv) not in (3, 4):
    sys.exit("usage: narrow_core.py PLACED.def NARROW.def [WIDTH_UM]")
source, target = sys.argv[1], sys.argv[2]
width = float(sys.argv[3]) if len(sys.argv) == 4 else 2250.0

row = re.compile(r"^(ROW \S+ \S+ )(-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;$")
with open(source) as given:
    lines = given.readlines()

units = next(int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS"))
rows = [row.match(line) for line in lines]
starts = [int(found.group(2)) for found in rows if found]
if not starts:
    sys.exit(f"narrow_core: no rows in {source}")
core_left = min(starts)
core_right = core_left + round(width * units)

kept = 0
with open(target, "w") as copy:
    for line, found in zip(lines, rows):
        if found:
            x, step = int(found.group(2)), int(found.group(6))
            sites = min(int(found.group(5)), math.floor((core_right - x) / step))
            if sites <= 0:
                continue
            line = f"{found.group(1)}{x} {found.group(3)} {found.group(4)} DO {sites} BY 1 STEP {step} 0 ;\n"
            kept += 1
        elif line.startswith("DIEAREA"):
            corners = [int(value) for value in re.findall(r"-?\d+", line)]
            line = f"DIEAREA ( {corners[0]} {corners[1]} ) ( {core_right + core_left} {corners[3]} ) ;\n"
        copy.write(line)

print(f"narrow_core: {kept} rows end {width:.2f} um from the core's west edge in {target}")
