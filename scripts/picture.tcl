# Layout picture

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(PICTURE_DEF)
set image_file $::env(PICTURE_PNG)
puts "picture: $def_file to $image_file"

# Read the views and the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set channel [open $::env(MACRO_LEF_LIST)]
foreach lef [split [string trim [read $channel]] "\n"] {
    read_lef $lef
}
close $channel
read_def $def_file

# Keep the picture within 800 px on its longer side
set image_size 800
set die [[ord::get_db_block] getDieArea]
set image_width [expr {int($image_size * min(1.0, double([$die dx]) / [$die dy]))}]

# Leave out the supply grid and the names
set options {}
foreach {control value} {
    "Nets/Power" false
    "Nets/Ground" false
    "Instances/Physical/*" false
    "Misc/Instances/Names" false
    "Misc/Instances/Pin Names" false
} {
    lappend options -display_option [list $control $value]
}
# Show the placement's routing demand instead of the wires when asked
if {[info exists ::env(PICTURE_CONGESTION)] && $::env(PICTURE_CONGESTION)} {
    lappend options -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true]
    lappend options -display_option [list "Nets/*" false]
}
save_image -width $image_width {*}$options $image_file
puts "picture: wrote $image_file"
exit
