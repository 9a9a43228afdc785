[files]
synth = "build/synth/efw.v"
odb = "build/eco/efw.odb"
gds = "build/eco/efw.gds"
