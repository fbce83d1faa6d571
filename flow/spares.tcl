# Spare cell stage
#
# Places groups of spare cells for metal-only fixes, as the specification's
# spare cell plan sets out: so many groups in each unit and in each fence,
# set where that unit's or fence's registers cluster, and more groups
# wherever a register is still farther than the reach from every group.
# Every spare input is tied to the group's own tie-low cell, every spare
# output is left open, and every spare is fixed in place once legalized, so
# that the tree, the repairs, the scan stitching and the router leave it
# where a fix will find it. Every cell of a group, its ties too, is named
# spare_<unit>_<group>_<kind>, so that the one query spare_* finds them all.

source [file join [file dirname [info script]] lib.tcl]

source [file join [file dirname [info script]] spare_plan.tcl]
load_stage 3_detail_place
set block [ord::get_db_block]
set db [ord::get_db]

# One group: each kind with its master and count, in placement order
set spare_kinds {
    sdfh   SDFHx1_ASAP7_75t_R  2
    icg    ICGx1_ASAP7_75t_R   1
    nand2  NAND2x1_ASAP7_75t_R 2
    nor2   NOR2x1_ASAP7_75t_R  2
    aoi22  AOI22x1_ASAP7_75t_R 1
    oai22  OAI22x1_ASAP7_75t_R 1
    xor2   XOR2x2_ASAP7_75t_R  1
    inv1   INVx1_ASAP7_75t_R   2
    inv4   INVx4_ASAP7_75t_R   1
    buf2   BUFx2_ASAP7_75t_R   1
    buf4   BUFx4_ASAP7_75t_R   1
    tiehi  TIEHIx1_ASAP7_75t_R 1
}
set tie_master TIELOx1_ASAP7_75t_R

