source [file join [file dirname [info script]] settings.tcl]

# KLayout streams the DEF written from the final database and merges the cells' and the
# SRAM's GDS. Every path is absolute, since the reader resolves the others from the DEF's folder.
set final_dir [file normalize $::env(FINAL_DIR)]
exec klayout -zz -rd tech=$klayout_tech -rd layer_map=$klayout_map \
  -rd design_def=$final_dir/efw.def -rd lefs=[join [list $tech_lef $cell_lef {*}$sram_lefs] ,] \
  -rd gds=[join [list $cell_gds {*}$sram_gds_files] ,] -rd top=efw -rd out=$final_dir/efw.gds \
  -rd picture=[file normalize $::env(FLOW_DIR)]/final.png \
  -r [file join [file dirname [info script]] gds.py] >@ stdout 2>@ stderr
