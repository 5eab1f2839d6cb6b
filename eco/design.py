#!/usr/bin/env python3
"""Builds a revision's RTL and design file from the revision before it.

    design.py list ECO_BUILD REVISION...     the file list of the last revision
    design.py build REVISION FROM OUT        OUT/rtl/ and OUT/design.json

eco/REVISION/NAME.sv.patch is a unified diff against NAME.sv of the revision
before it (FROM, a design file), and eco/REVISION/NAME.sv is a module that the
revision adds. A patch must apply exactly, with no fuzz and no offset.
"""

import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BASE = "design.json"

# runs that a revision adds to a run of the base, by the base run's first test
EXTRA_TESTS = {"erasure": {"saturation": ["erasure", "erasure_write"]}}
EXTRA_PLUSARGS = {"erasure": ["+revision=erasure"]}


def fail(message):
    print(f"eco: {message}", file=sys.stderr)
    sys.exit(1)


def changes(revision):
    folder = ROOT / "eco" / revision
    if not folder.is_dir():
        fail(f"no folder eco/{revision}")
    patched = sorted(path.name[: -len(".patch")] for path in folder.glob("*.sv.patch"))
    added = sorted(path.name for path in folder.glob("*.sv"))
    if not patched and not added:
        fail(f"eco/{revision} holds no patch and no module")
    return patched, added


def revision_files(from_files, revision, out):
    """The revision's list: every file that differs from the base lies in out/rtl/."""
    patched, added = changes(revision)
    base = set(json.loads((ROOT / BASE).read_text())["files"])
    names = [Path(path).name for path in from_files]
    for name in patched:
        if name not in names:
            fail(f"eco/{revision}/{name}.patch: the revision before it has no {name}")
    for name in added:
        if name in names:
            fail(f"eco/{revision}/{name} replaces a file of the revision before it; keep it as a patch")
    files = []
    for path in from_files:
        name = Path(path).name
        files.append(f"{out}/rtl/{name}" if name in patched or path not in base else path)

    # new modules go ahead of the first file that the revision changes
    first = min((names.index(name) for name in patched), default=len(files) - 1)
    files[first:first] = [f"{out}/rtl/{name}" for name in added]
    return files


def apply_patch(patch, source, target):
    run = subprocess.run(["patch", "--force", "--fuzz=0", "--no-backup-if-mismatch", "--reject-file=-",
                          "--output=-", str(source), str(patch)],
                         stdin=subprocess.DEVNULL, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)
    said = [line for line in run.stderr.splitlines() if not line.startswith("patching file ")]
    if run.returncode != 0 or said:
        fail(f"{patch.relative_to(ROOT)} does not apply exactly to {source}\n" + "\n".join(said))
    target.write_text(run.stdout)


def design_for(base, revision, files):
    design = json.loads(json.dumps(base))
    design["files"] = files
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


def build(revision, from_design, out):
    base = json.loads((ROOT / BASE).read_text())
    from_files = json.loads(Path(from_design).read_text())["files"]
    files = revision_files(from_files, revision, out)
    patched, added = changes(revision)
    rtl = Path(out) / "rtl"
    design = Path(out) / "design.json"
    design.unlink(missing_ok=True)
    if rtl.exists():
        shutil.rmtree(rtl)
    rtl.mkdir(parents=True)

    sources = {Path(path).name: Path(path) for path in from_files}
    for path in files:
        name = Path(path).name
        target = rtl / name
        if not path.startswith(f"{out}/rtl/"):
            continue
        if name in patched:
            try:
                apply_patch(ROOT / "eco" / revision / f"{name}.patch", sources[name], target)
            except SystemExit:
                shutil.rmtree(rtl)
                raise
        elif name in added:
            shutil.copyfile(ROOT / "eco" / revision / name, target)
        else:
            shutil.copyfile(sources[name], target)
    design.write_text(design_for(base, revision, files))


def main():
    if len(sys.argv) >= 4 and sys.argv[1] == "list":
        files = json.loads((ROOT / BASE).read_text())["files"]
        for revision in sys.argv[3:]:
            files = revision_files(files, revision, f"{sys.argv[2]}/{revision}")
        print(" ".join(files))
    elif len(sys.argv) == 5 and sys.argv[1] == "build":
        build(*sys.argv[2:])
    else:
        print("usage: design.py list ECO_BUILD REVISION... | design.py build REVISION FROM OUT", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
