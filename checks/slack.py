#!/usr/bin/env python3
import sys
from pathlib import Path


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

    # the three clocks must be in the report, or the check cannot judge
    missing = [clock for clock in ("core_clk", "axi_clk", "radio_clk") if clock not in groups]
    if missing:
        sys.exit(f"FAIL {report}: no slack for {' '.join(missing)}")

    failed = False
    for group, wns in sorted(groups.items()):
        state = "ok"
        if wns < 0:
            state = "listed in pending" if listed else "NEGATIVE"
            failed = failed or not listed
        print(f"slack {group} {wns:+.3f} ns {state}")
    if failed:
        sys.exit("FAIL negative slack that signoff/pending does not list")
    print("slack: passed")


if __name__ == "__main__":
    main()
