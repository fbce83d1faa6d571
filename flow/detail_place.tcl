# Detailed placement stage

source [file join [file dirname [info script]] lib.tcl]

load_stage 2_global_place

set block [ord::get_db_block]

# Put a buffer between each port and its logic, beside the port, and keep
# it through the repairs
proc new_port_buffer {block bterm index} {
    set name [$bterm getName]
    set net [$bterm getNet]
    set inner [odb::dbNet_create $block port_buffer_net_$index]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] port_buffer_$index]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        $bterm disconnect
        $bterm connect $inner
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
        $net rename ${name}_internal
        $inner rename $name
    }
    set core [$block getCoreArea]
    set box [$bterm getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [um 1])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [um 1])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# A buffer that placement's repair left on a port does not count, because
# a later repair may take it out, as one did on pd_admit_valid.
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk fabric_clk}} {
        continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
        set is_driver [$iterm isOutputSignal]
        set is_input_side [expr {[$bterm getIoType] eq "INPUT"}]
        if {$is_driver != $is_input_side} {
            set logic 1
        }
    }
    if {$logic} {
        lappend port_buffers [new_port_buffer $block $bterm [llength $port_buffers]]
    }
}
global_connect
foreach buffer $port_buffers {
    set_dont_touch [$buffer getName]
}
puts "3_detail_place: [llength $port_buffers] port buffers added"

# Split a net's loads into square tiles of the given size, and drive each
# tile's loads from a buffer at their centre
proc buffer_by_tile {block net master_name tile prefix} {
    set master [[ord::get_db] findMaster $master_name]
    set tiles [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        dict lappend tiles "[expr {$x / $tile}],[expr {$y / $tile}]" [list $iterm $x $y]
    }
    set buffers {}
    foreach key [lsort [dict keys $tiles]] {
        set loads [dict get $tiles $key]
        set sum_x 0
        set sum_y 0
        foreach load $loads {
            lassign $load iterm x y
            incr sum_x $x
            incr sum_y $y
        }
        set index [llength $buffers]
        set tile_net [odb::dbNet_create $block ${prefix}_net_$index]
        set buffer [odb::dbInst_create $block $master ${prefix}_$index]
        foreach load $loads {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $tile_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $tile_net
        $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
    }
    return $buffers
}

# Give scan_en a tree by location: a leaf buffer for every 8.64 um tile of
# scan enable pins, and a buffer for every 43.2 um tile of leaves. The
# buffers that placement put on the net are taken out first, and repair
# then buffers the wire from the port to the branches.
set scan_enable_net NULL
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    if {[string match port_buffer_* [[$iterm getInst] getName]]} {
        set scan_enable_net [[[$iterm getInst] findITerm Y] getNet]
    }
}
if {$scan_enable_net eq "NULL"} {
    error "3_detail_place: scan_en has no port buffer"
}
set pending {}
foreach iterm [$scan_enable_net getITerms] {
    if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend pending [$iterm getInst]
    }
}
set removed 0
while {[llength $pending] > 0} {
    set buffer [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend pending [$iterm getInst]
        } else {
            $iterm disconnect
            $iterm connect $scan_enable_net
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
}
set scan_leaves [buffer_by_tile $block $scan_enable_net BUFx4_ASAP7_75t_R [um 8.64] scan_enable_leaf]
set scan_branches [buffer_by_tile $block $scan_enable_net BUFx8_ASAP7_75t_R [um 43.2] scan_enable_branch]
global_connect
foreach buffer [concat $scan_leaves $scan_branches] {
    set_dont_touch [$buffer getName]
}
puts "3_detail_place: scan_en tree of [llength $scan_branches] branch and [llength $scan_leaves] leaf buffers, $removed placement buffers removed"

# Repair slew, capacitance and fanout. The case analysis on scan_en is lifted
# meanwhile, because repair passes over a constant net and the scan flops
# still need sharp edges on it in shift. The slew limit is tightened to
# 250 ps for the repair alone, to leave room for what extraction adds to
# these estimates on long nets.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
set_max_transition 250 [current_design]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_R/H

# Legalize
adopt_into_fences
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 3_detail_place
save_stage 3_detail_place
write_def $layout_dir/3_detail_place.def
