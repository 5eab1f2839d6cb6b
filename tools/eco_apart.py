#!/usr/bin/env python3
"""Registers that an equivalence report found apart, one a line.

usage: eco_apart.py REPORT.json

Exit 0 with the names when the designs differ at registers, 1 when the
report is missing or says anything but equivalent or not equivalent, or
when a point that differs is no register's input.
"""

import json
import sys


def main():
    try:
        with open(sys.argv[1]) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        print(f"eco_apart: no report ({error})", file=sys.stderr)
        return 1
    if report.get("verdict") == "EQUIVALENT":
        return 0
    if report.get("verdict") != "NOT-EQUIVALENT":
        print(f"eco_apart: verdict {report.get('verdict')}: {report.get('why')}", file=sys.stderr)
        return 1
    points = [difference["golden"] for difference in report["comparison"]["differences"]]
    points += [failing["golden"] for failing in report.get("diagnosis", {}).get("failing", [])]
    names = set()
    for point in points:
        register, _, pin = point.rpartition(":")
        if not register:
            print(f"eco_apart: {point} is no register's input", file=sys.stderr)
            return 1
        names.add(register)
    print("\n".join(sorted(names)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
