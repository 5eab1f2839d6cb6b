include = "signoff/tsr.limits.toml"
name = "tsr-gear"
design = "eco/gear/design.json"
related_clocks = [["core_clk", "axi_clk"]]

[vars]
build = "build"

[timing]
# one core_clk period bounds every crossing and asynchronous input
max_delay_ns = 7.8125

[[mode]]
name = "func"
sdc = ["constraints/tsr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsr.sdc"]

# scan ports in the functional mode, where the chip holds them quiet: the
# LLR link's budget, so that every port is timed in every mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.1, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "s_axi_aresetn", "radio_rst_n"]
modes = ["func"]
reason = "each reset port is asserted asynchronously and released through a tsr_reset_sync in its own domain"

[[crossing]]
scheme = "reset"
from = ["u_radio_reset_sync.second_stage"]
modes = ["func"]
reason = "the radio domain's reset, released on radio_clk, enters the core domain only through the tsr_sync u_radio_reset_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_radio_in.write_gray*", "u_radio_in.read_gray*"]
reason = "Gray pointers of the radio FIFO, each through a two-stage tsr_sync in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_radio_in.storage*"]
reason = "FIFO words, read only after the write pointer has passed its synchronizer into the core domain"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register and memory-window access is a whole 32-bit word, so the byte offset inside it is not decoded"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (0) or SLVERR (2), so the low bit of each response is always 0"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after placement"

[files]
synth = "$build/synth/tsr.v"
def = "$build/flow/8_final.def"
gds = "$build/flow/8_final.gds"

# the decks as at a release: the kit's extra rules run on one core and take
# over an hour on a die of this size
[decks]
extra_rules = false
