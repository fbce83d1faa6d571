# Floorplan and scan check

source [file join [file dirname [info script]] .. flow lib.tcl]

set failures 0
proc verdict {name passed detail} {
    global failures
    if {$passed} {
        puts "check_floorplan: pass $name ($detail)"
    } else {
        puts "check_floorplan: FAIL $name ($detail)"
        incr failures
    }
}

proc box_um {box} {
    return [list [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]]]
}

proc near {a b {tolerance 0.06}} {
    return [expr {abs($a - $b) <= $tolerance}]
}

read_libraries
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
puts "check_floorplan: $::env(LAYOUT_ODB)"
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# Settings of the flow
verdict "start utilization setting" [near $start_utilization 0.53 0.001] "$start_utilization"
verdict "aspect setting" [near [expr {($core_y1 - $core_y0) / ($core_x1 - $core_x0)}] $core_aspect 0.05] \
    [format "%.3f north-south over east-west" [expr {($core_y1 - $core_y0) / ($core_x1 - $core_x0)}]]
verdict "signal layers" [expr {$signal_layers in {M1-M7 M2-M7} && $top_signal_layer eq "M7"}] "$signal_layers, top $top_signal_layer"
verdict "clock layers" [regexp {^M[1-7]-M[1-7]$} $clock_layers] $clock_layers

# Utilization of cells and macros, taps and fill left out
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match TAPCELL* [$master getName]] && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
verdict "utilization" [expr {$utilization >= 0.50 && $utilization <= 0.60}] [format "%.1f%%" [expr {100 * $utilization}]]

# Action store: columns by slice, rows by bank, orientation and spacing
set column_orient {0 MY 1 R0 2 MY 3 R0}
set action_macros [find_macros fakeram_256x128]
verdict "action store macros" [expr {[llength $action_macros] == 8}] "[llength $action_macros] found"
foreach inst $action_macros {
    lassign [name_indices $inst] bank slice
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set left($bank,$slice) $x0
    set right($bank,$slice) $x1
    set bottom($bank) $y0
    set top($bank) $y1
    set expected [dict get $column_orient $slice]
    verdict "bank $bank slice $slice orientation" [expr {[$inst getOrient] eq $expected}] "[$inst getOrient], $expected wanted"
}
if {[llength $action_macros] == 8} {
    verdict "array flush north" [near $top(0) $core_y1 0.3] [format "%.3f against %.3f" $top(0) $core_y1]
    verdict "east strip" [expr {$core_x1 - $right(0,3) >= 15.0 && $core_x1 - $right(0,3) < 15.1}] \
        [format "%.3f um" [expr {$core_x1 - $right(0,3)}]]
    foreach {west east} {0 1 2 3} {
        verdict "channel $west-$east" [near [expr {$left(0,$east) - $right(0,$west)}] $array_channel 0.06] \
            [format "%.3f um" [expr {$left(0,$east) - $right(0,$west)}]]
    }
    verdict "slices 1 and 2 back to back" [expr {$left(0,2) - $right(0,1) < 3.0}] \
        [format "%.3f um apart" [expr {$left(0,2) - $right(0,1)}]]
    verdict "bank 1 below bank 0" [expr {$top(1) < $bottom(0) && $bottom(0) - $top(1) < 6.0}] \
        [format "%.3f um apart" [expr {$bottom(0) - $top(1)}]]
    foreach bank {0 1} {
        foreach slice {0 1 2 3} {
            if {![near $left($bank,$slice) $left(0,$slice) 0.001]} {
                verdict "bank $bank slice $slice column" 0 "not under bank 0"
            }
        }
    }
    set array_box [list $left(1,0) $bottom(1) $right(0,3) $top(0)]
    set channel_boxes [list [list $right(0,0) $bottom(1) $left(0,1) $top(0)] [list $right(0,2) $bottom(1) $left(0,3) $top(0)]]
    set strip_box [list $right(0,3) $bottom(1) $core_x1 $core_y1]
}

# Descriptor copies against the west edge, pins east
set descriptor_macros [find_macros fakeram7_64x256]
verdict "descriptor macros" [expr {[llength $descriptor_macros] == 2}] "[llength $descriptor_macros] found"
foreach inst $descriptor_macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    verdict "[$inst getName] placement" [expr {[$inst getOrient] eq "MY" && [near $x0 $core_x0 0.001] && $y1 < $core_y0 + 0.5 * ($core_y1 - $core_y0)}] \
        [format "%s at %.3f %.3f" [$inst getOrient] $x0 $y0]
}

