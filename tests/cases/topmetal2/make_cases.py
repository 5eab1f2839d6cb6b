#!/usr/bin/env python3
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "checks"))
from topmetal2 import drawing_layer

# each case is a pair of lines as (x, y, width, length) in um
CASES = {
    "close": [(0, 0, 6, 60), (10, 0, 6, 60)],
    "spaced": [(0, 0, 6, 60), (12, 0, 6, 60)],
    "short_run": [(0, 0, 6, 60), (10, 20, 6, 60)],
    "narrow": [(0, 0, 4, 60), (8, 0, 4, 60)],
}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: make_cases.py FOLDER")
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    layer, datatype = drawing_layer()

    for name, lines in CASES.items():
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("case")
        shapes = top.shapes(layout.layer(layer, datatype))
        for x, y, width, length in lines:
            shapes.insert(db.DBox(x, y, x + width, y + length))
        layout.write(str(folder / f"{name}.gds"))
        print(f"case {folder / name}.gds")


if __name__ == "__main__":
    main()
