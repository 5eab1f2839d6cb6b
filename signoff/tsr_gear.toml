# The step gear-shift, patched into the base's routed layout by the change
# stage (make eco REVISION=gear). make signoff-gear runs this file with the
# revision's variables: -D design=build/eco/gear/design.json (written by make
# beside the revision's patched RTL) -D tree=eco/gear -D views=base (the
# revision has no views of its own, so the base's stay held to the ones
# built). Run alone, it would judge the base.
include = "signoff/tsr.toml"
name = "tsr-gear"

# the change stage keeps the base's ports, pin shapes and order, outline and
# clock tree; the flops that it adds join leaves of the tree
[frozen]
start = "$build/flow/8_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["*sample_index*"]
reason = "u_canceller.u_lms.sample_index[0] to [6], the gear-shift's count of the window's samples, are new flops: each joins a core_clk leaf of the canceller with a free slot (8 sinks at most), as the change report lists"
