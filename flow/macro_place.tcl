# Macro placement

set core [$block getCoreArea]
set core_x0 [dbu [$core xMin]]
set core_y0 [dbu [$core yMin]]
set core_x1 [dbu [$core xMax]]
set core_y1 [dbu [$core yMax]]

proc snap_down {value origin step} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# Find the action store by master, bank and slice from the instance name
set action_macros [find_macros fakeram_256x128]
if {[llength $action_macros] != 8} {
    error "macro_place: expected 8 fakeram_256x128, found [llength $action_macros]"
}
set action_width [dbu [[[lindex $action_macros 0] getMaster] getWidth]]
set action_height [dbu [[[lindex $action_macros 0] getMaster] getHeight]]

# Columns from east to west: slice 3 and 2 face each other across a channel,
# slice 2 and 1 stand back to back, slice 1 and 0 face each other. The pins
# sit on the west edge in R0, so slices 0 and 2 are mirrored to face east.
set column_x(3) [snap_down [expr {$core_x1 - $array_east_strip - $action_width}] $core_x0 0.054]
set column_x(2) [snap_down [expr {$column_x(3) - $array_channel - $action_width}] $core_x0 0.054]
set column_x(1) [snap_down [expr {$column_x(2) - $array_back_gap - $action_width}] $core_x0 0.054]
set column_x(0) [snap_down [expr {$column_x(1) - $array_channel - $action_width}] $core_x0 0.054]
set column_orient(0) MY
set column_orient(1) R0
set column_orient(2) MY
set column_orient(3) R0

# Rows: bank 0 flush with the north edge, bank 1 below it
set row_y(0) [snap_down [expr {$core_y1 - $action_height}] $core_y0 0.048]
set row_y(1) [snap_down [expr {$row_y(0) - $array_bank_gap - $action_height}] $core_y0 0.048]

foreach inst $action_macros {
    lassign [name_indices $inst] bank slice
    if {![info exists column_x($slice)] || ![info exists row_y($bank)]} {
        error "macro_place: cannot read bank and slice from [$inst getName]"
    }
    place_macro -macro_name [$inst getName] -location [list $column_x($slice) $row_y($bank)] \
        -orientation $column_orient($slice) -exact
    $inst setPlacementStatus FIRM
    puts [format "macro_place: %s bank %d slice %d at %.3f %.3f %s" [$inst getName] $bank $slice \
        $column_x($slice) $row_y($bank) $column_orient($slice)]
}

# Keep the array geometry for the later stages and checks
set array_box [list $column_x(0) $row_y(1) [expr {$column_x(3) + $action_width}] [expr {$row_y(0) + $action_height}]]
set channel_boxes [list \
    [list [expr {$column_x(0) + $action_width}] $row_y(1) $column_x(1) [lindex $array_box 3]] \
    [list [expr {$column_x(2) + $action_width}] $row_y(1) $column_x(3) [lindex $array_box 3]]]
set strip_box [list [lindex $array_box 2] $row_y(1) $core_x1 $core_y1]

# Stack the descriptor copies against the west edge from the south, mirrored
# so that their pins face the scoreboard
set descriptor_macros [find_macros fakeram7_64x256]
if {[llength $descriptor_macros] != 2} {
    error "macro_place: expected 2 fakeram7_64x256, found [llength $descriptor_macros]"
}
set descriptor_height [dbu [[[lindex $descriptor_macros 0] getMaster] getHeight]]
set descriptor_step [expr {ceil(($descriptor_height + $descriptor_gap) / 0.048 - 1e-6) * 0.048}]
foreach inst $descriptor_macros {
    set copy [lindex [name_indices $inst] 0]
    set y [expr {$core_y0 + $copy * $descriptor_step}]
    place_macro -macro_name [$inst getName] -location [list $core_x0 $y] -orientation MY -exact
    $inst setPlacementStatus FIRM
    puts [format "macro_place: %s copy %d at %.3f %.3f MY" [$inst getName] $copy $core_x0 $y]
}
set descriptor_top [expr {$core_y0 + $descriptor_step + $descriptor_height}]

# Keep the bank mux registers in the channel that their slices face, and the
# action output registers in the east strip beside their pins
proc fence {block name box members} {
    lassign $box x0 y0 x1 y1
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts "macro_place: [llength $members] cells fenced in $name"
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Find the bank mux in front of a channel register: the first cell behind
# its data pin, through repeaters, that reads a macro pin
proc mux_cone {register} {
    set cone {}
    set net [[$register findITerm D] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || [[$driver getMaster] isBlock]} {
            break
        }
        if {[is_repeater $driver]} {
            lappend cone $driver
            set net [[$driver findITerm A] getNet]
            continue
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set source [driver_of [$iterm getNet]]
                if {$source ne "NULL" && [[$source getMaster] isBlock]} {
                    lappend cone $driver
                    break
                }
            }
        }
        break
    }
    return $cone
}

# Find the repeaters between an output register and its ports
proc port_cone {register} {
    set cone {}
    set pending {}
    foreach iterm [$register getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
        }
    }
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_repeater $inst]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL" && [llength [$output getBTerms]] > 0} {
                    lappend cone $inst
                }
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    return $cone
}

set channel_members {{} {}}
set strip_members {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_action_store[./]channel_word_q\\?\[([0-9]+)\\?\]} $name -> bit]} {
        set channel [expr {$bit / 128 < 2 ? 0 : 1}]
        lset channel_members $channel [concat [lindex $channel_members $channel] [list $inst] [mux_cone $inst]]
    } elseif {[regexp {^u_action_store[./]out_(word|context|table|valid)_q} $name]} {
        lappend strip_members $inst {*}[port_cone $inst]
    }
}
foreach channel {0 1} box $channel_boxes {
    lassign $box x0 y0 x1 y1
    fence $block action_channel_$channel [list [expr {$x0 + $macro_halo_x}] $y0 [expr {$x1 - $macro_halo_x}] $y1] \
        [lsort -unique [lindex $channel_members $channel]]
}
lassign $strip_box x0 y0 x1 y1
fence $block action_strip [list [expr {$x0 + $macro_halo_x}] $y0 $x1 $y1] [lsort -unique $strip_members]