# Keep-outs: no row within the halo of a macro
set intrusions 0
foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
    foreach inst [concat $action_macros $descriptor_macros] {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        if {$rx0 < $x1 + $macro_halo_x - 0.01 && $rx1 > $x0 - $macro_halo_x + 0.01 && \
            $ry0 < $y1 + $macro_halo_y - 0.01 && $ry1 > $y0 - $macro_halo_y + 0.01} {
            incr intrusions
        }
    }
}
verdict "macro keep-outs" [expr {$intrusions == 0}] "$intrusions rows inside a halo"

# Taps: at most one pitch apart in channel and strip rows, and every row
# within sign-off's distance
set taps [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        set box [$inst getBBox]
        dict lappend taps [$box yMin] [dbu [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
}
set narrow_rows 0
set narrow_worst 0.0
set open_worst 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    lassign [box_um $box] rx0 ry0 rx1 ry1
    set centres {}
    if {[dict exists $taps [$box yMin]]} {
        foreach centre [dict get $taps [$box yMin]] {
            if {$centre >= $rx0 && $centre <= $rx1} {
                lappend centres $centre
            }
        }
    }
    set centres [lsort -real $centres]
    set gap 0.0
    set ends 1e6
    if {[llength $centres] > 0} {
        set ends [expr {max([lindex $centres 0] - $rx0, $rx1 - [lindex $centres end])}]
    }
    foreach a [lrange $centres 0 end-1] b [lrange $centres 1 end] {
        set gap [expr {max($gap, $b - $a)}]
    }
    set reach [expr {max($gap / 2, $ends)}]
    set middle [expr {($rx0 + $rx1) / 2}]
    set narrow 0
    foreach area [concat $channel_boxes [list $strip_box]] {
        lassign $area ax0 ay0 ax1 ay1
        if {$middle >= $ax0 && $middle <= $ax1 && $ry0 >= $ay0 - 0.01 && $ry1 <= $ay1 + 0.01} {
            set narrow 1
        }
    }
    if {$narrow} {
        incr narrow_rows
        set narrow_worst [expr {max($narrow_worst, max($gap, 2 * $ends))}]
    } else {
        set open_worst [expr {max($open_worst, $reach)}]
    }
}
verdict "channel and strip taps" [expr {$narrow_rows > 0 && $narrow_worst <= $tap_pitch}] \
    [format "%d rows, widest spacing %.1f um, %.1f allowed" $narrow_rows $narrow_worst $tap_pitch]
verdict "row taps" [expr {$open_worst <= 30.0}] [format "farthest site %.1f um from a tap in its row" $open_worst]

# Pins: edge and layer by port name
proc port_edge {bterm die} {
    set edges {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box xMin] <= [$die xMin]} {
                lappend edges west $layer
            } elseif {[$box xMax] >= [$die xMax]} {
                lappend edges east $layer
            } elseif {[$box yMin] <= [$die yMin]} {
                lappend edges south $layer
            } elseif {[$box yMax] >= [$die yMax]} {
                lappend edges north $layer
            } else {
                lappend edges inside $layer
            }
        }
    }
    return $edges
}

set die [$block getDieArea]
set array_south [um [lindex $array_box 1]]
set array_west [um [lindex $array_box 0]]
set misplaced {}
set supply_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set edges [port_edge $bterm $die]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach {edge layer} $edges {
            if {$layer ne "M9"} {
                lappend misplaced "$name on $layer"
            }
        }
        incr supply_pins
        continue
    }
    switch -glob -- $name {
        dp_action_* {set side east}
        dp_* {set side east}
        mx_* {set side north}
        pd_* - ahb_* - fabric_clk {set side west}
        core_clk - core_rst_n - scan_* {set side south}
        default {set side unknown}
    }
    set layers [dict get {east {M4 M6} west {M4 M6} north {M5 M7} south {M5 M7} unknown {}} $side]
    if {[llength $edges] != 2 || [lindex $edges 0] ne $side || [lindex $edges 1] ni $layers} {
        lappend misplaced "$name on $edges, $side wanted"
        continue
    }
    set box [$bterm getBBox]
    if {[string match dp_action_* $name] && [$box yMin] < $array_south} {
        lappend misplaced "$name south of the array"
    } elseif {[string match dp_* $name] && ![string match dp_action_* $name] && [$box yMax] > $array_south} {
        lappend misplaced "$name beside the array"
    } elseif {[string match mx_* $name] && [$box xMax] > $array_west} {
        lappend misplaced "$name over the array"
    }
}
foreach item [lrange $misplaced 0 9] {
    puts "check_floorplan: misplaced pin $item"
}
verdict "pin sides and layers" [expr {[llength $misplaced] == 0}] "[llength $misplaced] misplaced"
verdict "supply pins" [expr {$supply_pins >= 2}] "$supply_pins on M9"

