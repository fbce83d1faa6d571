# Hand-off views

source [file join [file dirname [info script]] lib.tcl]

set corner $::env(HANDOFF_CORNER)
set view $::env(HANDOFF_VIEW)
set out_dir $::env(HANDOFF_DIR)
if {$corner ni {SS TT FF} || $view ni {timing abstract}} {
    error "handoff: unknown corner $corner or view $view"
}

# Read this corner's cells and the macros alone, because with a second corner
# loaded the fast model keeps the slow corner's minimum period.
set cell_libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO OA SIMPLE} {
        lappend cell_libs $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend cell_libs $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend cell_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
set macro_libs [split [string trim [read_file $::env(MACRO_LIB_LIST)]] "\n"]
foreach lib [concat $cell_libs $macro_libs] {
    read_liberty $lib
}

# Load the routed layout and its parasitics
read_db $layout_dir/8_final.odb
read_spef $::env(HANDOFF_SPEF)
puts "handoff: $corner parasitics from $::env(HANDOFF_SPEF)"

# Read the functional constraints with the built tree
set sdc_mode func
set clock_tree_built 1
set unmatched [read_constraints $::env(HANDOFF_SDC)]
if {$unmatched > 0} {
    error "handoff: $unmatched constraint queries match nothing in $::env(HANDOFF_SDC)"
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "handoff: %s worst setup slack %.1f ps, worst hold slack %.1f ps" $corner $setup $hold]

# Write the corner's timing model
if {$view eq "timing"} {
    set model $out_dir/${design}_$corner.lib
    write_timing_model -library_name ${design}_$corner -cell_name $design $model
    puts "handoff: wrote $model"
}

# Write the abstract and the constraints as read
if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
    puts "handoff: wrote $out_dir/$design.lef"
    write_sdc -digits 4 $out_dir/$design.sdc
    puts "handoff: wrote $out_dir/$design.sdc"
}
