import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# tie the scan input of the middle scan flop low, which breaks its chain
pins = [match for match in re.finditer(r"\.SCD\(([^()]*)\)", text)]
if not pins:
    sys.exit(f"cut: no scan input in {source}")
middle = pins[len(pins) // 2]
text = text[:middle.start()] + ".SCD(1'b0)" + text[middle.end():]
open(target, "w").write(text)
print(f"cut: scan input {middle.group(1).strip()} tied low")
