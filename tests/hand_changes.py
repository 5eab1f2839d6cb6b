#!/usr/bin/env python3
"""Hand changes of the lines that the two revisions add, for the bench.

Sign-off's mutant draws did not fall on the lines that the gear-shift and the
burst erasure add, so each of those lines is changed here by hand in a copy
of the final revision's RTL (the erasure revision, which holds both), as
make builds it with its design file. Three changes of the base's spectrum
go with them, a twiddle a step off and the history written back without
its update or in the wrong word order, which only the HISTORY read-back
after each case can see. For each change this writes OUT/NAME/
with the changed copies and a file list in the form of tb/files.f, and
prints one line a run: name, bench test, and whether the bench must pass
(the unchanged copy) or fail.

    python3 tests/hand_changes.py OUT BUILD/eco/erasure/design.json > OUT/runs.txt

An edit whose text is not found exactly once in its file stops the script,
so that a change of the RTL cannot leave a run untested.
"""
import json
import pathlib
import shutil
import sys

FILES = "tb/files.f"
RUN = "saturation,erasure,erasure_write"

# name, file, text, replacement (None: the base's file), test, expected outcome
CHANGES = [
    ("unchanged", None, None, None, RUN, "pass"),
    ("unchanged_registers", None, None, None, "sram_windows", "pass"),
    ("gear_from_32", "tsr_canceller_lms.sv",
     "GEAR_SAMPLES = 64;", "GEAR_SAMPLES = 32;", RUN, "fail"),
    ("gear_count_wraps", "tsr_canceller_lms.sv",
     "end else if (step[3] && !sample_index[GEAR_BIT]) begin", "end else if (step[3]) begin", RUN, "fail"),
    ("no_halving", "tsr_canceller_lms.sv", None, None, RUN, "fail"),
    ("threshold_at_or_under", "tsr_combiner.sv",
     "best_sinr < erase_threshold", "best_sinr <= erase_threshold", RUN, "fail"),
    ("threshold_no_reset", "tsr_regs_axi.sv",
     "      erase_threshold <= 8'd0;\n", "", "sram_windows", "fail"),
    ("twiddle_step_off", "tsr_fft_stream.sv", "14'd8153;", "14'd8152;", "workload", "fail"),
    ("history_not_updated", "tsr_spectrum.sv",
     "assign turned = log_valid ? updated : history[0];", "assign turned = history[0];", "jammers", "fail"),
    ("history_word_order", "tsr_spectrum.sv", "port_address <= {store_channel, word_reverse(store_word)};",
     "port_address <= {store_channel, store_word};", "jammers", "fail"),
    ("unchanged_jammers", None, None, None, "jammers", "pass"),
    ("unchanged_workload", None, None, None, "workload", "pass"),
]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: hand_changes.py OUT DESIGN")
    out = pathlib.Path(sys.argv[1])
    design = pathlib.Path(sys.argv[2])
    own = design.parent / "rtl"
    files = json.load(open(design))["files"]
    copies = {pathlib.Path(f).name: f for f in files if pathlib.Path(f).parent == own}
    if not copies:
        sys.exit(f"hand_changes: {design} lists no copy in {own}")
    listed = open(FILES).read().splitlines()
    names = [pathlib.Path(line).name for line in listed]
    order = [pathlib.Path(f).name for f in files]
    for name, file, text, replacement, test, expect in CHANGES:
        folder = out / name
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        for base, path in copies.items():
            shutil.copy(path, folder / base)
        changed = dict(copies)
        if file is not None and file not in changed:
            changed[file] = str(pathlib.Path("rtl") / file)
            shutil.copy(changed[file], folder / file)
        if file is not None:
            target = folder / file
            if text is None:
                shutil.copy(pathlib.Path("rtl") / file, target)
            else:
                source = target.read_text()
                if source.count(text) != 1:
                    sys.exit(f"hand_changes: {name}: the text to change is in {file} {source.count(text)} times, not once")
                target.write_text(source.replace(text, replacement))
        # modules that the revisions add go ahead of the file that follows them in the design
        lines = []
        for line in listed:
            base = pathlib.Path(line).name
            if line.startswith("rtl/") and base in order:
                lines += [str(folder / name) for name in order[: order.index(base)]
                          if name in copies and name not in names and str(folder / name) not in lines]
            lines.append(str(folder / base) if line.startswith("rtl/") and base in changed else line)
        (folder / "files.f").write_text("\n".join(lines) + "\n")
        print(name, test, expect)


if __name__ == "__main__":
    main()
