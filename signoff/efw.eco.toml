design = "design.json"

[files]
synth = "build/synth/efw.v"
odb = "build/eco/efw.odb"
gds = "build/eco/efw.gds"

# CORNERS
# The kit update raises the wire capacitance of Metal2 to Metal5 by 8%. eco/kit_update.py writes
# those rules from the kit's own at build time (make eco_rules), and every corner extracts with them.
# Rules given to a corner are read as given, so the slow and fast corners take copies with the
# capacitance scale that sign-off applies to the kit's rules there (1.12 and 0.88).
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

# FROZEN DESIGN
[frozen]
start = "build/final/efw.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
reason = "the kit update is closed on the signed-off layout by cell swaps, sizing and buffering only, so the ports, the logic, the pin shapes and their order, and the die and core stay as they were"

# HAND-OFF VIEWS
# make views VARIANT=eco writes them from the ECO database, and the LEF and the Liberty models are committed.
[[rebuilt]]
committed = "views/eco/efw.lef"
built = "build/views-eco/efw.lef"

[[rebuilt]]
committed = "views/eco/efw_*.lib"
built = "build/views-eco/efw_*.lib"
