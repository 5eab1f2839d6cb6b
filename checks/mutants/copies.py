#!/usr/bin/env python3
"""Copies of RTL files for the mutant proofs.

For each proof this writes OUT/NAME/ with the RTL files that the proof reads,
unchanged, and a changed copy of one of them whose modules carry the suffix
_changed, so that a miter can hold both. The change is either a survivor of
sign-off's mutant draw, made in the text, or an assertion added to the
module. An edit whose text is not found exactly once in its file stops the
script, so that a change of the RTL cannot leave a proof on stale text.
The RTL's own concurrent assertions, which the formal reader does not take,
are left out of every copy; they are checks of the simulation, and no proof
relies on them.

    python3 checks/mutants/copies.py OUT
"""
import pathlib
import re
import sys

# name: files read unchanged, the file that is changed, [(text, replacement)]
PROOFS = {
    "sync_first_stage": (
        ["tsr_sync.sv"], "tsr_sync.sv",
        [("""    if (!rst_n) begin
      first_stage <= RESET_VALUE;
      sync_out <= RESET_VALUE;
    end else begin
      first_stage <= async_in;
      sync_out <= first_stage;
    end
  end
""", """    if (!rst_n) begin
      sync_out <= RESET_VALUE;
    end else begin
      sync_out <= first_stage;
    end
  end

  always_ff @(posedge clk) begin
    first_stage <= async_in;
  end
""")]),
    "lane_update_busy": (
        ["tsr_pkg.sv"], "tsr_lane.sv",
        [("\nendmodule", """
  // every other term of busy, which holds it whenever update[2] is high, so
  // that busy without update[2], as the survivor reads it, is busy
  logic busy_rest;

`ifndef WEAKENED
  assign busy_rest = input_valid | valid_y | update[0] | update[1] | tail_start | (energy_valid != '0) | abs_valid
                     | magnitude_valid | tail_active | peak_valid | (result_pipe != '0) | result_valid;
`else
  assign busy_rest = input_valid | valid_y | tail_start;
`endif

  always @(posedge clk) begin
    if (rst_n) assert (!update[2] || busy_rest);
  end

endmodule""")]),
}

SIMULATION_CHECKS = [r"^[ \t]*property \w+;.*?endproperty[ \t]*\n", r"^[ \t]*assert property \(\w+\);[ \t]*\n"]


def without_checks(text):
    for pattern in SIMULATION_CHECKS:
        text = re.sub(pattern, "", text, flags=re.M | re.S)
    if "assert property" in text:
        sys.exit("copies: an assertion of the RTL is in a form that the copy does not leave out")
    return text


def changed_copy(text, edits):
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            sys.exit(f"copies: the text to change is found {count} times:\n{old}")
        text = text.replace(old, new)
    for module in re.findall(r"^module\s+(\w+)", text, flags=re.M):
        text = re.sub(rf"\b{module}\b", f"{module}_changed", text)
    return text


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: copies.py OUT")
    out = pathlib.Path(sys.argv[1])
    rtl = pathlib.Path("rtl")
    for name, (files, changed, edits) in PROOFS.items():
        folder = out / name
        folder.mkdir(parents=True, exist_ok=True)
        for file in files:
            (folder / file).write_text(without_checks((rtl / file).read_text()))
        (folder / "changed.sv").write_text(changed_copy(without_checks((rtl / changed).read_text()), edits))
        print(f"copies: {name}: {changed} changed in {len(edits)} places")


if __name__ == "__main__":
    main()
