# Leakage of the spare cells and of the whole block at the slow corner
#
# Run by the timing shell with SPARE_LIBS (the slow corner's cell and macro
# Liberty files) and SPARE_NETLIST (the final netlist) in the environment.
# Leakage does not depend on activity, so no workload is read; the cells'
# state-dependent leakage is taken at the default input probabilities.
# Prints FIGURE lines, and fails when the netlist holds no spare cell or a
# report cannot be read.

foreach lib $::env(SPARE_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SPARE_NETLIST)
link_design issue_engine

set spares [get_cells spare_*]
if {[llength $spares] == 0} {
    puts "spare_leakage: FAIL, no cell matches spare_*"
    exit 1
}

# The leakage column of report_power, in watts: the spares one by one, and the design's total
sta::redirect_string_begin
report_power -instances $spares -digits 9
set by_instance [sta::redirect_string_end]
set spare_leakage 0.0
set counted 0
foreach line [split $by_instance "\n"] {
    if {[regexp {^\s*([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+(spare_\S+)} $line -> internal switching leakage total name]} {
        set spare_leakage [expr {$spare_leakage + $leakage}]
        incr counted
    }
}
if {$counted != [llength $spares]} {
    puts "spare_leakage: FAIL, read $counted of [llength $spares] spare rows from report_power"
    puts $by_instance
    exit 1
}
sta::redirect_string_begin
report_power -digits 9
set design [sta::redirect_string_end]
set total_leakage ""
foreach line [split $design "\n"] {
    if {[regexp {^Total\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)} $line -> internal switching leakage]} {
        set total_leakage $leakage
    }
}
if {$total_leakage eq ""} {
    puts "spare_leakage: FAIL, no Total row in report_power"
    puts $design
    exit 1
}
puts [format "spare_leakage: %d spare cells leak %.3f uW of the block's %.3f uW at the slow corner (%.2f%%)" \
    $counted [expr {$spare_leakage * 1e6}] [expr {$total_leakage * 1e6}] [expr {100.0 * $spare_leakage / $total_leakage}]]
puts [format "FIGURE spare_leakage_uw %.3f" [expr {$spare_leakage * 1e6}]]
puts [format "FIGURE leakage_uw %.3f" [expr {$total_leakage * 1e6}]]
