include = ["signoff/efw2mp.limits.toml", "signoff/efw2mp.feed.toml"]
name = "efw2mp"
related_clocks = [["core_clk", "axil_clk"]]
# Revision 4, 1920-pixel lines: the patched copies that make efw2mp_src writes.
design = "build/efw2mp/src/design.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MEMORIES
# The line buffers keep the 1024x64, and the alignment buffer takes two 2048x64.
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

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
# The extra rules are left out, for the reasons given in the 103 MHz configuration.
[decks]
extra_rules = false

[files]
synth = "build/efw2mp/synth/efw.v"
odb = "build/efw2mp/final/efw.odb"
gds = "build/efw2mp/final/efw.gds"

# CORNERS
# The derivative is built on the kit update, so every corner extracts with the raised rules that
# make eco_rules writes, as the kit-update ECO's corners do.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
rcx = "build/eco/rcx_raised_max.rules"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
rcx = "build/eco/rcx_raised.rules"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
rcx = "build/eco/rcx_raised_min.rules"

# HAND-OFF VIEWS
# They are written from the derivative's final database, and the LEF and the Liberty models are
# committed.
[[rebuilt]]
committed = "views/efw2mp/efw.lef"
built = "build/efw2mp/views/efw.lef"

[[rebuilt]]
committed = "views/efw2mp/efw_*.lib"
built = "build/efw2mp/views/efw_*.lib"
