# The burst erasure on top of the step gear-shift, patched into the gear
# revision's routed layout by the change stage (make eco REVISION=erasure).
# make signoff-erasure runs this file with the revision's variables:
# -D design=build/eco/erasure/design.json (written by make beside the
# revision's patched RTL) -D tree=eco/erasure -D views=erasure. Run alone, it
# would judge the base.
include = "signoff/tsr.toml"
name = "tsr-erasure"

# the change stage keeps the gear revision's ports, pin shapes and order,
# outline and clock tree; the flops that it adds join leaves of the tree
[frozen]
start = "$build/eco/gear/flow/8_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["*erase_threshold*"]
reason = "u_regs.u_axi.erase_threshold[0] to [7], the ERASE_THRESHOLD register, are new flops: each joins an axi_clk leaf of the register unit with a free slot (8 sinks at most), as the change report lists"
