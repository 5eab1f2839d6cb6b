#!/usr/bin/env python3
"""Picture of a placed DEF with every cell coloured by its unit.

    python3 flow/unit_image.py LAYOUT.def OUT.png [WIDTH]

Units go by instance name, the first pattern that matches; SRAMs are drawn
grey at their LEF size and cells of no unit (clock tree, repair, fill) dark. The legend is
printed, one line a unit with its colour and cell count.
"""
import os
import re
import struct
import sys
import zlib

UNITS = [
    ("spectrum", r"u_capture\.u_spectrum\.", (230, 60, 60)),
    ("capture", r"u_capture\.", (250, 160, 60)),
    ("notches", r"u_canceller\.u_notches\.", (240, 220, 60)),
    ("canceller", r"u_canceller\.", (150, 210, 60)),
    ("lanes", r"u_search\.g_lane", (60, 170, 240)),
    ("search", r"u_search\.", (80, 90, 230)),
    ("combiner", r"u_combiner\.", (200, 90, 220)),
    ("registers", r"u_regs\.", (60, 220, 200)),
    ("radio input", r"u_radio_in\.", (250, 130, 200)),
]
OTHER = (70, 70, 70)
MACRO = (180, 180, 180)
BACKGROUND = (15, 15, 15)


def read_def(path):
    """Die box, then (name, master, x, y) of each placed component."""
    die = None
    cells = []
    in_components = False
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    die = tuple(int(v) / units for v in match.groups())
    for line in text.splitlines():
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components:
            continue
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if match:
            name, master, x, y, orient = match.groups()
            cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return die, cells


def macro_sizes(masters):
    """Width and height of each SRAM kind, from the LEF that the flow reads."""
    sizes = {}
    for master in masters:
        for folder in (os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef"),
                       os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef")):
            path = os.path.join(folder, master + ".lef")
            if os.path.exists(path):
                match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read())
                sizes[master] = (float(match.group(1)), float(match.group(2)))
                break
        else:
            sys.exit(f"unit_image: no LEF for {master}")
    return sizes


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        out.write(chunk(b"IEND", b""))


def main():
    layout, out = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600
    die, cells = read_def(layout)
    if not cells:
        sys.exit(f"unit_image: no placed component in {layout}")
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [bytearray(BACKGROUND * width) for _ in range(height)]
    patterns = [(name, re.compile(pattern), colour) for name, pattern, colour in UNITS]
    counts = {name: 0 for name, _, _ in UNITS}
    macros = []
    for name, master, x, y, orient in cells:
        if master.startswith("RM_"):
            macros.append((master, x, y, orient))
            continue
        colour = OTHER
        for unit, pattern, unit_colour in patterns:
            if pattern.match(name):
                colour = unit_colour
                counts[unit] += 1
                break
        column = int((x - die[0]) * scale)
        row = height - 1 - int((y - die[1]) * scale)
        if 0 <= column < width and 0 <= row < height:
            pixels[row][3 * column:3 * column + 3] = bytes(colour)
    sizes = macro_sizes({master for master, _, _, _ in macros})
    for master, x, y, orient in macros:
        dx, dy = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            dx, dy = dy, dx
        top = max(0, height - 1 - int((y + dy - die[1]) * scale))
        bottom = min(height, height - int((y - die[1]) * scale))
        left, right = int((x - die[0]) * scale), min(width, int((x + dx - die[0]) * scale))
        for row in range(top, bottom):
            pixels[row][3 * left:3 * right] = bytes(MACRO) * (right - left)
    write_png(out, width, height, pixels)
    for unit, _, colour in UNITS:
        print(f"unit_image: {unit:12s} rgb{colour} {counts[unit]} cells")


if __name__ == "__main__":
    main()
