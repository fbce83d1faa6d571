# Load and slack of the nets that a metal-only ECO taps

source [file join [file dirname [info script]] .. flow lib.tcl]

read_libraries
read_def $::env(ECO_NETS_DEF)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
read_parasitics $::env(ECO_NETS_SPEF)

# Worst slack of the paths through a pin
proc pin_slack {pin min_max} {
    set slack [get_property $pin slack_$min_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        return "none"
    }
    return [format %.1f $slack]
}

set channel [open $::env(ECO_NETS_LIST)]
set names [split [string trim [read $channel]] "\n"]
close $channel

puts [format "eco_nets: %-40s %5s %8s %8s %9s %9s" net loads cap_ff wire_ff setup_ps hold_ps]
foreach name $names {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        puts "eco_nets: FAIL no net $name"
        exit 1
    }
    set driver ""
    set loads 0
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            set driver $pin
        } else {
            incr loads
        }
    }
    if {$driver eq ""} {
        puts "eco_nets: FAIL net $name has no driving cell"
        exit 1
    }
    sta::redirect_string_begin
    report_net -digits 3 $name
    set text [sta::redirect_string_end]
    if {![regexp {Wire capacitance: ([0-9.]+)} $text -> wire_cap]
        || ![regexp {Total capacitance: (?:[0-9.]+-)?([0-9.]+)} $text -> total_cap]} {
        puts "eco_nets: FAIL cannot read the capacitance of $name"
        exit 1
    }
    puts [format "eco_nets: %-40s %5d %8.2f %8.2f %9s %9s" $name $loads $total_cap $wire_cap \
        [pin_slack $driver max] [pin_slack $driver min]]
}
