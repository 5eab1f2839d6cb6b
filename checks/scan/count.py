#!/usr/bin/env python3
"""Every flop of the netlist must sit on a scan chain of the stitch report."""
import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: count.py NETLIST STITCH_REPORT")
    netlist = Path(sys.argv[1]).read_text()
    report = Path(sys.argv[2]).read_text().splitlines()

    flops = len(re.findall(r"^\s*sg13g2_s?dfr\w*\s", netlist, re.MULTILINE))
    plain = len(re.findall(r"^\s*sg13g2_dfr\w*\s", netlist, re.MULTILINE))
    chained = 0
    chains = 0
    unchained = []
    for line in report:
        words = line.split()
        if words[:1] == ["chain"]:
            if len(words) < 5 or words[3] != "flops" or not words[4].isdigit():
                sys.exit(f"FAIL unreadable chain line: {line}")
            chained += int(words[4])
            chains += 1
        elif words[:1] == ["unchained"]:
            unchained.append(words[1] if len(words) > 1 else "?")
    if not chains or not flops:
        sys.exit(f"FAIL scan count: {chains} chains in the report, {flops} flops in the netlist")

    print(f"scan count: {flops} flops in the netlist, {chained} on {chains} chains, "
          f"{plain} without a scan input, {len(unchained)} left out")
    if plain or unchained or chained != flops:
        for name in unchained:
            print(f"unchained {name}")
        sys.exit("FAIL scan count: not every flop is on a chain")
    print("scan count: passed")


if __name__ == "__main__":
    main()
