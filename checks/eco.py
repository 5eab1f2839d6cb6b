#!/usr/bin/env python3
"""Limit of a functional change on the routed layout, from its change report.

usage: eco.py REPORT

At most 1% of the base's instances may be added or moved, and no cell of a
clock tree and no macro may move. The counts must agree with the cells that
the report names.
"""

import sys

LIMIT_PCT = 1.0


def main():
    if len(sys.argv) != 2:
        print("usage: eco.py REPORT")
        return 2
    try:
        with open(sys.argv[1]) as report:
            lines = [line.split() for line in report if line.strip()]
    except OSError as error:
        print(f"FAIL eco: cannot read the report ({error.strerror})")
        return 1

    counts = {}
    named = {"added": 0, "moved": 0}
    for words in lines:
        if len(words) == 2 and words[0] in ("base_cells", "added", "moved", "clock_tree_or_macros_moved"):
            try:
                counts[words[0]] = int(words[1])
            except ValueError:
                print(f"FAIL eco: {words[0]} is not a count: {words[1]}")
                return 1
        elif words[0] == "added_cell":
            named["added"] += 1
        elif words[0] == "moved_cell":
            named["moved"] += 1

    failures = []
    for key in ("base_cells", "added", "moved", "clock_tree_or_macros_moved"):
        if key not in counts:
            failures.append(f"no count {key} in {sys.argv[1]}")
    if failures:
        for failure in failures:
            print(f"FAIL eco: {failure}")
        return 1
    for key in ("added", "moved"):
        if named[key] != counts[key]:
            failures.append(f"{key} {counts[key]}, but {named[key]} cells named")
    if counts["clock_tree_or_macros_moved"]:
        failures.append(f"{counts['clock_tree_or_macros_moved']} clock tree cells or macros moved")
    if counts["base_cells"] <= 0:
        failures.append("the base has no cells")
    else:
        share = 100.0 * (counts["added"] + counts["moved"]) / counts["base_cells"]
        print(f"eco: added {counts['added']} moved {counts['moved']} of {counts['base_cells']} ({share:.3f}%)")
        if share > LIMIT_PCT:
            failures.append(f"{counts['added'] + counts['moved']} cells added or moved, {share:.3f}%, "
                            f"over {LIMIT_PCT:.1f}% of the base")
    for failure in failures:
        print(f"FAIL eco: {failure}")
    if failures:
        return 1
    print("check eco: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
