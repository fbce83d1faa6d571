# Global placement stage

source [file join [file dirname [info script]] lib.tcl]

read_libraries
read_db $layout_dir/1_floorplan.odb
set unmatched [read_constraints $::env(SDC_FILE)]
set_parasitics
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use

# Place with timing, against the pins of the floorplan
global_placement -timing_driven -routability_driven -density $place_density

# Stitch the scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# Hold the design to its constraints, macros and supplies
source [file join [file dirname [info script]] place_checks.tcl]

report_stage 2_global_place
save_stage 2_global_place
write_def $layout_dir/2_global_place.def
