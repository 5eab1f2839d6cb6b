import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: break_reset.py NETLIST COPY OUTPUT_PORT")
source, target, port = sys.argv[1:4]
text = open(source).read()

instance_pattern = re.compile(r"^ *(sg13g2_\w+|RM_\w+) +(\\\S+|\S+) +\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
outputs = {"Q", "Y", "X", "GCLK", "L_HI", "L_LO"}

cells = {}
driver = {}
loads = {}
for match in instance_pattern.finditer(text):
    kind, name = match.group(1), match.group(2)
    pins = dict(pin_pattern.findall(match.group(3)))
    cells[name] = (kind, pins, match.span(3))
    for pin, net in pins.items():
        if pin in outputs or kind.startswith("RM_") and pin.startswith("A_DOUT"):
            driver[net] = (name, pin)
        else:
            loads.setdefault(net, []).append((name, pin))
if not cells:
    sys.exit(f"break_reset: no cells in {source}")


def is_flop(kind):
    return kind.startswith("sg13g2_sdf") or kind.startswith("sg13g2_df")


def is_buffer(kind):
    return kind.startswith(("sg13g2_buf", "sg13g2_dlygate"))


# output port back through its buffers to the flop
net = port
while True:
    if net not in driver:
        sys.exit(f"break_reset: {port} is not driven by a flop")
    name, _ = driver[net]
    kind, pins, _ = cells[name]
    if is_flop(kind):
        break
    if not is_buffer(kind):
        sys.exit(f"break_reset: {port} reaches {kind} {name} before a flop")
    net = pins["A"]
flop = name

# synchronized resets, each net with its value out of reset
level = {}
for name, (kind, pins, _) in cells.items():
    if is_flop(kind) and re.search(r"reset_sync\.second_stage", name):
        level[pins["Q"]] = 1
if len(level) != 3:
    sys.exit(f"break_reset: {len(level)} reset synchronizers found, not 3")
pending = list(level)
while pending:
    net = pending.pop()
    for name, pin in loads.get(net, []):
        kind, pins, _ = cells[name]
        if is_buffer(kind):
            found, polarity = pins["X"], level[net]
        elif kind.startswith("sg13g2_inv"):
            found, polarity = pins["Y"], 1 - level[net]
        elif kind.startswith("sg13g2_mux2") and pin == "A0":
            # the test_mode bypass
            found, polarity = pins["X"], level[net]
        else:
            continue
        if found not in level:
            level[found] = polarity
            pending.append(found)

# logic cone of the flop's data input, up to flops, macros and ports
cone = set()
pending = [cells[flop][1]["D"]]
while pending:
    net = pending.pop()
    if net in level or net not in driver:
        continue
    name, _ = driver[net]
    kind, pins, _ = cells[name]
    if name in cone or is_flop(kind) or kind.startswith("RM_"):
        continue
    cone.add(name)
    pending.extend(net for pin, net in pins.items() if pin not in outputs)

# a private copy of the cone drives the flop, with every reset pin in it
# tied to its inactive level, so that the flops that share the cone keep theirs
def copied(net):
    if net in level:
        return f"1'b{level[net]}"
    if net in driver and driver[net][0] in cone:
        return f"break_reset_net_{copies[driver[net][0]]}"
    return f"{net} " if net.startswith("\\") else net


copies = {name: index for index, name in enumerate(sorted(cone))}
tied = 0
wires = []
instances = []
for name, index in copies.items():
    kind, pins, _ = cells[name]
    tied += sum(net in level for pin, net in pins.items() if pin not in outputs)
    connections = ", ".join(f".{pin}({copied(net)})" for pin, net in pins.items())
    wires.append(f" wire break_reset_net_{index};\n")
    instances.append(f" {kind} break_reset_cell_{index} ({connections});\n")

# an asynchronous reset of the flop itself
kind, pins, (start, end) = cells[flop]
changes = {"D": copied(pins["D"])}
if pins.get("RESET_B") in level:
    changes["RESET_B"] = "1'b1"
    tied += 1
if not tied:
    sys.exit(f"break_reset: no reset reaches {flop}")
body = text[start:end]
for pin, value in changes.items():
    body = re.sub(rf"\.{pin}\([^()]*\)", lambda match: f".{pin}({value})", body)
text = text[:start] + body + text[end:]

# wires ahead of the first cell, which may use them
end = text.rindex("endmodule")
text = text[:end] + "".join(instances) + text[end:]
first = instance_pattern.search(text).start()
text = text[:first] + "".join(wires) + text[first:]
open(target, "w").write(text)
print(f"break_reset: {port} from {flop}, {len(cone)} cells of its data cone copied, {tied} reset pins tied inactive")
