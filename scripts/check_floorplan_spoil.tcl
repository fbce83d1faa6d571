# Spoiled floorplan for the check's own test

source [file join [file dirname [info script]] .. flow lib.tcl]

read_libraries
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]

# Remove the taps from the channel west of slice 1 in bank 0
set macro [lindex [find_macros fakeram_256x128] 1]
set box [$macro getBBox]
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_master} {
        continue
    }
    set tap [$inst getBBox]
    if {[$tap xMax] <= [$box xMin] && [$tap xMin] >= [$box xMin] - [um $array_channel] && [$tap yMin] >= [$box yMin]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "check_floorplan_spoil: $removed channel taps removed"

# Turn that slice the wrong way
$macro setPlacementStatus PLACED
$macro setOrient MY
puts "check_floorplan_spoil: [$macro getName] turned to MY"

# Break scan chain 3 after its first flop
set first NULL
foreach iterm [[[$block findBTerm "scan_in\[3\]"] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        set first [$iterm getInst]
    }
}
foreach iterm [[[$first findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        $iterm disconnect
        puts "check_floorplan_spoil: chain 3 broken at [[$iterm getInst] getName]"
        break
    }
}

write_db $::env(SPOILED_ODB)
puts "check_floorplan_spoil: wrote $::env(SPOILED_ODB)"