# A register's unit is its name up to the first dot
proc register_unit {inst} {
    set name [$inst getName]
    set dot [string first . $name]
    if {$dot < 0} {
        return ""
    }
    return [string range $name 0 [expr {$dot - 1}]]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc median {values} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Centres of k clusters of points by k-medians under the Manhattan distance,
# started from the point nearest the median and then the farthest points, and
# each centre moved at the end onto its cluster's point nearest to it, so that
# a group never lands on a macro or outside the rows.
proc cluster_centres {points k} {
    set mx [median [lmap p $points {lindex $p 0}]]
    set my [median [lmap p $points {lindex $p 1}]]
    set first [lindex $points 0]
    foreach p $points {
        if {[manhattan $p [list $mx $my]] < [manhattan $first [list $mx $my]]} {
            set first $p
        }
    }
    set centres [list $first]
    while {[llength $centres] < $k} {
        set far [lindex $points 0]
        set far_distance -1
        foreach p $points {
            set nearest 1e18
            foreach c $centres {
                set nearest [expr {min($nearest, [manhattan $p $c])}]
            }
            if {$nearest > $far_distance} {
                set far $p
                set far_distance $nearest
            }
        }
        lappend centres $far
    }
    for {set round 0} {$round < 20} {incr round} {
        set members [dict create]
        foreach p $points {
            set best 0
            set best_distance 1e18
            for {set i 0} {$i < [llength $centres]} {incr i} {
                set distance [manhattan $p [lindex $centres $i]]
                if {$distance < $best_distance} {
                    set best $i
                    set best_distance $distance
                }
            }
            dict lappend members $best $p
        }
        set moved {}
        for {set i 0} {$i < [llength $centres]} {incr i} {
            if {[dict exists $members $i]} {
                set cluster [dict get $members $i]
                lappend moved [list [median [lmap p $cluster {lindex $p 0}]] [median [lmap p $cluster {lindex $p 1}]]]
            } else {
                lappend moved [lindex $centres $i]
            }
        }
        if {$moved eq $centres} {
            break
        }
        set centres $moved
    }
    set snapped {}
    foreach c $centres {
        set best [lindex $points 0]
        foreach p $points {
            if {[manhattan $p $c] < [manhattan $best $c]} {
                set best $p
            }
        }
        lappend snapped $best
    }
    return $snapped
}

# Registers by unit and by fence
set fences [dict create]
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
        continue
    }
    foreach box [$region getBoundaries] {
        dict set fences [$group getName] [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc fence_of {fences point} {
    dict for {name entry} $fences {
        lassign $entry group x0 y0 x1 y1
        lassign $point x y
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return $name
        }
    }
    return ""
}

set unit_points [dict create]
set fence_points [dict create]
set registers {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set unit [register_unit $inst]
    set point [inst_centre $inst]
    lappend registers [list $unit $point]
    set fence [fence_of $fences $point]
    if {$fence ne ""} {
        dict lappend fence_points $fence $point
    } elseif {$unit ne ""} {
        dict lappend unit_points $unit $point
    }
}

# The plan: groups for each unit outside the fences, and for each fence
set groups {}
foreach {unit count} $spare_unit_groups {
    if {![dict exists $unit_points $unit]} {
        error "spares: the plan names $unit, which has no register outside the fences"
    }
    foreach centre [cluster_centres [dict get $unit_points $unit] $count] {
        lappend groups [list $unit "" $centre plan]
    }
}
dict for {unit points} $unit_points {
    if {[lsearch -exact $spare_unit_groups $unit] < 0 && [llength $points] > $spare_small_unit} {
        error "spares: the plan gives $unit ([llength $points] registers) no group"
    }
}
foreach {fence count} $spare_fence_groups {
    if {![dict exists $fence_points $fence]} {
        error "spares: the plan names fence $fence, which holds no register"
    }
    foreach centre [cluster_centres [dict get $fence_points $fence] $count] {
        lappend groups [list $spare_fence_unit $fence $centre plan]
    }
}
dict for {fence points} $fence_points {
    if {[lsearch -exact $spare_fence_groups $fence] < 0} {
        error "spares: the plan gives fence $fence no group"
    }
}
set planned [llength $groups]

# Reach: add a group at the register farthest from every group until none is
# farther than the reach and the count is the plan's least, in that
# register's fence or for its unit
set reach [um $spare_reach]
while {1} {
    set far ""
    set far_distance -1
    foreach register $registers {
        lassign $register unit point
        set nearest 1e18
        foreach group $groups {
            set nearest [expr {min($nearest, [manhattan $point [lindex $group 2]])}]
        }
        if {$nearest > $far_distance} {
            set far $register
            set far_distance $nearest
        }
    }
    if {$far_distance <= $reach && [llength $groups] >= $spare_min_groups} {
        break
    }
    lassign $far unit point
    set fence [fence_of $fences $point]
    if {$fence ne ""} {
        set unit $spare_fence_unit
    } elseif {$unit eq ""} {
        error "spares: a register at $point has no unit"
    }
    lappend groups [list $unit $fence $point reach]
}
puts "spares: $planned groups by the plan and [expr {[llength $groups] - $planned}] more for the reach of $spare_reach um"

# Build each group at its place: the tie-low cell first, then each kind, in
# rows of at most the given width from the group's corner
set tie [$db findMaster $tie_master]
set row_height [[$db findMaster NAND2x1_ASAP7_75t_R] getHeight]
set row_width [um $spare_row_width]
set numbers [dict create]
set spare_insts {}
set spare_flops {}
set spare_nets {}
set fenced 0
foreach group $groups {
    lassign $group unit fence centre origin
    set short [string map {u_ ""} $unit]
    dict incr numbers $short
    set prefix [format "spare_%s_%02d" $short [dict get $numbers $short]]
    set net [odb::dbNet_create $block ${prefix}_tie_lo]
    lappend spare_nets ${prefix}_tie_lo
    set cells [list [list tielo $tie]]
    foreach {kind master_name count} $spare_kinds {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        for {set i 0} {$i < $count} {incr i} {
            lappend cells [list ${kind}_$i $master]
        }
    }
    lassign $centre cx cy
    if {$fence ne ""} {
        lassign [dict get $fences $fence] fence_group x0 y0 x1 y1
        set row_width [expr {min([um $spare_row_width], $x1 - $x0 - [um 0.5])}]
    } else {
        set row_width [um $spare_row_width]
    }
    set x [expr {$cx - $row_width / 2}]
    set y $cy
    set used 0
    foreach cell $cells {
        lassign $cell kind master
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        set width [$master getWidth]
        if {$used > 0 && $used + $width > $row_width} {
            set used 0
            set y [expr {$y + $row_height}]
        }
        $inst setLocation [expr {$x + $used}] $y
        $inst setPlacementStatus PLACED
        incr used $width
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || ([[$iterm getMTerm] getSigType] eq "CLOCK" && ![$iterm isOutputSignal])} {
                $iterm connect $net
            }
        }
        if {$kind eq "tielo"} {
            [$inst findITerm L] connect $net
        }
        if {$fence ne ""} {
            $fence_group addInst $inst
        }
        lappend spare_insts $inst
        if {[string match sdfh* $kind]} {
            lappend spare_flops $inst
        }
    }
    if {$fence ne ""} {
        incr fenced
    }
    puts [format "spares: %s %s at (%.2f, %.2f) um%s, %d cells" $prefix $origin \
        [expr {double($cx) / [$block getDbUnitsPerMicron]}] [expr {double($cy) / [$block getDbUnitsPerMicron]}] \
        [expr {$fence eq "" ? "" : " in $fence"}] [llength $cells]]
}
global_connect

# Hold the spares through repair: every cell but the flops, which the tree
# builder must be free to look at, and every tie net
foreach inst $spare_insts {
    if {[lsearch -exact $spare_flops $inst] < 0} {
        set_dont_touch [$inst getName]
    }
}
foreach name $spare_nets {
    set_dont_touch [get_nets $name]
}

# Legalize, then fix the spares where they are
set before [dict create]
foreach inst $spare_insts {
    dict set before [$inst getName] [$inst getLocation]
}
detailed_placement
optimize_mirroring
check_placement -verbose
set worst 0
foreach inst $spare_insts {
    lassign [dict get $before [$inst getName]] x0 y0
    lassign [$inst getLocation] x1 y1
    set worst [expr {max($worst, abs($x1 - $x0) + abs($y1 - $y0))}]
    $inst setPlacementStatus FIRM
}
global_connect

set area 0
foreach inst $spare_insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
puts [format "spares: %d groups (%d in fences), %d cells, %.2f um2, moved up to %.2f um in legalization" \
    [llength $groups] $fenced [llength $spare_insts] [expr {$area / $dbu / $dbu}] [expr {double($worst) / $dbu}]]

estimate_parasitics -placement
report_stage 3_spares
save_stage 3_spares
write_def $layout_dir/3_spares.def
