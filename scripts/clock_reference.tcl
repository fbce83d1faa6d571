# Clock insertion of the register that the port budgets count from
#
# One session for one corner, set up as the session that writes that corner's
# timing model (flow/handoff.tcl): the corner's cells and the macros alone,
# the routed layout, that corner's parasitics, and the constraints without
# input drivers. The port budgets take as reference the register nearest the
# mean clock arrival when the constraints are read. For each clock this
# reports that register's early and late clock arrival, and the earliest
# early and latest late arrival at any register clock pin, macros included,
# as timed with the constraints' derates. scripts/clock_reference.py takes
# the derates out, as the models' clock tree paths have them.

source [file join [file dirname [info script]] .. flow lib.tcl]

set corner $::env(CLOCK_REFERENCE_CORNER)
if {$corner ni {SS TT FF}} {
    error "clock_reference: unknown corner $corner"
}

# This corner's cells and the macros
foreach vt {RVT LVT SLVT} {
    foreach group {AO OA SIMPLE} {
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach lib [split [string trim [read_file $::env(MACRO_LIB_LIST)]] "\n"] {
    read_liberty $lib
}

# The routed layout, its parasitics and the functional constraints with the built tree
read_db $::env(CLOCK_REFERENCE_ODB)
read_spef $::env(CLOCK_REFERENCE_SPEF)
set sdc_mode func
set clock_tree_built 1
set unmatched [read_constraints $::env(CLOCK_REFERENCE_SDC)]
if {$unmatched > 0} {
    error "clock_reference: $unmatched constraint queries match nothing in $::env(CLOCK_REFERENCE_SDC)"
}
puts "clock_reference: corner $corner, parasitics $::env(CLOCK_REFERENCE_SPEF), constraints $::env(CLOCK_REFERENCE_SDC)"

# The reference registers, as the constraints were read
set written [file join [file dirname $::env(CLOCK_REFERENCE_OUT)] clock_reference_$corner.sdc]
write_sdc $written
set channel [open $written]
set text [read $channel]
close $channel
file delete $written
set references {}
foreach {match name} [regexp -all -inline {reference_pin \[get_pins (\{[^\}]+\}|[^ \]]+)\]} $text] {
    lappend references [lindex $name 0]
}
set references [lsort -unique $references]

set out [open $::env(CLOCK_REFERENCE_OUT) w]
set found {}
foreach name $references {
    set pin [get_pins $name]
    set clock [get_full_name [lindex [get_property $pin clocks] 0]]
    if {$clock in $found} {
        error "clock_reference: $clock has more than one reference register: $references"
    }
    lappend found $clock
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]

    # The earliest and latest arrival at any register clock pin of the clock
    set earliest {}
    set latest {}
    set count 0
    foreach other [all_registers -clock_pins] {
        if {$clock ni [lmap c [get_property $other clocks] {get_full_name $c}]} {
            continue
        }
        set other_early [get_property $other arrival_min_rise]
        set other_late [get_property $other arrival_max_rise]
        if {$earliest eq "" || $other_early < $earliest} {
            set earliest $other_early
        }
        if {$latest eq "" || $other_late > $latest} {
            set latest $other_late
        }
        incr count
    }
    set line [format "clock_reference: corner %s clock %s register %s early_ps %.4f late_ps %.4f registers %d earliest_ps %.4f latest_ps %.4f" \
        $corner $clock $name $early $late $count $earliest $latest]
    puts $line
    puts $out $line
}
close $out
foreach clock {core_clk fabric_clk} {
    if {$clock ni $found} {
        error "clock_reference: no port budget of $clock has a reference register"
    }
}
