#!/usr/bin/env python3
"""Copies a SPEF without the parasitics of its first net that a cell drives
into a cell's input, for the clock tree check's refusal of a loaded driver
with no parasitics; prints the dropped net."""
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: drop_net.py SPEF OUT")
    names = {}
    dropped = None
    with open(sys.argv[1]) as spef, open(sys.argv[2], "w") as out:
        block = []
        in_map = False
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
            if line.startswith("*D_NET"):
                in_map = False
                block = [line]
                continue
            if block:
                block.append(line)
                if line.startswith("*END"):
                    connections = [entry.split() for entry in block if entry.startswith("*I ")]
                    driven = any(words[2] == "O" for words in connections if len(words) > 2)
                    loaded = any(words[2] == "I" for words in connections if len(words) > 2)
                    if dropped is None and driven and loaded:
                        net = block[0].split()[1]
                        dropped = names.get(net, net)
                    else:
                        out.writelines(block)
                    block = []
                continue
            out.write(line)
    if dropped is None:
        sys.exit("drop_net: no net driven by a cell into a cell")
    print(f"dropped {dropped}")


if __name__ == "__main__":
    main()
