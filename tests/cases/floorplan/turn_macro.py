#!/usr/bin/env python3
"""Write a copy of a placed DEF with its first SRAM turned by 180 degrees.

The floorplan check must refuse the copy: the macro is no longer in its
orientation, and its pins face the die's edge.
"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
placement = re.compile(r"^(\s*- \S+ RM_IHPSG13_\S+ \+ (?:FIXED|PLACED|FIRM) \( -?\d+ -?\d+ \) )(\w+)(.*)$")
half_turn = {"N": "S", "S": "N", "FN": "FS", "FS": "FN", "E": "W", "W": "E", "FE": "FW", "FW": "FE"}

turned = 0
with open(source) as given, open(target, "w") as copy:
    for line in given:
        found = placement.match(line)
        if found and not turned:
            line = found.group(1) + half_turn[found.group(2)] + found.group(3) + "\n"
            turned += 1
        copy.write(line)

if not turned:
    sys.exit(f"turn_macro: no SRAM in {source}")
print(f"turn_macro: one SRAM turned in {target}")
