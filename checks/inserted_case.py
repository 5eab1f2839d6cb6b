#!/usr/bin/env python3
"""A bad case for checks/inserted.tcl: the routed DEF with one more buffer,
whose output drives a net without a load.

    python3 checks/inserted_case.py ROUTED.def BAD.def
"""
import re
import sys


def main(source, target):
    text = open(source).read()
    count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    nets = re.search(r"^NETS (\d+) ;", text, re.M)
    if not count or not nets:
        sys.exit(f"inserted_case: {source} has no COMPONENTS or NETS section")
    text = text.replace(count.group(0), f"COMPONENTS {int(count.group(1)) + 1} ;", 1)
    text = text.replace("END COMPONENTS", "    - bad_unloaded sg13g2_buf_1 + PLACED ( 0 0 ) N ;\nEND COMPONENTS", 1)
    text = text.replace(nets.group(0), f"NETS {int(nets.group(1)) + 1} ;", 1)
    text = text.replace("END NETS", "    - bad_unloaded_net ( bad_unloaded X ) + USE SIGNAL ;\nEND NETS", 1)
    open(target, "w").write(text)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
