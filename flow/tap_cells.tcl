# Tap cells

tapcell -distance $tap_pitch -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Collect the tap centres of each row
proc row_taps {block tap_master} {
    set taps [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $tap_master} {
            set box [$inst getBBox]
            dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    return $taps
}

proc inside_box {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= [um $x0] && $x <= [um $x1] && $y >= [um $y0] && $y <= [um $y1]}]
}

# Fill every channel and strip row so that no two taps stand more than one
# tap pitch apart and no row end is more than half a pitch from a tap. The
# stock step spaces taps for open rows and leaves these short rows to their
# end caps alone.
set tap_cell [[ord::get_db] findMaster $tap_master]
set tap_width [$tap_cell getWidth]
set site_width [um 0.054]
set pitch [um $tap_pitch]
set taps [row_taps $block $tap_master]
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    set row_bottom [$box yMin]
    set narrow_row 0
    foreach area [concat $channel_boxes [list $strip_box]] {
        if {[inside_box [expr {($row_x0 + $row_x1) / 2}] $row_bottom $area]} {
            set narrow_row 1
        }
    }
    if {!$narrow_row} {
        continue
    }
    set centres {}
    if {[dict exists $taps $row_bottom]} {
        foreach centre [dict get $taps $row_bottom] {
            if {$centre >= $row_x0 && $centre <= $row_x1} {
                lappend centres $centre
            }
        }
    }
    set covered [expr {$row_x0 - $pitch / 2}]
    foreach centre [concat [lsort -integer $centres] [expr {$row_x1 + $pitch / 2}]] {
        while {$centre - $covered > $pitch} {
            set x [expr {min($covered + $pitch, $row_x1 - $tap_width)}]
            set x [expr {$row_x0 + (($x - $row_x0) / $site_width) * $site_width}]
            set inst [odb::dbInst_create $block $tap_cell "TAP_CHANNEL_$added"]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $row_bottom
            $inst setPlacementStatus LOCKED
            incr added
            set covered [expr {$x + $tap_width / 2}]
        }
        set covered $centre
    }
}
puts "tap_cells: $added taps added in channel and strip rows"
