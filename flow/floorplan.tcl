# Floorplan stage

source [file join [file dirname [info script]] lib.tcl]

read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]

# Sum the cell and macro area, with every flop at its scan twin's size
set cell_area 0.0
set macro_area 0.0
set lib_db [ord::get_db]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> size vt]} {
        set master [$lib_db findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the core from the starting utilization and the aspect ratio
set core_area [expr {($cell_area + $macro_area) / $start_utilization}]
set core_width [expr {sqrt($core_area / $core_aspect)}]
set core_height [expr {$core_width * $core_aspect}]

# Snap the width to sites and the height to 2.16 um, the common step of rows
# (0.27 um) and M4 tracks (0.048 um). A macro flush with the north edge then
# has its M4 pins on tracks.
set core_width [expr {round($core_width / 0.054) * 0.054}]
set core_height [expr {round($core_height / 2.16) * 2.16}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, at %.0f%% gives %.1f um2" \
    $cell_area $macro_area [expr {100 * $start_utilization}] $core_area]
puts [format "floorplan: the netlist asks for %.3f x %.3f um" $core_width $core_height]

# Keep the frozen outline, and report the utilization it gives now
set core_width $frozen_core_width
set core_height $frozen_core_height
puts [format "floorplan: core %.3f x %.3f um (east-west x north-south), frozen, %.1f%% of cells and macros" \
    $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Make the die and the rows
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place macros, pins, taps and grid
set flow_dir [file dirname [info script]]
source $flow_dir/macro_place.tcl
source $flow_dir/pin_place.tcl
source $flow_dir/tap_cells.tcl
source $flow_dir/power_grid.tcl
source $flow_dir/scan_swap.tcl

# Report and save
report_design_area
save_stage 1_floorplan
