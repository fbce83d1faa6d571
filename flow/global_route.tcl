# Global route stage

source [file join [file dirname [info script]] lib.tcl]

load_stage 4_clock_tree 1 0

# Leave room on the lower layers for pin access
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2
global_route -congestion_iterations 50 -congestion_report_file $layout_dir/5_congestion.rpt -verbose
write_guides $layout_dir/5_global_route.guide

# Repair against routed wires
# The constraints are read once the routed wires are estimated (load_stage).
estimate_parasitics -global_routing
read_stage_constraints
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
# Repair setup, and hold to no margin on the way
# The margin that sign-off asks is added at the routed ECO, on extracted
# parasitics. A pass here for 5 ps more put in 1,782 buffers for 118
# endpoints. The kit's delay cells are freed during this repair, whose hold
# step takes one of them where it took five or six plain buffers.
unset_dont_use $hold_delay_cells
repair_timing -setup
set_dont_use $hold_delay_cells
adopt_into_fences
detailed_placement
global_route -end_incremental -congestion_report_file $layout_dir/5_congestion_repair.rpt
write_guides $layout_dir/5_global_route.guide
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage 5_global_route
save_stage 5_global_route
