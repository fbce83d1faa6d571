# Detailed route stage

source [file join [file dirname [info script]] lib.tcl]

load_stage 5_global_route 1
read_guides $layout_dir/5_global_route.guide

detailed_route -output_drc $layout_dir/6_detail_route_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer $top_signal_layer -verbose 1

# Count what the router left
set markers 0
set report [open $layout_dir/6_detail_route_drc.rpt]
foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
}
close $report
puts "6_detail_route: $markers router violations"

save_stage 6_detail_route
write_def $layout_dir/6_detail_route.def
