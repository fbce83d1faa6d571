# Metal-only ECO: route the changed nets

source [file join [file dirname [info script]] lib.tcl]

# Read the scratch layout
# Every net that the change leaves alone is special wiring here, so the
# router sees it as fixed metal and routes only the changed nets.
read_libraries
read_def $::env(ECO_SCRATCH_DEF)
set block [ord::get_db_block]

set open_nets 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr open_nets
    }
}
puts "metal_route: $open_nets nets to route on $signal_layers"

# Route on the layers that the change may use
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -guide_file $layout_dir/9_eco_route.guide -allow_congestion -verbose
detailed_route -output_drc $layout_dir/9_eco_route_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer $top_signal_layer -verbose 1

# Count what the router left
set markers 0
if {[file exists $layout_dir/9_eco_route_drc.rpt]} {
    set report [open $layout_dir/9_eco_route_drc.rpt]
    foreach line [split [read $report] "\n"] {
        if {[string match "violation type:*" $line]} {
            incr markers
        }
    }
    close $report
}
puts "metal_route: $markers router violations"

write_def $layout_dir/9_eco_scratch_routed.def
if {$markers > 0} {
    puts "metal_route: FAIL the router left $markers violations"
    exit 1
}
