design = "design.json"

[files]
synth = "build/synth/efw.v"
odb = "build/final/efw.odb"
gds = "build/final/efw.gds"

# HAND-OFF VIEWS
# make views writes them from the final database, and the LEF and the Liberty models are committed.
[[rebuilt]]
committed = "views/efw.lef"
built = "build/views/efw.lef"

[[rebuilt]]
committed = "views/efw_*.lib"
built = "build/views/efw_*.lib"
