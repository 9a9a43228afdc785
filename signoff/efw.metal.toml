# The revised block, with STATUS.DONE and ID 0x45465702: its sources are the patched copies that
# make metal_src writes, and their synthesis is the equivalence reference.
design = "build/metal/src/design.json"

[files]
synth = "build/metal/synth/efw.v"
odb = "build/metal/efw.odb"
gds = "build/metal/efw.gds"

# CORNERS
# The change is made on the kit-update database and extracted with the kit update's rules.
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
start = "build/eco/efw.odb"
keep = ["ports", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the revision is a metal-only change on the kit-update database: spare cells already in place are rewired on Metal1 to Metal5 and their vias, so every cell, fill cell and base layer stays as it was, and every layer above Metal5 (the TopMetal1 grid and what lies over it) is held"

# HAND-OFF VIEWS
# make views VARIANT=metal writes them from the metal database, and the LEF and the Liberty models are committed.
[[rebuilt]]
committed = "views/metal/efw.lef"
built = "build/views-metal/efw.lef"

[[rebuilt]]
committed = "views/metal/efw_*.lib"
built = "build/views-metal/efw_*.lib"
