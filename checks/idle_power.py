#!/usr/bin/env python3
import json
import sys

LIMIT = 0.15


def cell_power(path):
    with open(path) as report_file:
        report = json.load(report_file)
    power = report["checks"]["power"]
    if power.get("status") not in ("pass", "fail"):
        raise ValueError(f"{path}: the power check has status {power.get('status')}")
    figures = power["figures"]
    total = float(figures["power_mw"]["value"])
    macros = float(figures["macro_power_mw"]["value"])
    pads = float(figures["pad_power_mw"]["value"])
    cells = total - macros - pads
    if total <= 0 or cells <= 0:
        raise ValueError(f"{path}: power {total} mW with {macros} mW in macros")
    return total, cells


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: idle_power.py WORKLOAD_REPORT IDLE_REPORT")
    try:
        load_total, load_cells = cell_power(sys.argv[1])
        idle_total, idle_cells = cell_power(sys.argv[2])
    except (OSError, KeyError, ValueError, TypeError) as error:
        print(f"FAIL idle_power: {error!r}")
        sys.exit(2)
    ratio = idle_cells / load_cells
    print(f"idle_power workload {load_cells:.3f} mW of cells ({load_total:.3f} mW in all), "
          f"idle {idle_cells:.3f} mW of cells ({idle_total:.3f} mW in all), ratio {100 * ratio:.1f}%")
    if ratio > LIMIT:
        print(f"FAIL idle_power: idle cell power is {100 * ratio:.1f}% of full load, above {100 * LIMIT:.0f}%")
        sys.exit(1)


main()
