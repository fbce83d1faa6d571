# Pin placement

# Place every signal pin where release 1.2 has it
# The chip's 48 places meet the block at these pins, so a base-layer release
# takes each pin's layer and shape from the table, which holds release 1.2's
# (and so release 1.0's) pins. The region placement by neighbour that made
# them first is described in the specification's floorplan.
set pin_block [ord::get_db_block]
set pin_tech [[ord::get_db] getTech]
set placed 0
foreach line [split [string trim [read_file $pin_table_file]] "\n"] {
    if {[string index $line 0] eq "#"} {
        continue
    }
    lassign $line name layer_name x0 y0 x1 y1
    set bterm [$pin_block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pin_place: the table names $name, which the netlist lacks"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$pin_tech findLayer $layer_name] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus PLACED
    incr placed
}

# Fail on a signal port that the table leaves out
foreach bterm [$pin_block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        error "pin_place: [$bterm getName] is not in $pin_table_file"
    }
}
puts "pin_place: $placed pins from $pin_table_file"
