include = ["signoff/efw.limits.toml", "signoff/efw.$variant.toml", "signoff/efw.feed.toml"]
name = "efw-$variant"
related_clocks = [["core_clk", "axil_clk"]]

[vars]
variant = "base"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "synthesis ties every clock gate's SCE to scan_en, and the layout flow swaps in scan flops and stitches the chains onto scan_in and scan_out, which the RTL ties low"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axil_aresetn"]
modes = ["func"]
reason = "asynchronous active-low reset pins, each synchronized for assertion and release in its own clock domain by efw_reset_sync"

[[crossing]]
scheme = "static"
from = ["rst_n", "s_axil_aresetn"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizers in shift, and the tester holds both resets inactive, so case analysis holds them at 1"

# INTERFACE BITS WITHOUT LOGIC
[[allow]]
what = "unread_input"
names = ["s_axis_tdata[52]", "s_axis_tdata[53]", "s_axis_tdata[54]", "s_axis_tdata[55]", "s_axis_tdata[56]", "s_axis_tdata[57]",
         "s_axis_tdata[58]", "s_axis_tdata[59]", "s_axis_tdata[60]", "s_axis_tdata[61]", "s_axis_tdata[62]", "s_axis_tdata[63]"]
reason = "the pixel word carries both exposures in bits 51 to 0, and the interface leaves bits 63 to 52 unused"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words, so the interface ignores the two low bits of each byte address"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[10]", "m_axis_tdata[11]", "m_axis_tdata[12]", "m_axis_tdata[13]", "m_axis_tdata[14]", "m_axis_tdata[15]"]
reason = "the weight is 10 bits wide, and the interface drives the upper six bits of the 16-bit stream word to zero"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register port answers only OKAY (0) or SLVERR (2), so the low bit of each response is always 0"

# DRC DECKS
# The extra rules are left out, as a release of over 10,000 cells leaves them out. On this die
# two of their parts do not finish: the Activ of the filler cells merges into rails thousands of
# micrometres long, and Act.c ran 67 minutes and LU.c over 86 without a result, where the main
# rules take minutes. The main, back-end and well rules run in full.
[decks]
extra_rules = false

# POWER AND AREA TARGETS OF RELEASE 1.3
[[goal]]
figure = "power_mw"
max = 60.0

[[goal]]
figure = "cell_area_um2"
max = 845000
