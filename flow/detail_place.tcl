# Detailed placement stage

source [file join [file dirname [info script]] lib.tcl]

load_stage 2_global_place

set block [ord::get_db_block]

# Put a buffer between each port and its logic where synthesis left none,
# beside the port, and keep it through the repairs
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

set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk fabric_clk}} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        set is_driver [$iterm isOutputSignal]
        set is_input_side [expr {[$bterm getIoType] eq "INPUT"}]
        if {$is_driver != $is_input_side && ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {$bare} {
        lappend port_buffers [new_port_buffer $block $bterm [llength $port_buffers]]
    }
}
global_connect
foreach buffer $port_buffers {
    set_dont_touch [$buffer getName]
}
puts "3_detail_place: [llength $port_buffers] port buffers added"

# Repair slew, capacitance and fanout. The case analysis on scan_en is lifted
# meanwhile, because repair passes over a constant net and the scan flops
# still need sharp edges on it in shift.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_R/H

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 3_detail_place
save_stage 3_detail_place
write_def $layout_dir/3_detail_place.def
