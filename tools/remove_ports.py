#!/usr/bin/env python3
# output ports that the equivalence check must not compare become wires of
# the top module: usage remove_ports.py IN.v OUT.v TOP PORT...
import re
import sys

source, target, top, *ports = sys.argv[1:]
text = open(source).read()
found = re.search(rf"\bmodule\s+{re.escape(top)}\s*\(", text)
start = found.start() if found else -1
if start < 0 or not ports:
    sys.exit(f"remove_ports: no module {top} in {source}, or no port given")
header_end = text.index(");", start)
header = text[start:header_end]
for port in ports:
    found = re.search(rf"(\(|,)\s*{re.escape(port)}\s*(?=,|$)", header)
    if not found:
        sys.exit(f"remove_ports: {port} is not a port of {top}")
    kept = "(" if found.group(1) == "(" else ""
    header = header[:found.start()] + kept + header[found.end():]
header = re.sub(r"\(\s*,", "(", header)
body = text[header_end:]
for port in ports:
    body, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)};", rf"\1wire\2 {port};", body, count=1,
                          flags=re.M)
    if count != 1:
        sys.exit(f"remove_ports: no output declaration of {port}")
open(target, "w").write(text[:start] + header + body)
