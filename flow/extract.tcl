# Parasitic extraction

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Read the technology, cells, macros and the routed layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set channel [open $::env(MACRO_LEF_LIST)]
foreach lef [split [string trim [read $channel]] "\n"] {
    read_lef $lef
}
close $channel
read_def $::env(EXTRACT_DEF)

# Give the cut layers the platform's via resistance
# The technology LEF leaves the cuts without resistance. The platform's RC
# script gives it in kilohms for each cut layer.
set tech [ord::get_db_tech]
set channel [open $platform_dir/setRC.tcl]
set cuts 0
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
        [$tech findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
        incr cuts
    }
}
close $channel
if {$cuts == 0} {
    error "extract: no via resistance found in $platform_dir/setRC.tcl"
}

# Extract with the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: $::env(EXTRACT_DEF) to $::env(EXTRACT_SPEF), $cuts cut layers with resistance"
