# Netlist of a saved stage

source [file join [file dirname [info script]] lib.tcl]

# Write the stage's netlist without fill, tap or supply cells
set stage $::env(LAYOUT_STAGE)
read_libraries
read_db $layout_dir/$stage.odb
write_verilog $layout_dir/$stage.v
puts "write_netlist: $layout_dir/$stage.v"
