[files]
synth = "build/synth/efw.v"
odb = "build/final/efw.odb"
gds = "build/final/efw.gds"
