#!/usr/bin/env python3
import sys
from pathlib import Path

LOOP_MARGIN_NS = 0.1 * 7.8125


def pending_keys(path):
    keys = []
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: slack.py REPORT PENDING")
    report = Path(sys.argv[1])
    listed = any(key.startswith("tsr:slack") for key in pending_keys(Path(sys.argv[2])))

    groups = {}
    for line in report.read_text().splitlines():
        words = line.split()
        if len(words) >= 3 and words[1] == "wns_ns":
            if words[2] == "none":
                continue
            try:
                groups[words[0]] = float(words[2])
            except ValueError:
                sys.exit(f"FAIL unreadable slack line: {line}")

    # the three clocks and the canceller's loop must be in the report, or the
    # check cannot judge
    missing = [group for group in ("core_clk", "axi_clk", "radio_clk", "canceller_loop") if group not in groups]
    if missing:
        sys.exit(f"FAIL {report}: no slack for {' '.join(missing)}")

    failed = False
    for group, wns in sorted(groups.items()):
        state = "ok"
        if wns < 0:
            state = "listed in pending" if listed else "NEGATIVE"
            failed = failed or not listed
        print(f"slack {group} {wns:+.3f} ns {state}")
    # the step gear-shift adds a shift inside the canceller's loop after the
    # netlist freeze, so the loop keeps a tenth of the core_clk period
    loop = groups["canceller_loop"]
    if loop < LOOP_MARGIN_NS:
        print(f"slack canceller_loop {loop:+.3f} ns under the {LOOP_MARGIN_NS:.3f} ns kept for the gear-shift")
        failed = True
    if failed:
        sys.exit("FAIL negative slack that signoff/pending does not list, or too little on the canceller loop")
    print("slack: passed")


if __name__ == "__main__":
    main()
