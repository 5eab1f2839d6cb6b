#!/usr/bin/env python3
"""Writes eco/REVISION/design.json for each functional revision from design.json."""

import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# runs that a revision adds to a run of the base, by the base run's first test
EXTRA_TESTS = {"erasure": {"saturation": ["erasure", "erasure_write"]}}
EXTRA_PLUSARGS = {"erasure": ["+revision=erasure"]}


def revision_design(base, revision):
    design = json.loads(json.dumps(base))
    copies = {path.name: path.relative_to(ROOT).as_posix() for path in (ROOT / "eco" / revision / "rtl").glob("*.sv")}
    design["files"] = [copies.pop(Path(name).name, name) for name in base["files"]]
    if copies:
        raise SystemExit(f"eco/{revision}/rtl holds {sorted(copies)}, which design.json does not list")
    design["bench"]["data"] = [f"tests/cases/{revision}"]
    runs = []
    for plusargs in base["bench"]["plusargs"]:
        words = plusargs.split()
        tests = words[0].split("=", 1)[1].split(",")
        tests += EXTRA_TESTS.get(revision, {}).get(tests[0], [])
        words[0] = "+test=" + ",".join(tests)
        runs.append(" ".join(words + [f"+cases=tests/cases/{revision}"] + EXTRA_PLUSARGS.get(revision, [])))
    design["bench"]["plusargs"] = runs
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="fail where a committed copy differs")
    args = parser.parse_args()
    base = json.loads((ROOT / "design.json").read_text())
    stale = []
    for revision in ("gear", "erasure"):
        path = ROOT / "eco" / revision / "design.json"
        text = revision_design(base, revision)
        if args.check:
            if not path.exists() or path.read_text() != text:
                stale.append(path.relative_to(ROOT).as_posix())
        else:
            path.write_text(text)
    if stale:
        print(f"{', '.join(stale)} differ from design.json; run python3 eco/design.py")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