# Result queue between the north result pins and the action array
set array_x0 1e9
set array_y0 1e9
foreach inst $action_macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set array_x0 [expr {min($array_x0, $x0)}]
    set array_y0 [expr {min($array_y0, $y0)}]
}
set result_pins_x {}
foreach bterm [$block getBTerms] {
    if {[string match mx_result* [$bterm getName]]} {
        lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
        lappend result_pins_x $x0
    }
}
set queue_x 0.0
set queue_y 0.0
set queue_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^u_action_queue[./]storage_q} [$inst getName]]} {
        lassign [$inst getLocation] x y
        set queue_x [expr {$queue_x + [dbu $x]}]
        set queue_y [expr {$queue_y + [dbu $y]}]
        incr queue_flops
    }
}
if {$queue_flops > 0 && [llength $result_pins_x] > 0} {
    set queue_x [expr {$queue_x / $queue_flops}]
    set queue_y [expr {$queue_y / $queue_flops}]
    set pins_west [tcl::mathfunc::min {*}$result_pins_x]
    verdict "result queue placement" [expr {$queue_x >= $pins_west - 20.0 && $queue_x <= $array_x0 && $queue_y >= $array_y0}] \
        [format "%d queue flops centred at %.1f %.1f um, result pins from %.1f um, array west edge %.1f um, south edge %.1f um" \
            $queue_flops $queue_x $queue_y $pins_west $array_x0 $array_y0]
} else {
    verdict "result queue placement" 0 "$queue_flops queue flops, [llength $result_pins_x] result pins found"
}

# Scan chains
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set inst [$candidate getInst]
                set next [$inst findITerm CLK]
                if {$next eq "NULL"} {
                    set next [$inst findITerm A]
                }
            }
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set source [$iterm getInst]
            if {[$source findITerm QN] ne "NULL"} {
                return [expr {[clock_port [$source findITerm CLK]] ne [clock_port [$inst findITerm CLK]]}]
            }
        }
    }
    return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set visited [dict create]
set core_lengths {}
for {set chain 0} {$chain < $scan_core_chains + 1} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set wrong_clock 0
    set last NULL
    while {$net ne "NULL"} {
        set next NULL
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq "NULL" || [dict exists $visited $next]} {
            break
        }
        dict set visited $next $chain
        incr length
        set wanted [expr {$chain == $scan_fabric_chain ? "fabric_clk" : "core_clk"}]
        if {[clock_port [$next findITerm CLK]] ne $wanted} {
            incr wrong_clock
        }
        set last $next
        set net [[$next findITerm QN] getNet]
    }
    set reaches_port 0
    if {$last ne "NULL"} {
        set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set end_net [[$last findITerm QN] getNet]
        if {$end_net eq $out_net} {
            set reaches_port 1
        }
        foreach iterm [$end_net getITerms] {
            set inst [$iterm getInst]
            if {[$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] eq $out_net} {
                set reaches_port 1
            }
        }
    }
    set ends_on_first [expr {$last ne "NULL" && [first_stage $last]}]
    verdict "chain $chain" [expr {$length > 0 && $wrong_clock == 0 && $reaches_port && !$ends_on_first}] \
        "$length flops, $wrong_clock on the wrong clock, reaches scan_out $reaches_port, ends on a first stage $ends_on_first"
    if {$chain != $scan_fabric_chain} {
        lappend core_lengths $length
    }
}
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
verdict "core chains balanced" [expr {$longest - $shortest <= 1 + $longest / 100}] "$shortest to $longest flops"
verdict "every scan flop on a chain" [expr {[dict size $visited] == $scan_flops}] "[dict size $visited] of $scan_flops"

# Result
if {$failures > 0} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks pass"
