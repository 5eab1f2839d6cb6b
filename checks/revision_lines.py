#!/usr/bin/env python3
"""A revision's RTL against the revision before it and the revision's patches.

usage: revision_lines.py FROM DESIGN FOLDER

FROM and DESIGN are the design files of the revision before it and of the
revision, FOLDER holds the revision's patches (NAME.sv.patch) and added
modules (NAME.sv). Every file of DESIGN must be the file of FROM, an equal
copy of it, the file of FROM with its patch applied at the patch's own line
numbers, or an added module equal to FOLDER's. Nothing else may differ.
"""

import json
import re
import sys
from pathlib import Path

HUNK = re.compile(r"@@ -(\d+)(?:,(\d+))? \+(\d+)(?:,(\d+))? @@")
failures = []


def fail(text):
    failures.append(text)
    print("FAIL " + text)


def read_patch(path):
    lines = path.read_text().splitlines(keepends=True)
    if len(lines) < 3 or not lines[0].startswith("--- ") or not lines[1].startswith("+++ "):
        raise ValueError(f"{path} does not begin with a unified diff's two file lines")
    hunks = []
    index = 2
    while index < len(lines):
        match = HUNK.match(lines[index])
        if not match:
            raise ValueError(f"{path} line {index + 1}: expected a hunk, one file a patch")
        old_start, old_count, new_start, new_count = (int(group) if group is not None else 1 for group in match.groups())
        old, new = [], []
        index += 1
        while index < len(lines) and (len(old) < old_count or len(new) < new_count or lines[index].startswith("\\")):
            line = lines[index]
            if line.startswith("\\"):
                for side in (old, new):
                    if side and side[-1].endswith("\n"):
                        side[-1] = side[-1][:-1]
            elif line[:1] in (" ", "\n"):
                old.append(line[1:] or "\n")
                new.append(line[1:] or "\n")
            elif line[:1] == "-":
                old.append(line[1:])
            elif line[:1] == "+":
                new.append(line[1:])
            else:
                raise ValueError(f"{path} line {index + 1}: not a line of a hunk")
            index += 1
        if len(old) != old_count or len(new) != new_count:
            raise ValueError(f"{path}: a hunk at line {old_start} is shorter than its header says")
        hunks.append((old_start, new_start, old, new))
    if not hunks:
        raise ValueError(f"{path} holds no hunk")
    return hunks


def apply_exactly(name, text, hunks):
    """The text with each hunk at its own line number, or None where one does not match there."""
    lines = text.splitlines(keepends=True)
    result = []
    position = 0
    for number, (old_start, new_start, old, new) in enumerate(hunks, 1):
        start = old_start - 1 if old else old_start
        if start < position or lines[start:start + len(old)] != old:
            fail(f"{name} hunk {number} does not match the revision before it at line {old_start}")
            return None
        result += lines[position:start]
        if new and len(result) + 1 != new_start:
            fail(f"{name} hunk {number} says new line {new_start}, but lands at line {len(result) + 1}")
            return None
        result += new
        position = start + len(old)
    return "".join(result + lines[position:])


def first_difference(expected, got):
    expected_lines, got_lines = expected.splitlines(), got.splitlines()
    for number, (want, have) in enumerate(zip(expected_lines, got_lines), 1):
        if want != have:
            return number
    return min(len(expected_lines), len(got_lines)) + 1


def check(from_design, design, folder):
    from_files = json.loads(Path(from_design).read_text())["files"]
    files = json.loads(Path(design).read_text())["files"]
    own = Path(design).parent / "rtl"
    patches = {path.name[: -len(".patch")]: path for path in folder.glob("*.sv.patch")}
    added = {path.name: path for path in folder.glob("*.sv")}
    if not patches and not added:
        raise ValueError(f"{folder} holds no patch and no module")

    kept = [path for path in files if Path(path).name not in added]
    if [Path(path).name for path in kept] != [Path(path).name for path in from_files]:
        fail(f"{design} lists other files than the revision before it, besides the added {sorted(added)}")
        return
    for name in sorted(set(patches) - {Path(path).name for path in files}):
        fail(f"{folder}/{name}.patch changes no file of {design}")

    counts = {"patched": 0, "copied": 0, "added": 0, "unchanged": 0}
    for path in files:
        name = Path(path).name
        if Path(path) != own / name and (name in patches or name in added):
            fail(f"{name} is read from {path}, not from the revision's copy in {own}")
    for before, path in zip(from_files, kept):
        name = Path(path).name
        if name in patches:
            expected = apply_exactly(name, Path(before).read_text(), read_patch(patches[name]))
            if expected is None:
                continue
            got = Path(path).read_text()
            if got != expected:
                fail(f"{name} line {first_difference(expected, got)}: differs from the revision before it "
                     f"outside {patches[name]}")
                continue
            counts["patched"] += 1
        elif Path(path) == Path(before):
            counts["unchanged"] += 1
        elif Path(path).read_bytes() != Path(before).read_bytes():
            line = first_difference(Path(before).read_text(), Path(path).read_text())
            fail(f"{name} line {line}: differs from {before}, and {folder} has no patch for it")
        else:
            counts["copied"] += 1
    for name, source in added.items():
        path = own / name
        if not path.is_file() or path.read_bytes() != source.read_bytes():
            fail(f"{name}: the revision's copy differs from {source}")
        else:
            counts["added"] += 1
    listed = {Path(path).name for path in files if Path(path).parent == own}
    for path in sorted(own.glob("*")):
        if path.name not in listed:
            fail(f"{path} is not listed in {design}")
    print(f"check revision_lines {folder}: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))


def main():
    if len(sys.argv) != 4:
        print("usage: revision_lines.py FROM DESIGN FOLDER")
        return 2
    try:
        check(sys.argv[1], sys.argv[2], Path(sys.argv[3]))
    except (OSError, ValueError, KeyError) as error:
        fail(f"revision_lines: {error}")
    print("check revision_lines " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
