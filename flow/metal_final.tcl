# Metal-only ECO: final layout

source [file join [file dirname [info script]] lib.tcl]

read_libraries
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

# Check the layout against its start
# The ECO adds, moves and resizes no cell, and leaves no input floating.
set start_cells [dict create]
set channel [open $::env(ECO_START_DEF)]
set in_components 0
while {[gets $channel line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set in_components 1
        continue
    }
    if {[string match "END COMPONENTS*" $line]} {
        break
    }
    if {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> name master x y orient]} {
        set orient [dict get {N R0 S R180 FN MY FS MX W R90 E R270 FW MX90 FE MY90} $orient]
        dict set start_cells [string map {\\ {}} $name] [list $master $x $y $orient]
    }
}
close $channel

set differ 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    lassign [$inst getLocation] x y
    set now [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne $now} {
        incr differ
        if {$differ <= 5} {
            puts "metal_final: $name differs from the start: $now"
        }
    }
}
if {$differ > 0 || [dict size $start_cells] != [llength [$block getInsts]]} {
    puts "metal_final: FAIL $differ cells differ, [dict size $start_cells] at the start, [llength [$block getInsts]] now"
    exit 1
}

set floating 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            incr floating
            puts "metal_final: [$inst getName]/[[$iterm getMTerm] getName] floats"
        }
    }
}
if {$floating > 0} {
    puts "metal_final: FAIL $floating inputs float"
    exit 1
}
puts "metal_final: [llength [$block getInsts]] cells as at the start, no input floats"

# Write the final views
write_def $layout_dir/final.def
write_verilog $layout_dir/final.v
write_verilog -include_pwr_gnd $layout_dir/final_pg.v
save_stage 8_final
