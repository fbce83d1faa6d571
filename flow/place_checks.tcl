# Placement checks

set failures {}

# Constraints that match nothing
if {$unmatched > 0} {
    lappend failures "$unmatched constraint queries match nothing"
}

# Endpoints that no constraint reaches, leaving out unloaded cell outputs
set unconstrained {}
foreach pin [sta::endpoints] {
    if {![$pin is_top_level_port] && [get_property $pin direction] ne "input"} {
        continue
    }
    if {[sta::endpoint_slack $pin "NULL" max] > 1e29} {
        lappend unconstrained [get_full_name $pin]
    }
}
foreach name [lrange $unconstrained 0 19] {
    puts "unconstrained endpoint: $name"
}
if {[llength $unconstrained] > 0} {
    lappend failures "[llength $unconstrained] unconstrained endpoints"
}

# Macros placed, fixed, inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid != 0 || [$box yMin] % $grid != 0)} {
        lappend failures "macro $name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# Every supply pin on its net, and each net's grid joined
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
            if {$loose <= 20} {
                puts "unconnected supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {$loose > 0} {
    lappend failures "$loose supply pins unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $layout_dir/grid_$net.rpt} message]} {
        lappend failures "grid of $net: $message"
    }
}

# Fail the stage on any of them
foreach failure $failures {
    puts "place_checks: FAIL $failure"
}
if {[llength $failures] > 0} {
    write_def $layout_dir/2_global_place.failed.def
    error "place_checks: [llength $failures] checks failed"
}
puts "place_checks: constraints, endpoints, macros and supplies pass"
