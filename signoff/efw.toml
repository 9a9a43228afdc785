include = ["signoff/efw.limits.toml", "signoff/efw.$variant.toml"]
name = "efw-$variant"
design = "design.json"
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

# SUPPLY FEED POINTS
# Crossings of the chip's TopMetal2 straps (VDD at y = 100 + 200k um, VSS at y = 200 + 200k um) with our
# TopMetal1 straps (VDD at x = 61.48 + 75.6k um, VSS at x = 23.68 + 75.6k um) on the 3152.52 x 2101.68 um die.
[power]
sources.VDD = [
  ["TopMetal1", 61.48, 100.0], ["TopMetal1", 137.08, 100.0], ["TopMetal1", 212.68, 100.0], ["TopMetal1", 288.28, 100.0], ["TopMetal1", 363.88, 100.0], ["TopMetal1", 439.48, 100.0],
  ["TopMetal1", 515.08, 100.0], ["TopMetal1", 590.68, 100.0], ["TopMetal1", 666.28, 100.0], ["TopMetal1", 741.88, 100.0], ["TopMetal1", 817.48, 100.0], ["TopMetal1", 893.08, 100.0],
  ["TopMetal1", 968.68, 100.0], ["TopMetal1", 1044.28, 100.0], ["TopMetal1", 1119.88, 100.0], ["TopMetal1", 1195.48, 100.0], ["TopMetal1", 1271.08, 100.0], ["TopMetal1", 1346.68, 100.0],
  ["TopMetal1", 1422.28, 100.0], ["TopMetal1", 1497.88, 100.0], ["TopMetal1", 1573.48, 100.0], ["TopMetal1", 1649.08, 100.0], ["TopMetal1", 1724.68, 100.0], ["TopMetal1", 1800.28, 100.0],
  ["TopMetal1", 1875.88, 100.0], ["TopMetal1", 1951.48, 100.0], ["TopMetal1", 2027.08, 100.0], ["TopMetal1", 2102.68, 100.0], ["TopMetal1", 2178.28, 100.0], ["TopMetal1", 2253.88, 100.0],
  ["TopMetal1", 2329.48, 100.0], ["TopMetal1", 2405.08, 100.0], ["TopMetal1", 2480.68, 100.0], ["TopMetal1", 2556.28, 100.0], ["TopMetal1", 2631.88, 100.0], ["TopMetal1", 2707.48, 100.0],
  ["TopMetal1", 2783.08, 100.0], ["TopMetal1", 2858.68, 100.0], ["TopMetal1", 2934.28, 100.0], ["TopMetal1", 3009.88, 100.0], ["TopMetal1", 3085.48, 100.0],
  ["TopMetal1", 61.48, 300.0], ["TopMetal1", 137.08, 300.0], ["TopMetal1", 212.68, 300.0], ["TopMetal1", 288.28, 300.0], ["TopMetal1", 363.88, 300.0], ["TopMetal1", 439.48, 300.0],
  ["TopMetal1", 515.08, 300.0], ["TopMetal1", 590.68, 300.0], ["TopMetal1", 666.28, 300.0], ["TopMetal1", 741.88, 300.0], ["TopMetal1", 817.48, 300.0], ["TopMetal1", 893.08, 300.0],
  ["TopMetal1", 968.68, 300.0], ["TopMetal1", 1044.28, 300.0], ["TopMetal1", 1119.88, 300.0], ["TopMetal1", 1195.48, 300.0], ["TopMetal1", 1271.08, 300.0], ["TopMetal1", 1346.68, 300.0],
  ["TopMetal1", 1422.28, 300.0], ["TopMetal1", 1497.88, 300.0], ["TopMetal1", 1573.48, 300.0], ["TopMetal1", 1649.08, 300.0], ["TopMetal1", 1724.68, 300.0], ["TopMetal1", 1800.28, 300.0],
  ["TopMetal1", 1875.88, 300.0], ["TopMetal1", 1951.48, 300.0], ["TopMetal1", 2027.08, 300.0], ["TopMetal1", 2102.68, 300.0], ["TopMetal1", 2178.28, 300.0], ["TopMetal1", 2253.88, 300.0],
  ["TopMetal1", 2329.48, 300.0], ["TopMetal1", 2405.08, 300.0], ["TopMetal1", 2480.68, 300.0], ["TopMetal1", 2556.28, 300.0], ["TopMetal1", 2631.88, 300.0], ["TopMetal1", 2707.48, 300.0],
  ["TopMetal1", 2783.08, 300.0], ["TopMetal1", 2858.68, 300.0], ["TopMetal1", 2934.28, 300.0], ["TopMetal1", 3009.88, 300.0], ["TopMetal1", 3085.48, 300.0],
  ["TopMetal1", 61.48, 500.0], ["TopMetal1", 137.08, 500.0], ["TopMetal1", 212.68, 500.0], ["TopMetal1", 288.28, 500.0], ["TopMetal1", 363.88, 500.0], ["TopMetal1", 439.48, 500.0],
  ["TopMetal1", 515.08, 500.0], ["TopMetal1", 590.68, 500.0], ["TopMetal1", 666.28, 500.0], ["TopMetal1", 741.88, 500.0], ["TopMetal1", 817.48, 500.0], ["TopMetal1", 893.08, 500.0],
  ["TopMetal1", 968.68, 500.0], ["TopMetal1", 1044.28, 500.0], ["TopMetal1", 1119.88, 500.0], ["TopMetal1", 1195.48, 500.0], ["TopMetal1", 1271.08, 500.0], ["TopMetal1", 1346.68, 500.0],
  ["TopMetal1", 1422.28, 500.0], ["TopMetal1", 1497.88, 500.0], ["TopMetal1", 1573.48, 500.0], ["TopMetal1", 1649.08, 500.0], ["TopMetal1", 1724.68, 500.0], ["TopMetal1", 1800.28, 500.0],
  ["TopMetal1", 1875.88, 500.0], ["TopMetal1", 1951.48, 500.0], ["TopMetal1", 2027.08, 500.0], ["TopMetal1", 2102.68, 500.0], ["TopMetal1", 2178.28, 500.0], ["TopMetal1", 2253.88, 500.0],
  ["TopMetal1", 2329.48, 500.0], ["TopMetal1", 2405.08, 500.0], ["TopMetal1", 2480.68, 500.0], ["TopMetal1", 2556.28, 500.0], ["TopMetal1", 2631.88, 500.0], ["TopMetal1", 2707.48, 500.0],
  ["TopMetal1", 2783.08, 500.0], ["TopMetal1", 2858.68, 500.0], ["TopMetal1", 2934.28, 500.0], ["TopMetal1", 3009.88, 500.0], ["TopMetal1", 3085.48, 500.0],
  ["TopMetal1", 61.48, 700.0], ["TopMetal1", 137.08, 700.0], ["TopMetal1", 212.68, 700.0], ["TopMetal1", 288.28, 700.0], ["TopMetal1", 363.88, 700.0], ["TopMetal1", 439.48, 700.0],
  ["TopMetal1", 515.08, 700.0], ["TopMetal1", 590.68, 700.0], ["TopMetal1", 666.28, 700.0], ["TopMetal1", 741.88, 700.0], ["TopMetal1", 817.48, 700.0], ["TopMetal1", 893.08, 700.0],
  ["TopMetal1", 968.68, 700.0], ["TopMetal1", 1044.28, 700.0], ["TopMetal1", 1119.88, 700.0], ["TopMetal1", 1195.48, 700.0], ["TopMetal1", 1271.08, 700.0], ["TopMetal1", 1346.68, 700.0],
  ["TopMetal1", 1422.28, 700.0], ["TopMetal1", 1497.88, 700.0], ["TopMetal1", 1573.48, 700.0], ["TopMetal1", 1649.08, 700.0], ["TopMetal1", 1724.68, 700.0], ["TopMetal1", 1800.28, 700.0],
  ["TopMetal1", 1875.88, 700.0], ["TopMetal1", 1951.48, 700.0], ["TopMetal1", 2027.08, 700.0], ["TopMetal1", 2102.68, 700.0], ["TopMetal1", 2178.28, 700.0], ["TopMetal1", 2253.88, 700.0],
  ["TopMetal1", 2329.48, 700.0], ["TopMetal1", 2405.08, 700.0], ["TopMetal1", 2480.68, 700.0], ["TopMetal1", 2556.28, 700.0], ["TopMetal1", 2631.88, 700.0], ["TopMetal1", 2707.48, 700.0],
  ["TopMetal1", 2783.08, 700.0], ["TopMetal1", 2858.68, 700.0], ["TopMetal1", 2934.28, 700.0], ["TopMetal1", 3009.88, 700.0], ["TopMetal1", 3085.48, 700.0],
  ["TopMetal1", 61.48, 900.0], ["TopMetal1", 137.08, 900.0], ["TopMetal1", 212.68, 900.0], ["TopMetal1", 288.28, 900.0], ["TopMetal1", 363.88, 900.0], ["TopMetal1", 439.48, 900.0],
  ["TopMetal1", 515.08, 900.0], ["TopMetal1", 590.68, 900.0], ["TopMetal1", 666.28, 900.0], ["TopMetal1", 741.88, 900.0], ["TopMetal1", 817.48, 900.0], ["TopMetal1", 893.08, 900.0],
  ["TopMetal1", 968.68, 900.0], ["TopMetal1", 1044.28, 900.0], ["TopMetal1", 1119.88, 900.0], ["TopMetal1", 1195.48, 900.0], ["TopMetal1", 1271.08, 900.0], ["TopMetal1", 1346.68, 900.0],
  ["TopMetal1", 1422.28, 900.0], ["TopMetal1", 1497.88, 900.0], ["TopMetal1", 1573.48, 900.0], ["TopMetal1", 1649.08, 900.0], ["TopMetal1", 1724.68, 900.0], ["TopMetal1", 1800.28, 900.0],
  ["TopMetal1", 1875.88, 900.0], ["TopMetal1", 1951.48, 900.0], ["TopMetal1", 2027.08, 900.0], ["TopMetal1", 2102.68, 900.0], ["TopMetal1", 2178.28, 900.0], ["TopMetal1", 2253.88, 900.0],
  ["TopMetal1", 2329.48, 900.0], ["TopMetal1", 2405.08, 900.0], ["TopMetal1", 2480.68, 900.0], ["TopMetal1", 2556.28, 900.0], ["TopMetal1", 2631.88, 900.0], ["TopMetal1", 2707.48, 900.0],
  ["TopMetal1", 2783.08, 900.0], ["TopMetal1", 2858.68, 900.0], ["TopMetal1", 2934.28, 900.0], ["TopMetal1", 3009.88, 900.0], ["TopMetal1", 3085.48, 900.0],
  ["TopMetal1", 61.48, 1100.0], ["TopMetal1", 137.08, 1100.0], ["TopMetal1", 212.68, 1100.0], ["TopMetal1", 288.28, 1100.0], ["TopMetal1", 363.88, 1100.0], ["TopMetal1", 439.48, 1100.0],
  ["TopMetal1", 515.08, 1100.0], ["TopMetal1", 590.68, 1100.0], ["TopMetal1", 666.28, 1100.0], ["TopMetal1", 741.88, 1100.0], ["TopMetal1", 817.48, 1100.0], ["TopMetal1", 893.08, 1100.0],
  ["TopMetal1", 968.68, 1100.0], ["TopMetal1", 1044.28, 1100.0], ["TopMetal1", 1119.88, 1100.0], ["TopMetal1", 1195.48, 1100.0], ["TopMetal1", 1271.08, 1100.0], ["TopMetal1", 1346.68, 1100.0],
  ["TopMetal1", 1422.28, 1100.0], ["TopMetal1", 1497.88, 1100.0], ["TopMetal1", 1573.48, 1100.0], ["TopMetal1", 1649.08, 1100.0], ["TopMetal1", 1724.68, 1100.0], ["TopMetal1", 1800.28, 1100.0],
  ["TopMetal1", 1875.88, 1100.0], ["TopMetal1", 1951.48, 1100.0], ["TopMetal1", 2027.08, 1100.0], ["TopMetal1", 2102.68, 1100.0], ["TopMetal1", 2178.28, 1100.0], ["TopMetal1", 2253.88, 1100.0],
  ["TopMetal1", 2329.48, 1100.0], ["TopMetal1", 2405.08, 1100.0], ["TopMetal1", 2480.68, 1100.0], ["TopMetal1", 2556.28, 1100.0], ["TopMetal1", 2631.88, 1100.0], ["TopMetal1", 2707.48, 1100.0],
  ["TopMetal1", 2783.08, 1100.0], ["TopMetal1", 2858.68, 1100.0], ["TopMetal1", 2934.28, 1100.0], ["TopMetal1", 3009.88, 1100.0], ["TopMetal1", 3085.48, 1100.0],
  ["TopMetal1", 61.48, 1300.0], ["TopMetal1", 137.08, 1300.0], ["TopMetal1", 212.68, 1300.0], ["TopMetal1", 288.28, 1300.0], ["TopMetal1", 363.88, 1300.0], ["TopMetal1", 439.48, 1300.0],
  ["TopMetal1", 515.08, 1300.0], ["TopMetal1", 590.68, 1300.0], ["TopMetal1", 666.28, 1300.0], ["TopMetal1", 741.88, 1300.0], ["TopMetal1", 817.48, 1300.0], ["TopMetal1", 893.08, 1300.0],
  ["TopMetal1", 968.68, 1300.0], ["TopMetal1", 1044.28, 1300.0], ["TopMetal1", 1119.88, 1300.0], ["TopMetal1", 1195.48, 1300.0], ["TopMetal1", 1271.08, 1300.0], ["TopMetal1", 1346.68, 1300.0],
  ["TopMetal1", 1422.28, 1300.0], ["TopMetal1", 1497.88, 1300.0], ["TopMetal1", 1573.48, 1300.0], ["TopMetal1", 1649.08, 1300.0], ["TopMetal1", 1724.68, 1300.0], ["TopMetal1", 1800.28, 1300.0],
  ["TopMetal1", 1875.88, 1300.0], ["TopMetal1", 1951.48, 1300.0], ["TopMetal1", 2027.08, 1300.0], ["TopMetal1", 2102.68, 1300.0], ["TopMetal1", 2178.28, 1300.0], ["TopMetal1", 2253.88, 1300.0],
  ["TopMetal1", 2329.48, 1300.0], ["TopMetal1", 2405.08, 1300.0], ["TopMetal1", 2480.68, 1300.0], ["TopMetal1", 2556.28, 1300.0], ["TopMetal1", 2631.88, 1300.0], ["TopMetal1", 2707.48, 1300.0],
  ["TopMetal1", 2783.08, 1300.0], ["TopMetal1", 2858.68, 1300.0], ["TopMetal1", 2934.28, 1300.0], ["TopMetal1", 3009.88, 1300.0], ["TopMetal1", 3085.48, 1300.0],
  ["TopMetal1", 61.48, 1500.0], ["TopMetal1", 137.08, 1500.0], ["TopMetal1", 212.68, 1500.0], ["TopMetal1", 288.28, 1500.0], ["TopMetal1", 363.88, 1500.0], ["TopMetal1", 439.48, 1500.0],
  ["TopMetal1", 515.08, 1500.0], ["TopMetal1", 590.68, 1500.0], ["TopMetal1", 666.28, 1500.0], ["TopMetal1", 741.88, 1500.0], ["TopMetal1", 817.48, 1500.0], ["TopMetal1", 893.08, 1500.0],
  ["TopMetal1", 968.68, 1500.0], ["TopMetal1", 1044.28, 1500.0], ["TopMetal1", 1119.88, 1500.0], ["TopMetal1", 1195.48, 1500.0], ["TopMetal1", 1271.08, 1500.0], ["TopMetal1", 1346.68, 1500.0],
  ["TopMetal1", 1422.28, 1500.0], ["TopMetal1", 1497.88, 1500.0], ["TopMetal1", 1573.48, 1500.0], ["TopMetal1", 1649.08, 1500.0], ["TopMetal1", 1724.68, 1500.0], ["TopMetal1", 1800.28, 1500.0],
  ["TopMetal1", 1875.88, 1500.0], ["TopMetal1", 1951.48, 1500.0], ["TopMetal1", 2027.08, 1500.0], ["TopMetal1", 2102.68, 1500.0], ["TopMetal1", 2178.28, 1500.0], ["TopMetal1", 2253.88, 1500.0],
  ["TopMetal1", 2329.48, 1500.0], ["TopMetal1", 2405.08, 1500.0], ["TopMetal1", 2480.68, 1500.0], ["TopMetal1", 2556.28, 1500.0], ["TopMetal1", 2631.88, 1500.0], ["TopMetal1", 2707.48, 1500.0],
  ["TopMetal1", 2783.08, 1500.0], ["TopMetal1", 2858.68, 1500.0], ["TopMetal1", 2934.28, 1500.0], ["TopMetal1", 3009.88, 1500.0], ["TopMetal1", 3085.48, 1500.0],
  ["TopMetal1", 61.48, 1700.0], ["TopMetal1", 137.08, 1700.0], ["TopMetal1", 212.68, 1700.0], ["TopMetal1", 288.28, 1700.0], ["TopMetal1", 363.88, 1700.0], ["TopMetal1", 439.48, 1700.0],
  ["TopMetal1", 515.08, 1700.0], ["TopMetal1", 590.68, 1700.0], ["TopMetal1", 666.28, 1700.0], ["TopMetal1", 741.88, 1700.0], ["TopMetal1", 817.48, 1700.0], ["TopMetal1", 893.08, 1700.0],
  ["TopMetal1", 968.68, 1700.0], ["TopMetal1", 1044.28, 1700.0], ["TopMetal1", 1119.88, 1700.0], ["TopMetal1", 1195.48, 1700.0], ["TopMetal1", 1271.08, 1700.0], ["TopMetal1", 1346.68, 1700.0],
  ["TopMetal1", 1422.28, 1700.0], ["TopMetal1", 1497.88, 1700.0], ["TopMetal1", 1573.48, 1700.0], ["TopMetal1", 1649.08, 1700.0], ["TopMetal1", 1724.68, 1700.0], ["TopMetal1", 1800.28, 1700.0],
  ["TopMetal1", 1875.88, 1700.0], ["TopMetal1", 1951.48, 1700.0], ["TopMetal1", 2027.08, 1700.0], ["TopMetal1", 2102.68, 1700.0], ["TopMetal1", 2178.28, 1700.0], ["TopMetal1", 2253.88, 1700.0],
  ["TopMetal1", 2329.48, 1700.0], ["TopMetal1", 2405.08, 1700.0], ["TopMetal1", 2480.68, 1700.0], ["TopMetal1", 2556.28, 1700.0], ["TopMetal1", 2631.88, 1700.0], ["TopMetal1", 2707.48, 1700.0],
  ["TopMetal1", 2783.08, 1700.0], ["TopMetal1", 2858.68, 1700.0], ["TopMetal1", 2934.28, 1700.0], ["TopMetal1", 3009.88, 1700.0], ["TopMetal1", 3085.48, 1700.0],
  ["TopMetal1", 61.48, 1900.0], ["TopMetal1", 137.08, 1900.0], ["TopMetal1", 212.68, 1900.0], ["TopMetal1", 288.28, 1900.0], ["TopMetal1", 363.88, 1900.0], ["TopMetal1", 439.48, 1900.0],
  ["TopMetal1", 515.08, 1900.0], ["TopMetal1", 590.68, 1900.0], ["TopMetal1", 666.28, 1900.0], ["TopMetal1", 741.88, 1900.0], ["TopMetal1", 817.48, 1900.0], ["TopMetal1", 893.08, 1900.0],
  ["TopMetal1", 968.68, 1900.0], ["TopMetal1", 1044.28, 1900.0], ["TopMetal1", 1119.88, 1900.0], ["TopMetal1", 1195.48, 1900.0], ["TopMetal1", 1271.08, 1900.0], ["TopMetal1", 1346.68, 1900.0],
  ["TopMetal1", 1422.28, 1900.0], ["TopMetal1", 1497.88, 1900.0], ["TopMetal1", 1573.48, 1900.0], ["TopMetal1", 1649.08, 1900.0], ["TopMetal1", 1724.68, 1900.0], ["TopMetal1", 1800.28, 1900.0],
  ["TopMetal1", 1875.88, 1900.0], ["TopMetal1", 1951.48, 1900.0], ["TopMetal1", 2027.08, 1900.0], ["TopMetal1", 2102.68, 1900.0], ["TopMetal1", 2178.28, 1900.0], ["TopMetal1", 2253.88, 1900.0],
  ["TopMetal1", 2329.48, 1900.0], ["TopMetal1", 2405.08, 1900.0], ["TopMetal1", 2480.68, 1900.0], ["TopMetal1", 2556.28, 1900.0], ["TopMetal1", 2631.88, 1900.0], ["TopMetal1", 2707.48, 1900.0],
  ["TopMetal1", 2783.08, 1900.0], ["TopMetal1", 2858.68, 1900.0], ["TopMetal1", 2934.28, 1900.0], ["TopMetal1", 3009.88, 1900.0], ["TopMetal1", 3085.48, 1900.0],
]
sources.VSS = [
  ["TopMetal1", 23.68, 200.0], ["TopMetal1", 99.28, 200.0], ["TopMetal1", 174.88, 200.0], ["TopMetal1", 250.48, 200.0], ["TopMetal1", 326.08, 200.0], ["TopMetal1", 401.68, 200.0],
  ["TopMetal1", 477.28, 200.0], ["TopMetal1", 552.88, 200.0], ["TopMetal1", 628.48, 200.0], ["TopMetal1", 704.08, 200.0], ["TopMetal1", 779.68, 200.0], ["TopMetal1", 855.28, 200.0],
  ["TopMetal1", 930.88, 200.0], ["TopMetal1", 1006.48, 200.0], ["TopMetal1", 1082.08, 200.0], ["TopMetal1", 1157.68, 200.0], ["TopMetal1", 1233.28, 200.0], ["TopMetal1", 1308.88, 200.0],
  ["TopMetal1", 1384.48, 200.0], ["TopMetal1", 1460.08, 200.0], ["TopMetal1", 1535.68, 200.0], ["TopMetal1", 1611.28, 200.0], ["TopMetal1", 1686.88, 200.0], ["TopMetal1", 1762.48, 200.0],
  ["TopMetal1", 1838.08, 200.0], ["TopMetal1", 1913.68, 200.0], ["TopMetal1", 1989.28, 200.0], ["TopMetal1", 2064.88, 200.0], ["TopMetal1", 2140.48, 200.0], ["TopMetal1", 2216.08, 200.0],
  ["TopMetal1", 2291.68, 200.0], ["TopMetal1", 2367.28, 200.0], ["TopMetal1", 2442.88, 200.0], ["TopMetal1", 2518.48, 200.0], ["TopMetal1", 2594.08, 200.0], ["TopMetal1", 2669.68, 200.0],
  ["TopMetal1", 2745.28, 200.0], ["TopMetal1", 2820.88, 200.0], ["TopMetal1", 2896.48, 200.0], ["TopMetal1", 2972.08, 200.0], ["TopMetal1", 3047.68, 200.0], ["TopMetal1", 3123.28, 200.0],
  ["TopMetal1", 23.68, 400.0], ["TopMetal1", 99.28, 400.0], ["TopMetal1", 174.88, 400.0], ["TopMetal1", 250.48, 400.0], ["TopMetal1", 326.08, 400.0], ["TopMetal1", 401.68, 400.0],
  ["TopMetal1", 477.28, 400.0], ["TopMetal1", 552.88, 400.0], ["TopMetal1", 628.48, 400.0], ["TopMetal1", 704.08, 400.0], ["TopMetal1", 779.68, 400.0], ["TopMetal1", 855.28, 400.0],
  ["TopMetal1", 930.88, 400.0], ["TopMetal1", 1006.48, 400.0], ["TopMetal1", 1082.08, 400.0], ["TopMetal1", 1157.68, 400.0], ["TopMetal1", 1233.28, 400.0], ["TopMetal1", 1308.88, 400.0],
  ["TopMetal1", 1384.48, 400.0], ["TopMetal1", 1460.08, 400.0], ["TopMetal1", 1535.68, 400.0], ["TopMetal1", 1611.28, 400.0], ["TopMetal1", 1686.88, 400.0], ["TopMetal1", 1762.48, 400.0],
  ["TopMetal1", 1838.08, 400.0], ["TopMetal1", 1913.68, 400.0], ["TopMetal1", 1989.28, 400.0], ["TopMetal1", 2064.88, 400.0], ["TopMetal1", 2140.48, 400.0], ["TopMetal1", 2216.08, 400.0],
  ["TopMetal1", 2291.68, 400.0], ["TopMetal1", 2367.28, 400.0], ["TopMetal1", 2442.88, 400.0], ["TopMetal1", 2518.48, 400.0], ["TopMetal1", 2594.08, 400.0], ["TopMetal1", 2669.68, 400.0],
  ["TopMetal1", 2745.28, 400.0], ["TopMetal1", 2820.88, 400.0], ["TopMetal1", 2896.48, 400.0], ["TopMetal1", 2972.08, 400.0], ["TopMetal1", 3047.68, 400.0], ["TopMetal1", 3123.28, 400.0],
  ["TopMetal1", 23.68, 600.0], ["TopMetal1", 99.28, 600.0], ["TopMetal1", 174.88, 600.0], ["TopMetal1", 250.48, 600.0], ["TopMetal1", 326.08, 600.0], ["TopMetal1", 401.68, 600.0],
  ["TopMetal1", 477.28, 600.0], ["TopMetal1", 552.88, 600.0], ["TopMetal1", 628.48, 600.0], ["TopMetal1", 704.08, 600.0], ["TopMetal1", 779.68, 600.0], ["TopMetal1", 855.28, 600.0],
  ["TopMetal1", 930.88, 600.0], ["TopMetal1", 1006.48, 600.0], ["TopMetal1", 1082.08, 600.0], ["TopMetal1", 1157.68, 600.0], ["TopMetal1", 1233.28, 600.0], ["TopMetal1", 1308.88, 600.0],
  ["TopMetal1", 1384.48, 600.0], ["TopMetal1", 1460.08, 600.0], ["TopMetal1", 1535.68, 600.0], ["TopMetal1", 1611.28, 600.0], ["TopMetal1", 1686.88, 600.0], ["TopMetal1", 1762.48, 600.0],
  ["TopMetal1", 1838.08, 600.0], ["TopMetal1", 1913.68, 600.0], ["TopMetal1", 1989.28, 600.0], ["TopMetal1", 2064.88, 600.0], ["TopMetal1", 2140.48, 600.0], ["TopMetal1", 2216.08, 600.0],
  ["TopMetal1", 2291.68, 600.0], ["TopMetal1", 2367.28, 600.0], ["TopMetal1", 2442.88, 600.0], ["TopMetal1", 2518.48, 600.0], ["TopMetal1", 2594.08, 600.0], ["TopMetal1", 2669.68, 600.0],
  ["TopMetal1", 2745.28, 600.0], ["TopMetal1", 2820.88, 600.0], ["TopMetal1", 2896.48, 600.0], ["TopMetal1", 2972.08, 600.0], ["TopMetal1", 3047.68, 600.0], ["TopMetal1", 3123.28, 600.0],
  ["TopMetal1", 23.68, 800.0], ["TopMetal1", 99.28, 800.0], ["TopMetal1", 174.88, 800.0], ["TopMetal1", 250.48, 800.0], ["TopMetal1", 326.08, 800.0], ["TopMetal1", 401.68, 800.0],
  ["TopMetal1", 477.28, 800.0], ["TopMetal1", 552.88, 800.0], ["TopMetal1", 628.48, 800.0], ["TopMetal1", 704.08, 800.0], ["TopMetal1", 779.68, 800.0], ["TopMetal1", 855.28, 800.0],
  ["TopMetal1", 930.88, 800.0], ["TopMetal1", 1006.48, 800.0], ["TopMetal1", 1082.08, 800.0], ["TopMetal1", 1157.68, 800.0], ["TopMetal1", 1233.28, 800.0], ["TopMetal1", 1308.88, 800.0],
  ["TopMetal1", 1384.48, 800.0], ["TopMetal1", 1460.08, 800.0], ["TopMetal1", 1535.68, 800.0], ["TopMetal1", 1611.28, 800.0], ["TopMetal1", 1686.88, 800.0], ["TopMetal1", 1762.48, 800.0],
  ["TopMetal1", 1838.08, 800.0], ["TopMetal1", 1913.68, 800.0], ["TopMetal1", 1989.28, 800.0], ["TopMetal1", 2064.88, 800.0], ["TopMetal1", 2140.48, 800.0], ["TopMetal1", 2216.08, 800.0],
  ["TopMetal1", 2291.68, 800.0], ["TopMetal1", 2367.28, 800.0], ["TopMetal1", 2442.88, 800.0], ["TopMetal1", 2518.48, 800.0], ["TopMetal1", 2594.08, 800.0], ["TopMetal1", 2669.68, 800.0],
  ["TopMetal1", 2745.28, 800.0], ["TopMetal1", 2820.88, 800.0], ["TopMetal1", 2896.48, 800.0], ["TopMetal1", 2972.08, 800.0], ["TopMetal1", 3047.68, 800.0], ["TopMetal1", 3123.28, 800.0],
  ["TopMetal1", 23.68, 1000.0], ["TopMetal1", 99.28, 1000.0], ["TopMetal1", 174.88, 1000.0], ["TopMetal1", 250.48, 1000.0], ["TopMetal1", 326.08, 1000.0], ["TopMetal1", 401.68, 1000.0],
  ["TopMetal1", 477.28, 1000.0], ["TopMetal1", 552.88, 1000.0], ["TopMetal1", 628.48, 1000.0], ["TopMetal1", 704.08, 1000.0], ["TopMetal1", 779.68, 1000.0], ["TopMetal1", 855.28, 1000.0],
  ["TopMetal1", 930.88, 1000.0], ["TopMetal1", 1006.48, 1000.0], ["TopMetal1", 1082.08, 1000.0], ["TopMetal1", 1157.68, 1000.0], ["TopMetal1", 1233.28, 1000.0], ["TopMetal1", 1308.88, 1000.0],
  ["TopMetal1", 1384.48, 1000.0], ["TopMetal1", 1460.08, 1000.0], ["TopMetal1", 1535.68, 1000.0], ["TopMetal1", 1611.28, 1000.0], ["TopMetal1", 1686.88, 1000.0], ["TopMetal1", 1762.48, 1000.0],
  ["TopMetal1", 1838.08, 1000.0], ["TopMetal1", 1913.68, 1000.0], ["TopMetal1", 1989.28, 1000.0], ["TopMetal1", 2064.88, 1000.0], ["TopMetal1", 2140.48, 1000.0], ["TopMetal1", 2216.08, 1000.0],
  ["TopMetal1", 2291.68, 1000.0], ["TopMetal1", 2367.28, 1000.0], ["TopMetal1", 2442.88, 1000.0], ["TopMetal1", 2518.48, 1000.0], ["TopMetal1", 2594.08, 1000.0], ["TopMetal1", 2669.68, 1000.0],
  ["TopMetal1", 2745.28, 1000.0], ["TopMetal1", 2820.88, 1000.0], ["TopMetal1", 2896.48, 1000.0], ["TopMetal1", 2972.08, 1000.0], ["TopMetal1", 3047.68, 1000.0], ["TopMetal1", 3123.28, 1000.0],
  ["TopMetal1", 23.68, 1200.0], ["TopMetal1", 99.28, 1200.0], ["TopMetal1", 174.88, 1200.0], ["TopMetal1", 250.48, 1200.0], ["TopMetal1", 326.08, 1200.0], ["TopMetal1", 401.68, 1200.0],
  ["TopMetal1", 477.28, 1200.0], ["TopMetal1", 552.88, 1200.0], ["TopMetal1", 628.48, 1200.0], ["TopMetal1", 704.08, 1200.0], ["TopMetal1", 779.68, 1200.0], ["TopMetal1", 855.28, 1200.0],
  ["TopMetal1", 930.88, 1200.0], ["TopMetal1", 1006.48, 1200.0], ["TopMetal1", 1082.08, 1200.0], ["TopMetal1", 1157.68, 1200.0], ["TopMetal1", 1233.28, 1200.0], ["TopMetal1", 1308.88, 1200.0],
  ["TopMetal1", 1384.48, 1200.0], ["TopMetal1", 1460.08, 1200.0], ["TopMetal1", 1535.68, 1200.0], ["TopMetal1", 1611.28, 1200.0], ["TopMetal1", 1686.88, 1200.0], ["TopMetal1", 1762.48, 1200.0],
  ["TopMetal1", 1838.08, 1200.0], ["TopMetal1", 1913.68, 1200.0], ["TopMetal1", 1989.28, 1200.0], ["TopMetal1", 2064.88, 1200.0], ["TopMetal1", 2140.48, 1200.0], ["TopMetal1", 2216.08, 1200.0],
  ["TopMetal1", 2291.68, 1200.0], ["TopMetal1", 2367.28, 1200.0], ["TopMetal1", 2442.88, 1200.0], ["TopMetal1", 2518.48, 1200.0], ["TopMetal1", 2594.08, 1200.0], ["TopMetal1", 2669.68, 1200.0],
  ["TopMetal1", 2745.28, 1200.0], ["TopMetal1", 2820.88, 1200.0], ["TopMetal1", 2896.48, 1200.0], ["TopMetal1", 2972.08, 1200.0], ["TopMetal1", 3047.68, 1200.0], ["TopMetal1", 3123.28, 1200.0],
  ["TopMetal1", 23.68, 1400.0], ["TopMetal1", 99.28, 1400.0], ["TopMetal1", 174.88, 1400.0], ["TopMetal1", 250.48, 1400.0], ["TopMetal1", 326.08, 1400.0], ["TopMetal1", 401.68, 1400.0],
  ["TopMetal1", 477.28, 1400.0], ["TopMetal1", 552.88, 1400.0], ["TopMetal1", 628.48, 1400.0], ["TopMetal1", 704.08, 1400.0], ["TopMetal1", 779.68, 1400.0], ["TopMetal1", 855.28, 1400.0],
  ["TopMetal1", 930.88, 1400.0], ["TopMetal1", 1006.48, 1400.0], ["TopMetal1", 1082.08, 1400.0], ["TopMetal1", 1157.68, 1400.0], ["TopMetal1", 1233.28, 1400.0], ["TopMetal1", 1308.88, 1400.0],
  ["TopMetal1", 1384.48, 1400.0], ["TopMetal1", 1460.08, 1400.0], ["TopMetal1", 1535.68, 1400.0], ["TopMetal1", 1611.28, 1400.0], ["TopMetal1", 1686.88, 1400.0], ["TopMetal1", 1762.48, 1400.0],
  ["TopMetal1", 1838.08, 1400.0], ["TopMetal1", 1913.68, 1400.0], ["TopMetal1", 1989.28, 1400.0], ["TopMetal1", 2064.88, 1400.0], ["TopMetal1", 2140.48, 1400.0], ["TopMetal1", 2216.08, 1400.0],
  ["TopMetal1", 2291.68, 1400.0], ["TopMetal1", 2367.28, 1400.0], ["TopMetal1", 2442.88, 1400.0], ["TopMetal1", 2518.48, 1400.0], ["TopMetal1", 2594.08, 1400.0], ["TopMetal1", 2669.68, 1400.0],
  ["TopMetal1", 2745.28, 1400.0], ["TopMetal1", 2820.88, 1400.0], ["TopMetal1", 2896.48, 1400.0], ["TopMetal1", 2972.08, 1400.0], ["TopMetal1", 3047.68, 1400.0], ["TopMetal1", 3123.28, 1400.0],
  ["TopMetal1", 23.68, 1600.0], ["TopMetal1", 99.28, 1600.0], ["TopMetal1", 174.88, 1600.0], ["TopMetal1", 250.48, 1600.0], ["TopMetal1", 326.08, 1600.0], ["TopMetal1", 401.68, 1600.0],
  ["TopMetal1", 477.28, 1600.0], ["TopMetal1", 552.88, 1600.0], ["TopMetal1", 628.48, 1600.0], ["TopMetal1", 704.08, 1600.0], ["TopMetal1", 779.68, 1600.0], ["TopMetal1", 855.28, 1600.0],
  ["TopMetal1", 930.88, 1600.0], ["TopMetal1", 1006.48, 1600.0], ["TopMetal1", 1082.08, 1600.0], ["TopMetal1", 1157.68, 1600.0], ["TopMetal1", 1233.28, 1600.0], ["TopMetal1", 1308.88, 1600.0],
  ["TopMetal1", 1384.48, 1600.0], ["TopMetal1", 1460.08, 1600.0], ["TopMetal1", 1535.68, 1600.0], ["TopMetal1", 1611.28, 1600.0], ["TopMetal1", 1686.88, 1600.0], ["TopMetal1", 1762.48, 1600.0],
  ["TopMetal1", 1838.08, 1600.0], ["TopMetal1", 1913.68, 1600.0], ["TopMetal1", 1989.28, 1600.0], ["TopMetal1", 2064.88, 1600.0], ["TopMetal1", 2140.48, 1600.0], ["TopMetal1", 2216.08, 1600.0],
  ["TopMetal1", 2291.68, 1600.0], ["TopMetal1", 2367.28, 1600.0], ["TopMetal1", 2442.88, 1600.0], ["TopMetal1", 2518.48, 1600.0], ["TopMetal1", 2594.08, 1600.0], ["TopMetal1", 2669.68, 1600.0],
  ["TopMetal1", 2745.28, 1600.0], ["TopMetal1", 2820.88, 1600.0], ["TopMetal1", 2896.48, 1600.0], ["TopMetal1", 2972.08, 1600.0], ["TopMetal1", 3047.68, 1600.0], ["TopMetal1", 3123.28, 1600.0],
  ["TopMetal1", 23.68, 1800.0], ["TopMetal1", 99.28, 1800.0], ["TopMetal1", 174.88, 1800.0], ["TopMetal1", 250.48, 1800.0], ["TopMetal1", 326.08, 1800.0], ["TopMetal1", 401.68, 1800.0],
  ["TopMetal1", 477.28, 1800.0], ["TopMetal1", 552.88, 1800.0], ["TopMetal1", 628.48, 1800.0], ["TopMetal1", 704.08, 1800.0], ["TopMetal1", 779.68, 1800.0], ["TopMetal1", 855.28, 1800.0],
  ["TopMetal1", 930.88, 1800.0], ["TopMetal1", 1006.48, 1800.0], ["TopMetal1", 1082.08, 1800.0], ["TopMetal1", 1157.68, 1800.0], ["TopMetal1", 1233.28, 1800.0], ["TopMetal1", 1308.88, 1800.0],
  ["TopMetal1", 1384.48, 1800.0], ["TopMetal1", 1460.08, 1800.0], ["TopMetal1", 1535.68, 1800.0], ["TopMetal1", 1611.28, 1800.0], ["TopMetal1", 1686.88, 1800.0], ["TopMetal1", 1762.48, 1800.0],
  ["TopMetal1", 1838.08, 1800.0], ["TopMetal1", 1913.68, 1800.0], ["TopMetal1", 1989.28, 1800.0], ["TopMetal1", 2064.88, 1800.0], ["TopMetal1", 2140.48, 1800.0], ["TopMetal1", 2216.08, 1800.0],
  ["TopMetal1", 2291.68, 1800.0], ["TopMetal1", 2367.28, 1800.0], ["TopMetal1", 2442.88, 1800.0], ["TopMetal1", 2518.48, 1800.0], ["TopMetal1", 2594.08, 1800.0], ["TopMetal1", 2669.68, 1800.0],
  ["TopMetal1", 2745.28, 1800.0], ["TopMetal1", 2820.88, 1800.0], ["TopMetal1", 2896.48, 1800.0], ["TopMetal1", 2972.08, 1800.0], ["TopMetal1", 3047.68, 1800.0], ["TopMetal1", 3123.28, 1800.0],
  ["TopMetal1", 23.68, 2000.0], ["TopMetal1", 99.28, 2000.0], ["TopMetal1", 174.88, 2000.0], ["TopMetal1", 250.48, 2000.0], ["TopMetal1", 326.08, 2000.0], ["TopMetal1", 401.68, 2000.0],
  ["TopMetal1", 477.28, 2000.0], ["TopMetal1", 552.88, 2000.0], ["TopMetal1", 628.48, 2000.0], ["TopMetal1", 704.08, 2000.0], ["TopMetal1", 779.68, 2000.0], ["TopMetal1", 855.28, 2000.0],
  ["TopMetal1", 930.88, 2000.0], ["TopMetal1", 1006.48, 2000.0], ["TopMetal1", 1082.08, 2000.0], ["TopMetal1", 1157.68, 2000.0], ["TopMetal1", 1233.28, 2000.0], ["TopMetal1", 1308.88, 2000.0],
  ["TopMetal1", 1384.48, 2000.0], ["TopMetal1", 1460.08, 2000.0], ["TopMetal1", 1535.68, 2000.0], ["TopMetal1", 1611.28, 2000.0], ["TopMetal1", 1686.88, 2000.0], ["TopMetal1", 1762.48, 2000.0],
  ["TopMetal1", 1838.08, 2000.0], ["TopMetal1", 1913.68, 2000.0], ["TopMetal1", 1989.28, 2000.0], ["TopMetal1", 2064.88, 2000.0], ["TopMetal1", 2140.48, 2000.0], ["TopMetal1", 2216.08, 2000.0],
  ["TopMetal1", 2291.68, 2000.0], ["TopMetal1", 2367.28, 2000.0], ["TopMetal1", 2442.88, 2000.0], ["TopMetal1", 2518.48, 2000.0], ["TopMetal1", 2594.08, 2000.0], ["TopMetal1", 2669.68, 2000.0],
  ["TopMetal1", 2745.28, 2000.0], ["TopMetal1", 2820.88, 2000.0], ["TopMetal1", 2896.48, 2000.0], ["TopMetal1", 2972.08, 2000.0], ["TopMetal1", 3047.68, 2000.0], ["TopMetal1", 3123.28, 2000.0],
]
