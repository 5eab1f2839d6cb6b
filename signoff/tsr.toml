include = "signoff/tsr.limits.toml"
design = "$design"
related_clocks = [["core_clk", "axi_clk"]]

# The base by default; make signoff runs each revision's configuration with
# the revision's design, its folder under the build and the hand-off views
# that it is held to given by -D
[vars]
build = "build"
design = "design.json"
tree = "."
views = "base"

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

# hand-off views, written by make handoff from the routed layout
[[rebuilt]]
committed = "handoff/$views/tsr.lef"
built = "$build/handoff/$views/tsr.lef"

[[rebuilt]]
committed = "handoff/$views/tsr_*.lib"
built = "$build/handoff/$views/tsr_*.lib"

[[rebuilt]]
committed = "handoff/$views/tsr_*.sdc"
built = "$build/handoff/$views/tsr_*.sdc"

[files]
synth = "$build/$tree/synth/tsr.v"
def = "$build/$tree/flow/8_final.def"
gds = "$build/$tree/flow/8_final.gds"

# the decks as at a release: the kit's extra rules run on one core and take
# over an hour on a die of this size
[decks]
extra_rules = false

# feeds at the crossings of the chip's TopMetal2 straps with the TopMetal1
# stripes, written by signoff/power_sources.py from the grid's DEF
[power]
sources.VDD = [
  ["TopMetal1", 65.160, 50.0], ["TopMetal1", 125.160, 50.0], ["TopMetal1", 185.160, 50.0], ["TopMetal1", 245.160, 50.0],
  ["TopMetal1", 305.160, 50.0], ["TopMetal1", 365.160, 50.0], ["TopMetal1", 425.160, 50.0], ["TopMetal1", 485.160, 50.0],
  ["TopMetal1", 545.160, 50.0], ["TopMetal1", 605.160, 50.0], ["TopMetal1", 665.160, 50.0], ["TopMetal1", 725.160, 50.0],
  ["TopMetal1", 785.160, 50.0], ["TopMetal1", 845.160, 50.0], ["TopMetal1", 905.160, 50.0], ["TopMetal1", 965.160, 50.0],
  ["TopMetal1", 1025.160, 50.0], ["TopMetal1", 1085.160, 50.0], ["TopMetal1", 1145.160, 50.0], ["TopMetal1", 1205.160, 50.0],
  ["TopMetal1", 1265.160, 50.0], ["TopMetal1", 1325.160, 50.0], ["TopMetal1", 1385.160, 50.0], ["TopMetal1", 1445.160, 50.0],
  ["TopMetal1", 1505.160, 50.0], ["TopMetal1", 1565.160, 50.0], ["TopMetal1", 1625.160, 50.0], ["TopMetal1", 1685.160, 50.0],
  ["TopMetal1", 1745.160, 50.0], ["TopMetal1", 1805.160, 50.0], ["TopMetal1", 1865.160, 50.0], ["TopMetal1", 1925.160, 50.0],
  ["TopMetal1", 1985.160, 50.0], ["TopMetal1", 2045.160, 50.0], ["TopMetal1", 2105.160, 50.0], ["TopMetal1", 2165.160, 50.0],
  ["TopMetal1", 2225.160, 50.0], ["TopMetal1", 2285.160, 50.0], ["TopMetal1", 2345.160, 50.0], ["TopMetal1", 2405.160, 50.0],
  ["TopMetal1", 2465.160, 50.0], ["TopMetal1", 2525.160, 50.0], ["TopMetal1", 65.160, 250.0], ["TopMetal1", 125.160, 250.0],
  ["TopMetal1", 185.160, 250.0], ["TopMetal1", 245.160, 250.0], ["TopMetal1", 305.160, 250.0], ["TopMetal1", 365.160, 250.0],
  ["TopMetal1", 425.160, 250.0], ["TopMetal1", 485.160, 250.0], ["TopMetal1", 545.160, 250.0], ["TopMetal1", 605.160, 250.0],
  ["TopMetal1", 665.160, 250.0], ["TopMetal1", 725.160, 250.0], ["TopMetal1", 785.160, 250.0], ["TopMetal1", 845.160, 250.0],
  ["TopMetal1", 905.160, 250.0], ["TopMetal1", 965.160, 250.0], ["TopMetal1", 1025.160, 250.0], ["TopMetal1", 1085.160, 250.0],
  ["TopMetal1", 1145.160, 250.0], ["TopMetal1", 1205.160, 250.0], ["TopMetal1", 1265.160, 250.0], ["TopMetal1", 1325.160, 250.0],
  ["TopMetal1", 1385.160, 250.0], ["TopMetal1", 1445.160, 250.0], ["TopMetal1", 1505.160, 250.0], ["TopMetal1", 1565.160, 250.0],
  ["TopMetal1", 1625.160, 250.0], ["TopMetal1", 1685.160, 250.0], ["TopMetal1", 1745.160, 250.0], ["TopMetal1", 1805.160, 250.0],
  ["TopMetal1", 1865.160, 250.0], ["TopMetal1", 1925.160, 250.0], ["TopMetal1", 1985.160, 250.0], ["TopMetal1", 2045.160, 250.0],
  ["TopMetal1", 2105.160, 250.0], ["TopMetal1", 2165.160, 250.0], ["TopMetal1", 2225.160, 250.0], ["TopMetal1", 2285.160, 250.0],
  ["TopMetal1", 2345.160, 250.0], ["TopMetal1", 2405.160, 250.0], ["TopMetal1", 2465.160, 250.0], ["TopMetal1", 2525.160, 250.0],
  ["TopMetal1", 65.160, 450.0], ["TopMetal1", 125.160, 450.0], ["TopMetal1", 185.160, 450.0], ["TopMetal1", 245.160, 450.0],
  ["TopMetal1", 305.160, 450.0], ["TopMetal1", 365.160, 450.0], ["TopMetal1", 425.160, 450.0], ["TopMetal1", 485.160, 450.0],
  ["TopMetal1", 545.160, 450.0], ["TopMetal1", 605.160, 450.0], ["TopMetal1", 665.160, 450.0], ["TopMetal1", 725.160, 450.0],
  ["TopMetal1", 785.160, 450.0], ["TopMetal1", 845.160, 450.0], ["TopMetal1", 905.160, 450.0], ["TopMetal1", 965.160, 450.0],
  ["TopMetal1", 1025.160, 450.0], ["TopMetal1", 1085.160, 450.0], ["TopMetal1", 1145.160, 450.0], ["TopMetal1", 1205.160, 450.0],
  ["TopMetal1", 1265.160, 450.0], ["TopMetal1", 1325.160, 450.0], ["TopMetal1", 1385.160, 450.0], ["TopMetal1", 1445.160, 450.0],
  ["TopMetal1", 1505.160, 450.0], ["TopMetal1", 1565.160, 450.0], ["TopMetal1", 1625.160, 450.0], ["TopMetal1", 1685.160, 450.0],
  ["TopMetal1", 1745.160, 450.0], ["TopMetal1", 1805.160, 450.0], ["TopMetal1", 1865.160, 450.0], ["TopMetal1", 1925.160, 450.0],
  ["TopMetal1", 1985.160, 450.0], ["TopMetal1", 2045.160, 450.0], ["TopMetal1", 2105.160, 450.0], ["TopMetal1", 2165.160, 450.0],
  ["TopMetal1", 2225.160, 450.0], ["TopMetal1", 2285.160, 450.0], ["TopMetal1", 2345.160, 450.0], ["TopMetal1", 2405.160, 450.0],
  ["TopMetal1", 2465.160, 450.0], ["TopMetal1", 2525.160, 450.0], ["TopMetal1", 65.160, 650.0], ["TopMetal1", 125.160, 650.0],
  ["TopMetal1", 185.160, 650.0], ["TopMetal1", 245.160, 650.0], ["TopMetal1", 305.160, 650.0], ["TopMetal1", 365.160, 650.0],
  ["TopMetal1", 425.160, 650.0], ["TopMetal1", 485.160, 650.0], ["TopMetal1", 545.160, 650.0], ["TopMetal1", 605.160, 650.0],
  ["TopMetal1", 665.160, 650.0], ["TopMetal1", 725.160, 650.0], ["TopMetal1", 785.160, 650.0], ["TopMetal1", 845.160, 650.0],
  ["TopMetal1", 905.160, 650.0], ["TopMetal1", 965.160, 650.0], ["TopMetal1", 1025.160, 650.0], ["TopMetal1", 1085.160, 650.0],
  ["TopMetal1", 1145.160, 650.0], ["TopMetal1", 1205.160, 650.0], ["TopMetal1", 1265.160, 650.0], ["TopMetal1", 1325.160, 650.0],
  ["TopMetal1", 1385.160, 650.0], ["TopMetal1", 1445.160, 650.0], ["TopMetal1", 1505.160, 650.0], ["TopMetal1", 1565.160, 650.0],
  ["TopMetal1", 1625.160, 650.0], ["TopMetal1", 1685.160, 650.0], ["TopMetal1", 1745.160, 650.0], ["TopMetal1", 1805.160, 650.0],
  ["TopMetal1", 1865.160, 650.0], ["TopMetal1", 1925.160, 650.0], ["TopMetal1", 1985.160, 650.0], ["TopMetal1", 2045.160, 650.0],
  ["TopMetal1", 2105.160, 650.0], ["TopMetal1", 2165.160, 650.0], ["TopMetal1", 2225.160, 650.0], ["TopMetal1", 2285.160, 650.0],
  ["TopMetal1", 2345.160, 650.0], ["TopMetal1", 2405.160, 650.0], ["TopMetal1", 2465.160, 650.0], ["TopMetal1", 2525.160, 650.0],
  ["TopMetal1", 65.160, 850.0], ["TopMetal1", 125.160, 850.0], ["TopMetal1", 185.160, 850.0], ["TopMetal1", 245.160, 850.0],
  ["TopMetal1", 305.160, 850.0], ["TopMetal1", 365.160, 850.0], ["TopMetal1", 425.160, 850.0], ["TopMetal1", 485.160, 850.0],
  ["TopMetal1", 545.160, 850.0], ["TopMetal1", 605.160, 850.0], ["TopMetal1", 665.160, 850.0], ["TopMetal1", 725.160, 850.0],
  ["TopMetal1", 785.160, 850.0], ["TopMetal1", 845.160, 850.0], ["TopMetal1", 905.160, 850.0], ["TopMetal1", 965.160, 850.0],
  ["TopMetal1", 1025.160, 850.0], ["TopMetal1", 1085.160, 850.0], ["TopMetal1", 1145.160, 850.0], ["TopMetal1", 1205.160, 850.0],
  ["TopMetal1", 1265.160, 850.0], ["TopMetal1", 1325.160, 850.0], ["TopMetal1", 1385.160, 850.0], ["TopMetal1", 1445.160, 850.0],
  ["TopMetal1", 1505.160, 850.0], ["TopMetal1", 1565.160, 850.0], ["TopMetal1", 1625.160, 850.0], ["TopMetal1", 1685.160, 850.0],
  ["TopMetal1", 1745.160, 850.0], ["TopMetal1", 1805.160, 850.0], ["TopMetal1", 1865.160, 850.0], ["TopMetal1", 1925.160, 850.0],
  ["TopMetal1", 1985.160, 850.0], ["TopMetal1", 2045.160, 850.0], ["TopMetal1", 2105.160, 850.0], ["TopMetal1", 2165.160, 850.0],
  ["TopMetal1", 2225.160, 850.0], ["TopMetal1", 2285.160, 850.0], ["TopMetal1", 2345.160, 850.0], ["TopMetal1", 2405.160, 850.0],
  ["TopMetal1", 2465.160, 850.0], ["TopMetal1", 2525.160, 850.0], ["TopMetal1", 65.160, 1050.0], ["TopMetal1", 125.160, 1050.0],
  ["TopMetal1", 185.160, 1050.0], ["TopMetal1", 245.160, 1050.0], ["TopMetal1", 305.160, 1050.0], ["TopMetal1", 365.160, 1050.0],
  ["TopMetal1", 425.160, 1050.0], ["TopMetal1", 485.160, 1050.0], ["TopMetal1", 545.160, 1050.0], ["TopMetal1", 605.160, 1050.0],
  ["TopMetal1", 665.160, 1050.0], ["TopMetal1", 725.160, 1050.0], ["TopMetal1", 785.160, 1050.0], ["TopMetal1", 845.160, 1050.0],
  ["TopMetal1", 905.160, 1050.0], ["TopMetal1", 965.160, 1050.0], ["TopMetal1", 1025.160, 1050.0], ["TopMetal1", 1085.160, 1050.0],
  ["TopMetal1", 1145.160, 1050.0], ["TopMetal1", 1205.160, 1050.0], ["TopMetal1", 1265.160, 1050.0], ["TopMetal1", 1325.160, 1050.0],
  ["TopMetal1", 1385.160, 1050.0], ["TopMetal1", 1445.160, 1050.0], ["TopMetal1", 1505.160, 1050.0], ["TopMetal1", 1565.160, 1050.0],
  ["TopMetal1", 1625.160, 1050.0], ["TopMetal1", 1685.160, 1050.0], ["TopMetal1", 1745.160, 1050.0], ["TopMetal1", 1805.160, 1050.0],
  ["TopMetal1", 1865.160, 1050.0], ["TopMetal1", 1925.160, 1050.0], ["TopMetal1", 1985.160, 1050.0], ["TopMetal1", 2045.160, 1050.0],
  ["TopMetal1", 2105.160, 1050.0], ["TopMetal1", 2165.160, 1050.0], ["TopMetal1", 2225.160, 1050.0], ["TopMetal1", 2285.160, 1050.0],
  ["TopMetal1", 2345.160, 1050.0], ["TopMetal1", 2405.160, 1050.0], ["TopMetal1", 2465.160, 1050.0], ["TopMetal1", 2525.160, 1050.0],
  ["TopMetal1", 65.160, 1250.0], ["TopMetal1", 125.160, 1250.0], ["TopMetal1", 185.160, 1250.0], ["TopMetal1", 245.160, 1250.0],
  ["TopMetal1", 305.160, 1250.0], ["TopMetal1", 365.160, 1250.0], ["TopMetal1", 425.160, 1250.0], ["TopMetal1", 485.160, 1250.0],
  ["TopMetal1", 545.160, 1250.0], ["TopMetal1", 605.160, 1250.0], ["TopMetal1", 665.160, 1250.0], ["TopMetal1", 725.160, 1250.0],
  ["TopMetal1", 785.160, 1250.0], ["TopMetal1", 845.160, 1250.0], ["TopMetal1", 905.160, 1250.0], ["TopMetal1", 965.160, 1250.0],
  ["TopMetal1", 1025.160, 1250.0], ["TopMetal1", 1085.160, 1250.0], ["TopMetal1", 1145.160, 1250.0], ["TopMetal1", 1205.160, 1250.0],
  ["TopMetal1", 1265.160, 1250.0], ["TopMetal1", 1325.160, 1250.0], ["TopMetal1", 1385.160, 1250.0], ["TopMetal1", 1445.160, 1250.0],
  ["TopMetal1", 1505.160, 1250.0], ["TopMetal1", 1565.160, 1250.0], ["TopMetal1", 1625.160, 1250.0], ["TopMetal1", 1685.160, 1250.0],
  ["TopMetal1", 1745.160, 1250.0], ["TopMetal1", 1805.160, 1250.0], ["TopMetal1", 1865.160, 1250.0], ["TopMetal1", 1925.160, 1250.0],
  ["TopMetal1", 1985.160, 1250.0], ["TopMetal1", 2045.160, 1250.0], ["TopMetal1", 2105.160, 1250.0], ["TopMetal1", 2165.160, 1250.0],
  ["TopMetal1", 2225.160, 1250.0], ["TopMetal1", 2285.160, 1250.0], ["TopMetal1", 2345.160, 1250.0], ["TopMetal1", 2405.160, 1250.0],
  ["TopMetal1", 2465.160, 1250.0], ["TopMetal1", 2525.160, 1250.0], ["TopMetal1", 65.160, 1450.0], ["TopMetal1", 125.160, 1450.0],
  ["TopMetal1", 185.160, 1450.0], ["TopMetal1", 245.160, 1450.0], ["TopMetal1", 305.160, 1450.0], ["TopMetal1", 365.160, 1450.0],
  ["TopMetal1", 425.160, 1450.0], ["TopMetal1", 485.160, 1450.0], ["TopMetal1", 545.160, 1450.0], ["TopMetal1", 605.160, 1450.0],
  ["TopMetal1", 665.160, 1450.0], ["TopMetal1", 725.160, 1450.0], ["TopMetal1", 785.160, 1450.0], ["TopMetal1", 845.160, 1450.0],
  ["TopMetal1", 905.160, 1450.0], ["TopMetal1", 965.160, 1450.0], ["TopMetal1", 1025.160, 1450.0], ["TopMetal1", 1085.160, 1450.0],
  ["TopMetal1", 1145.160, 1450.0], ["TopMetal1", 1205.160, 1450.0], ["TopMetal1", 1265.160, 1450.0], ["TopMetal1", 1325.160, 1450.0],
  ["TopMetal1", 1385.160, 1450.0], ["TopMetal1", 1445.160, 1450.0], ["TopMetal1", 1505.160, 1450.0], ["TopMetal1", 1565.160, 1450.0],
  ["TopMetal1", 1625.160, 1450.0], ["TopMetal1", 1685.160, 1450.0], ["TopMetal1", 1745.160, 1450.0], ["TopMetal1", 1805.160, 1450.0],
  ["TopMetal1", 1865.160, 1450.0], ["TopMetal1", 1925.160, 1450.0], ["TopMetal1", 1985.160, 1450.0], ["TopMetal1", 2045.160, 1450.0],
  ["TopMetal1", 2105.160, 1450.0], ["TopMetal1", 2165.160, 1450.0], ["TopMetal1", 2225.160, 1450.0], ["TopMetal1", 2285.160, 1450.0],
  ["TopMetal1", 2345.160, 1450.0], ["TopMetal1", 2405.160, 1450.0], ["TopMetal1", 2465.160, 1450.0], ["TopMetal1", 2525.160, 1450.0],
  ["TopMetal1", 65.160, 1650.0], ["TopMetal1", 125.160, 1650.0], ["TopMetal1", 185.160, 1650.0], ["TopMetal1", 245.160, 1650.0],
  ["TopMetal1", 305.160, 1650.0], ["TopMetal1", 365.160, 1650.0], ["TopMetal1", 425.160, 1650.0], ["TopMetal1", 485.160, 1650.0],
  ["TopMetal1", 545.160, 1650.0], ["TopMetal1", 605.160, 1650.0], ["TopMetal1", 665.160, 1650.0], ["TopMetal1", 725.160, 1650.0],
  ["TopMetal1", 785.160, 1650.0], ["TopMetal1", 845.160, 1650.0], ["TopMetal1", 905.160, 1650.0], ["TopMetal1", 965.160, 1650.0],
  ["TopMetal1", 1025.160, 1650.0], ["TopMetal1", 1085.160, 1650.0], ["TopMetal1", 1145.160, 1650.0], ["TopMetal1", 1205.160, 1650.0],
  ["TopMetal1", 1265.160, 1650.0], ["TopMetal1", 1325.160, 1650.0], ["TopMetal1", 1385.160, 1650.0], ["TopMetal1", 1445.160, 1650.0],
  ["TopMetal1", 1505.160, 1650.0], ["TopMetal1", 1565.160, 1650.0], ["TopMetal1", 1625.160, 1650.0], ["TopMetal1", 1685.160, 1650.0],
  ["TopMetal1", 1745.160, 1650.0], ["TopMetal1", 1805.160, 1650.0], ["TopMetal1", 1865.160, 1650.0], ["TopMetal1", 1925.160, 1650.0],
  ["TopMetal1", 1985.160, 1650.0], ["TopMetal1", 2045.160, 1650.0], ["TopMetal1", 2105.160, 1650.0], ["TopMetal1", 2165.160, 1650.0],
  ["TopMetal1", 2225.160, 1650.0], ["TopMetal1", 2285.160, 1650.0], ["TopMetal1", 2345.160, 1650.0], ["TopMetal1", 2405.160, 1650.0],
  ["TopMetal1", 2465.160, 1650.0], ["TopMetal1", 2525.160, 1650.0],
]
sources.VSS = [
  ["TopMetal1", 35.160, 150.0], ["TopMetal1", 95.160, 150.0], ["TopMetal1", 155.160, 150.0], ["TopMetal1", 215.160, 150.0],
  ["TopMetal1", 275.160, 150.0], ["TopMetal1", 335.160, 150.0], ["TopMetal1", 395.160, 150.0], ["TopMetal1", 455.160, 150.0],
  ["TopMetal1", 515.160, 150.0], ["TopMetal1", 575.160, 150.0], ["TopMetal1", 635.160, 150.0], ["TopMetal1", 695.160, 150.0],
  ["TopMetal1", 755.160, 150.0], ["TopMetal1", 815.160, 150.0], ["TopMetal1", 875.160, 150.0], ["TopMetal1", 935.160, 150.0],
  ["TopMetal1", 995.160, 150.0], ["TopMetal1", 1055.160, 150.0], ["TopMetal1", 1115.160, 150.0], ["TopMetal1", 1175.160, 150.0],
  ["TopMetal1", 1235.160, 150.0], ["TopMetal1", 1295.160, 150.0], ["TopMetal1", 1355.160, 150.0], ["TopMetal1", 1415.160, 150.0],
  ["TopMetal1", 1475.160, 150.0], ["TopMetal1", 1535.160, 150.0], ["TopMetal1", 1595.160, 150.0], ["TopMetal1", 1655.160, 150.0],
  ["TopMetal1", 1715.160, 150.0], ["TopMetal1", 1775.160, 150.0], ["TopMetal1", 1835.160, 150.0], ["TopMetal1", 1895.160, 150.0],
  ["TopMetal1", 1955.160, 150.0], ["TopMetal1", 2015.160, 150.0], ["TopMetal1", 2075.160, 150.0], ["TopMetal1", 2135.160, 150.0],
  ["TopMetal1", 2195.160, 150.0], ["TopMetal1", 2255.160, 150.0], ["TopMetal1", 2315.160, 150.0], ["TopMetal1", 2375.160, 150.0],
  ["TopMetal1", 2435.160, 150.0], ["TopMetal1", 2495.160, 150.0], ["TopMetal1", 2555.160, 150.0], ["TopMetal1", 35.160, 350.0],
  ["TopMetal1", 95.160, 350.0], ["TopMetal1", 155.160, 350.0], ["TopMetal1", 215.160, 350.0], ["TopMetal1", 275.160, 350.0],
  ["TopMetal1", 335.160, 350.0], ["TopMetal1", 395.160, 350.0], ["TopMetal1", 455.160, 350.0], ["TopMetal1", 515.160, 350.0],
  ["TopMetal1", 575.160, 350.0], ["TopMetal1", 635.160, 350.0], ["TopMetal1", 695.160, 350.0], ["TopMetal1", 755.160, 350.0],
  ["TopMetal1", 815.160, 350.0], ["TopMetal1", 875.160, 350.0], ["TopMetal1", 935.160, 350.0], ["TopMetal1", 995.160, 350.0],
  ["TopMetal1", 1055.160, 350.0], ["TopMetal1", 1115.160, 350.0], ["TopMetal1", 1175.160, 350.0], ["TopMetal1", 1235.160, 350.0],
  ["TopMetal1", 1295.160, 350.0], ["TopMetal1", 1355.160, 350.0], ["TopMetal1", 1415.160, 350.0], ["TopMetal1", 1475.160, 350.0],
  ["TopMetal1", 1535.160, 350.0], ["TopMetal1", 1595.160, 350.0], ["TopMetal1", 1655.160, 350.0], ["TopMetal1", 1715.160, 350.0],
  ["TopMetal1", 1775.160, 350.0], ["TopMetal1", 1835.160, 350.0], ["TopMetal1", 1895.160, 350.0], ["TopMetal1", 1955.160, 350.0],
  ["TopMetal1", 2015.160, 350.0], ["TopMetal1", 2075.160, 350.0], ["TopMetal1", 2135.160, 350.0], ["TopMetal1", 2195.160, 350.0],
  ["TopMetal1", 2255.160, 350.0], ["TopMetal1", 2315.160, 350.0], ["TopMetal1", 2375.160, 350.0], ["TopMetal1", 2435.160, 350.0],
  ["TopMetal1", 2495.160, 350.0], ["TopMetal1", 2555.160, 350.0], ["TopMetal1", 35.160, 550.0], ["TopMetal1", 95.160, 550.0],
  ["TopMetal1", 155.160, 550.0], ["TopMetal1", 215.160, 550.0], ["TopMetal1", 275.160, 550.0], ["TopMetal1", 335.160, 550.0],
  ["TopMetal1", 395.160, 550.0], ["TopMetal1", 455.160, 550.0], ["TopMetal1", 515.160, 550.0], ["TopMetal1", 575.160, 550.0],
  ["TopMetal1", 635.160, 550.0], ["TopMetal1", 695.160, 550.0], ["TopMetal1", 755.160, 550.0], ["TopMetal1", 815.160, 550.0],
  ["TopMetal1", 875.160, 550.0], ["TopMetal1", 935.160, 550.0], ["TopMetal1", 995.160, 550.0], ["TopMetal1", 1055.160, 550.0],
  ["TopMetal1", 1115.160, 550.0], ["TopMetal1", 1175.160, 550.0], ["TopMetal1", 1235.160, 550.0], ["TopMetal1", 1295.160, 550.0],
  ["TopMetal1", 1355.160, 550.0], ["TopMetal1", 1415.160, 550.0], ["TopMetal1", 1475.160, 550.0], ["TopMetal1", 1535.160, 550.0],
  ["TopMetal1", 1595.160, 550.0], ["TopMetal1", 1655.160, 550.0], ["TopMetal1", 1715.160, 550.0], ["TopMetal1", 1775.160, 550.0],
  ["TopMetal1", 1835.160, 550.0], ["TopMetal1", 1895.160, 550.0], ["TopMetal1", 1955.160, 550.0], ["TopMetal1", 2015.160, 550.0],
  ["TopMetal1", 2075.160, 550.0], ["TopMetal1", 2135.160, 550.0], ["TopMetal1", 2195.160, 550.0], ["TopMetal1", 2255.160, 550.0],
  ["TopMetal1", 2315.160, 550.0], ["TopMetal1", 2375.160, 550.0], ["TopMetal1", 2435.160, 550.0], ["TopMetal1", 2495.160, 550.0],
  ["TopMetal1", 2555.160, 550.0], ["TopMetal1", 35.160, 750.0], ["TopMetal1", 95.160, 750.0], ["TopMetal1", 155.160, 750.0],
  ["TopMetal1", 215.160, 750.0], ["TopMetal1", 275.160, 750.0], ["TopMetal1", 335.160, 750.0], ["TopMetal1", 395.160, 750.0],
  ["TopMetal1", 455.160, 750.0], ["TopMetal1", 515.160, 750.0], ["TopMetal1", 575.160, 750.0], ["TopMetal1", 635.160, 750.0],
  ["TopMetal1", 695.160, 750.0], ["TopMetal1", 755.160, 750.0], ["TopMetal1", 815.160, 750.0], ["TopMetal1", 875.160, 750.0],
  ["TopMetal1", 935.160, 750.0], ["TopMetal1", 995.160, 750.0], ["TopMetal1", 1055.160, 750.0], ["TopMetal1", 1115.160, 750.0],
  ["TopMetal1", 1175.160, 750.0], ["TopMetal1", 1235.160, 750.0], ["TopMetal1", 1295.160, 750.0], ["TopMetal1", 1355.160, 750.0],
  ["TopMetal1", 1415.160, 750.0], ["TopMetal1", 1475.160, 750.0], ["TopMetal1", 1535.160, 750.0], ["TopMetal1", 1595.160, 750.0],
  ["TopMetal1", 1655.160, 750.0], ["TopMetal1", 1715.160, 750.0], ["TopMetal1", 1775.160, 750.0], ["TopMetal1", 1835.160, 750.0],
  ["TopMetal1", 1895.160, 750.0], ["TopMetal1", 1955.160, 750.0], ["TopMetal1", 2015.160, 750.0], ["TopMetal1", 2075.160, 750.0],
  ["TopMetal1", 2135.160, 750.0], ["TopMetal1", 2195.160, 750.0], ["TopMetal1", 2255.160, 750.0], ["TopMetal1", 2315.160, 750.0],
  ["TopMetal1", 2375.160, 750.0], ["TopMetal1", 2435.160, 750.0], ["TopMetal1", 2495.160, 750.0], ["TopMetal1", 2555.160, 750.0],
  ["TopMetal1", 35.160, 950.0], ["TopMetal1", 95.160, 950.0], ["TopMetal1", 155.160, 950.0], ["TopMetal1", 215.160, 950.0],
  ["TopMetal1", 275.160, 950.0], ["TopMetal1", 335.160, 950.0], ["TopMetal1", 395.160, 950.0], ["TopMetal1", 455.160, 950.0],
  ["TopMetal1", 515.160, 950.0], ["TopMetal1", 575.160, 950.0], ["TopMetal1", 635.160, 950.0], ["TopMetal1", 695.160, 950.0],
  ["TopMetal1", 755.160, 950.0], ["TopMetal1", 815.160, 950.0], ["TopMetal1", 875.160, 950.0], ["TopMetal1", 935.160, 950.0],
  ["TopMetal1", 995.160, 950.0], ["TopMetal1", 1055.160, 950.0], ["TopMetal1", 1115.160, 950.0], ["TopMetal1", 1175.160, 950.0],
  ["TopMetal1", 1235.160, 950.0], ["TopMetal1", 1295.160, 950.0], ["TopMetal1", 1355.160, 950.0], ["TopMetal1", 1415.160, 950.0],
  ["TopMetal1", 1475.160, 950.0], ["TopMetal1", 1535.160, 950.0], ["TopMetal1", 1595.160, 950.0], ["TopMetal1", 1655.160, 950.0],
  ["TopMetal1", 1715.160, 950.0], ["TopMetal1", 1775.160, 950.0], ["TopMetal1", 1835.160, 950.0], ["TopMetal1", 1895.160, 950.0],
  ["TopMetal1", 1955.160, 950.0], ["TopMetal1", 2015.160, 950.0], ["TopMetal1", 2075.160, 950.0], ["TopMetal1", 2135.160, 950.0],
  ["TopMetal1", 2195.160, 950.0], ["TopMetal1", 2255.160, 950.0], ["TopMetal1", 2315.160, 950.0], ["TopMetal1", 2375.160, 950.0],
  ["TopMetal1", 2435.160, 950.0], ["TopMetal1", 2495.160, 950.0], ["TopMetal1", 2555.160, 950.0], ["TopMetal1", 35.160, 1150.0],
  ["TopMetal1", 95.160, 1150.0], ["TopMetal1", 155.160, 1150.0], ["TopMetal1", 215.160, 1150.0], ["TopMetal1", 275.160, 1150.0],
  ["TopMetal1", 335.160, 1150.0], ["TopMetal1", 395.160, 1150.0], ["TopMetal1", 455.160, 1150.0], ["TopMetal1", 515.160, 1150.0],
  ["TopMetal1", 575.160, 1150.0], ["TopMetal1", 635.160, 1150.0], ["TopMetal1", 695.160, 1150.0], ["TopMetal1", 755.160, 1150.0],
  ["TopMetal1", 815.160, 1150.0], ["TopMetal1", 875.160, 1150.0], ["TopMetal1", 935.160, 1150.0], ["TopMetal1", 995.160, 1150.0],
  ["TopMetal1", 1055.160, 1150.0], ["TopMetal1", 1115.160, 1150.0], ["TopMetal1", 1175.160, 1150.0], ["TopMetal1", 1235.160, 1150.0],
  ["TopMetal1", 1295.160, 1150.0], ["TopMetal1", 1355.160, 1150.0], ["TopMetal1", 1415.160, 1150.0], ["TopMetal1", 1475.160, 1150.0],
  ["TopMetal1", 1535.160, 1150.0], ["TopMetal1", 1595.160, 1150.0], ["TopMetal1", 1655.160, 1150.0], ["TopMetal1", 1715.160, 1150.0],
  ["TopMetal1", 1775.160, 1150.0], ["TopMetal1", 1835.160, 1150.0], ["TopMetal1", 1895.160, 1150.0], ["TopMetal1", 1955.160, 1150.0],
  ["TopMetal1", 2015.160, 1150.0], ["TopMetal1", 2075.160, 1150.0], ["TopMetal1", 2135.160, 1150.0], ["TopMetal1", 2195.160, 1150.0],
  ["TopMetal1", 2255.160, 1150.0], ["TopMetal1", 2315.160, 1150.0], ["TopMetal1", 2375.160, 1150.0], ["TopMetal1", 2435.160, 1150.0],
  ["TopMetal1", 2495.160, 1150.0], ["TopMetal1", 2555.160, 1150.0], ["TopMetal1", 35.160, 1350.0], ["TopMetal1", 95.160, 1350.0],
  ["TopMetal1", 155.160, 1350.0], ["TopMetal1", 215.160, 1350.0], ["TopMetal1", 275.160, 1350.0], ["TopMetal1", 335.160, 1350.0],
  ["TopMetal1", 395.160, 1350.0], ["TopMetal1", 455.160, 1350.0], ["TopMetal1", 515.160, 1350.0], ["TopMetal1", 575.160, 1350.0],
  ["TopMetal1", 635.160, 1350.0], ["TopMetal1", 695.160, 1350.0], ["TopMetal1", 755.160, 1350.0], ["TopMetal1", 815.160, 1350.0],
  ["TopMetal1", 875.160, 1350.0], ["TopMetal1", 935.160, 1350.0], ["TopMetal1", 995.160, 1350.0], ["TopMetal1", 1055.160, 1350.0],
  ["TopMetal1", 1115.160, 1350.0], ["TopMetal1", 1175.160, 1350.0], ["TopMetal1", 1235.160, 1350.0], ["TopMetal1", 1295.160, 1350.0],
  ["TopMetal1", 1355.160, 1350.0], ["TopMetal1", 1415.160, 1350.0], ["TopMetal1", 1475.160, 1350.0], ["TopMetal1", 1535.160, 1350.0],
  ["TopMetal1", 1595.160, 1350.0], ["TopMetal1", 1655.160, 1350.0], ["TopMetal1", 1715.160, 1350.0], ["TopMetal1", 1775.160, 1350.0],
  ["TopMetal1", 1835.160, 1350.0], ["TopMetal1", 1895.160, 1350.0], ["TopMetal1", 1955.160, 1350.0], ["TopMetal1", 2015.160, 1350.0],
  ["TopMetal1", 2075.160, 1350.0], ["TopMetal1", 2135.160, 1350.0], ["TopMetal1", 2195.160, 1350.0], ["TopMetal1", 2255.160, 1350.0],
  ["TopMetal1", 2315.160, 1350.0], ["TopMetal1", 2375.160, 1350.0], ["TopMetal1", 2435.160, 1350.0], ["TopMetal1", 2495.160, 1350.0],
  ["TopMetal1", 2555.160, 1350.0], ["TopMetal1", 35.160, 1550.0], ["TopMetal1", 95.160, 1550.0], ["TopMetal1", 155.160, 1550.0],
  ["TopMetal1", 215.160, 1550.0], ["TopMetal1", 275.160, 1550.0], ["TopMetal1", 335.160, 1550.0], ["TopMetal1", 395.160, 1550.0],
  ["TopMetal1", 455.160, 1550.0], ["TopMetal1", 515.160, 1550.0], ["TopMetal1", 575.160, 1550.0], ["TopMetal1", 635.160, 1550.0],
  ["TopMetal1", 695.160, 1550.0], ["TopMetal1", 755.160, 1550.0], ["TopMetal1", 815.160, 1550.0], ["TopMetal1", 875.160, 1550.0],
  ["TopMetal1", 935.160, 1550.0], ["TopMetal1", 995.160, 1550.0], ["TopMetal1", 1055.160, 1550.0], ["TopMetal1", 1115.160, 1550.0],
  ["TopMetal1", 1175.160, 1550.0], ["TopMetal1", 1235.160, 1550.0], ["TopMetal1", 1295.160, 1550.0], ["TopMetal1", 1355.160, 1550.0],
  ["TopMetal1", 1415.160, 1550.0], ["TopMetal1", 1475.160, 1550.0], ["TopMetal1", 1535.160, 1550.0], ["TopMetal1", 1595.160, 1550.0],
  ["TopMetal1", 1655.160, 1550.0], ["TopMetal1", 1715.160, 1550.0], ["TopMetal1", 1775.160, 1550.0], ["TopMetal1", 1835.160, 1550.0],
  ["TopMetal1", 1895.160, 1550.0], ["TopMetal1", 1955.160, 1550.0], ["TopMetal1", 2015.160, 1550.0], ["TopMetal1", 2075.160, 1550.0],
  ["TopMetal1", 2135.160, 1550.0], ["TopMetal1", 2195.160, 1550.0], ["TopMetal1", 2255.160, 1550.0], ["TopMetal1", 2315.160, 1550.0],
  ["TopMetal1", 2375.160, 1550.0], ["TopMetal1", 2435.160, 1550.0], ["TopMetal1", 2495.160, 1550.0], ["TopMetal1", 2555.160, 1550.0],
  ["TopMetal1", 35.160, 1750.0], ["TopMetal1", 95.160, 1750.0], ["TopMetal1", 155.160, 1750.0], ["TopMetal1", 215.160, 1750.0],
  ["TopMetal1", 275.160, 1750.0], ["TopMetal1", 335.160, 1750.0], ["TopMetal1", 395.160, 1750.0], ["TopMetal1", 455.160, 1750.0],
  ["TopMetal1", 515.160, 1750.0], ["TopMetal1", 575.160, 1750.0], ["TopMetal1", 635.160, 1750.0], ["TopMetal1", 695.160, 1750.0],
  ["TopMetal1", 755.160, 1750.0], ["TopMetal1", 815.160, 1750.0], ["TopMetal1", 875.160, 1750.0], ["TopMetal1", 935.160, 1750.0],
  ["TopMetal1", 995.160, 1750.0], ["TopMetal1", 1055.160, 1750.0], ["TopMetal1", 1115.160, 1750.0], ["TopMetal1", 1175.160, 1750.0],
  ["TopMetal1", 1235.160, 1750.0], ["TopMetal1", 1295.160, 1750.0], ["TopMetal1", 1355.160, 1750.0], ["TopMetal1", 1415.160, 1750.0],
  ["TopMetal1", 1475.160, 1750.0], ["TopMetal1", 1535.160, 1750.0], ["TopMetal1", 1595.160, 1750.0], ["TopMetal1", 1655.160, 1750.0],
  ["TopMetal1", 1715.160, 1750.0], ["TopMetal1", 1775.160, 1750.0], ["TopMetal1", 1835.160, 1750.0], ["TopMetal1", 1895.160, 1750.0],
  ["TopMetal1", 1955.160, 1750.0], ["TopMetal1", 2015.160, 1750.0], ["TopMetal1", 2075.160, 1750.0], ["TopMetal1", 2135.160, 1750.0],
  ["TopMetal1", 2195.160, 1750.0], ["TopMetal1", 2255.160, 1750.0], ["TopMetal1", 2315.160, 1750.0], ["TopMetal1", 2375.160, 1750.0],
  ["TopMetal1", 2435.160, 1750.0], ["TopMetal1", 2495.160, 1750.0], ["TopMetal1", 2555.160, 1750.0],
]
