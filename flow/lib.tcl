# Layout flow library

source [file join [file dirname [info script]] settings.tcl]

set layout_dir $::env(LAYOUT_DIR)
# Options of the hold repair that the router's own command takes (tools/tools.mk)
set hold_repair_flags [expr {[info exists ::env(HOLD_REPAIR_FLAGS)] ? $::env(HOLD_REPAIR_FLAGS) : ""}]
set_thread_count $thread_count

# Read technology, cells and macros
proc read_libraries {{corners {slow fast}}} {
    global platform_dir
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    set macro_lefs [split [string trim [read_file $::env(MACRO_LEF_LIST)]] "\n"]
    foreach lef $macro_lefs {
        read_lef $lef
    }

    # Slow corner for setup, fast corner for hold
    define_corners {*}$corners
    set macro_libs [split [string trim [read_file $::env(MACRO_LIB_LIST)]] "\n"]
    foreach {corner tag} {slow SS fast FF} {
        if {$corner ni $corners} {
            continue
        }
        foreach vt {RVT LVT SLVT} {
            foreach group {AO OA SIMPLE} {
                read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
            }
            read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
            read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        }
        foreach lib $macro_libs {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Set wire parasitics
proc set_parasitics {} {
    global platform_dir
    source $platform_dir/setRC.tcl

    # The platform gives the supply-only layers no resistance, which stops the
    # grid analysis. These values follow the kit's extraction rules.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

    # Estimate clock nets on M5, where the tree is routed, rather than on the
    # platform's average of all layers
    set_wire_rc -clock -layer M5
}

# Time on extracted parasitics, the same file for both corners
# The kit has one set of extraction rules.
proc read_parasitics {spef} {
    if {![file exists $spef]} {
        error "no parasitics in $spef"
    }
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    puts "parasitics from $spef"
}

# Read the constraints and count the object queries that match nothing
proc read_constraints {path} {
    set ::unmatched_queries {}
    foreach query {get_ports get_pins get_cells get_nets get_clocks} {
        rename $query strict_$query
        proc $query {args} [string map [list QUERY $query] {
            set found [strict_QUERY {*}$args]
            if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
                lappend ::unmatched_queries "QUERY $args"
            }
            return $found
        }]
    }
    read_sdc $path
    foreach query {get_ports get_pins get_cells get_nets get_clocks} {
        rename $query {}
        rename strict_$query $query
    }
    foreach miss $::unmatched_queries {
        puts "constraint matches nothing: $miss"
    }
    return [llength $::unmatched_queries]
}

# Open a saved stage, timed against the built tree from the clock tree on
# With constraints 0 the caller reads them with read_stage_constraints once
# the wire parasitics are in: the port budgets take as reference the register
# nearest the mean clock arrival when they are read, and without wires that
# register was 22 ps early at FF against the routed mean (layout M's ECO),
# which asked hold delay of every input path and hid setup on it.
proc load_stage {name {tree_built 0} {constraints 1}} {
    global layout_dir signal_layers clock_layers repair_dont_use
    read_libraries
    read_db $layout_dir/$name.odb
    set ::clock_tree_built $tree_built
    set_parasitics
    if {$constraints} {
        read_stage_constraints
    }
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_dont_use $repair_dont_use
}

# Read the stage's constraints and say which register the port budgets take
proc read_stage_constraints {} {
    read_constraints $::env(SDC_FILE)
    report_port_reference
}

# Save a stage
proc save_stage {name} {
    global layout_dir
    write_db $layout_dir/$name.odb
    puts "saved $layout_dir/$name.odb"
}

# Report timing and area
proc report_stage {name} {
    global layout_dir
    set report $layout_dir/$name.rpt
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
    report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
    report_tns -digits 1 >> $report
    report_wns -digits 1 >> $report
    report_worst_slack -max -digits 1 >> $report
    report_worst_slack -min -digits 1 >> $report
    report_design_area >> $report
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "%s: worst setup slack %.1f ps, worst hold slack %.1f ps" $name $setup $hold]
    report_design_area
}

# The pin that drives a net, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Find the macros of one master
proc find_macros {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

proc compare_names {a b} {
    return [string compare [$a getName] [$b getName]]
}

# Read the integers in an instance name, in order
proc name_indices {inst} {
    return [regexp -all -inline {[0-9]+} [$inst getName]]
}

proc um {value} {
    return [ord::microns_to_dbu $value]
}

proc dbu {value} {
    return [ord::dbu_to_microns $value]
}

# Adopt cells into the fence of their loads
# The placer keeps every cell that is not in a fence's group out of the
# fence. A buffer, gate, clock gate or tree leaf that serves only fenced
# cells would be pushed round the action array, far from its loads, so it
# joins their group before each legalization, moved to the centre of its
# loads. A cell that drives only ports joins the group of its own driver,
# half way between the two. The buffers that drive a scan flop's far loads
# or a long chain link stay beside their flop, which is what they are for.
proc adopt_into_fences {} {
    set block [ord::get_db_block]
    if {[llength [$block getGroups]] == 0} {
        return 0
    }
    set adopted 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$inst getGroup] ne "NULL" || [$master isBlock]
                || [regexp {^(TAP|FILL|DECAP|DFF|SDF|DHL|DLL)} [$master getName]]
                || [regexp {^(far_load|scan_link)_buffer_} [$inst getName]]} {
                continue
            }
            set group NULL
            set outputs 0
            set ok 1
            set points {}
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                incr outputs
                set net [$iterm getNet]
                set loads 0
                foreach load [$net getITerms] {
                    if {[$load isOutputSignal]} {
                        continue
                    }
                    incr loads
                    set load_group [[$load getInst] getGroup]
                    if {$load_group eq "NULL" || ($group ne "NULL" && $load_group ne $group)} {
                        set ok 0
                        break
                    }
                    set group $load_group
                    lappend points [[$load getInst] getLocation]
                }
                if {$ok && $loads == 0 && [llength [$net getBTerms]] > 0} {
                    foreach bterm [$net getBTerms] {
                        set box [$bterm getBBox]
                        lappend points [list [$box xMin] [$box yMin]]
                    }
                    foreach input [$inst getITerms] {
                        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
                            continue
                        }
                        foreach source [[$input getNet] getITerms] {
                            if {[$source isOutputSignal]} {
                                set group [[$source getInst] getGroup]
                                lappend points [[$source getInst] getLocation]
                            }
                        }
                    }
                }
                if {!$ok} {
                    break
                }
            }
            if {$ok && $outputs > 0 && $group ne "NULL" && [llength $points] > 0} {
                set sum_x 0
                set sum_y 0
                foreach point $points {
                    incr sum_x [lindex $point 0]
                    incr sum_y [lindex $point 1]
                }
                $inst setLocation [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
                $group addInst $inst
                incr adopted
                set changed 1
            }
        }
    }
    puts "fences: $adopted cells adopted"
    return $adopted
}

# Find the registers on port paths of one clock, with their clock arrival
# The registers are the first and last ones behind each data port, scan and
# clock ports aside, and clock gates aside.
proc port_register_arrivals {clock} {
    set inputs {}
    set outputs {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in {core_clk fabric_clk} || [string match scan_* $name]} {
            continue
        }
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    set cells [concat [get_fanin -to $outputs -startpoints_only -only_cells] \
        [get_fanout -from $inputs -endpoints_only -only_cells]]
    set arrivals {}
    foreach name [lsort -unique [lmap cell $cells {get_full_name $cell}]] {
        set pin [get_pins -quiet "$name/CLK"]
        if {$pin eq "" || [string match clockgate* $name] || [string match *u_icg $name]} {
            continue
        }
        if {$clock ni [lmap found [get_property $pin clocks] {get_full_name $found}]} {
            continue
        }
        lappend arrivals [list $name [get_property $pin arrival_max_rise]]
    }
    return $arrivals
}

proc mean_of {arrivals} {
    set sum 0.0
    foreach arrival $arrivals {
        set sum [expr {$sum + [lindex $arrival 1]}]
    }
    return [expr {$sum / max(1, [llength $arrivals])}]
}

# Take out hold buffers that the repair left in excess
# The repair reaches its margin with the kit's delay cells in steps of 13 to
# 57 ps at FF, and adds buffers endpoint by endpoint, so that a path often
# ends far over its margin: the crossbar input mx_result0_action[1] took
# three cells for 101 ps at FF against a need of 52 ps, which cost 190 ps of
# setup at SS (layout N1). Each buffer that the hold repair inserted goes
# where the worst hold slack through its output, less its own delay at the
# fast corner, still leaves floor ps. Timing is updated after each removal.
proc trim_hold_buffers {floor} {
    set names [lmap inst [get_cells -quiet hold*] {get_full_name $inst}]
    set removed 0
    set kept 0
    foreach name $names {
        set output [get_pins -quiet $name/Y]
        set input [get_pins -quiet $name/A]
        if {$output eq "" || $input eq "" || [[ord::get_db_block] findInst $name] eq "NULL"} {
            continue
        }
        if {[[[ord::get_db_block] findInst $name] isDoNotTouch]} {
            incr kept
            continue
        }
        set slack [get_property $output slack_min]
        if {$slack < $floor} {
            incr kept
            continue
        }
        set delay [expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
            [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
        if {$slack - $delay < $floor} {
            incr kept
            continue
        }
        remove_buffers $name
        incr removed
    }
    puts [format "hold trim: %d of %d hold buffers taken out, %d kept, floor %.1f ps" $removed [llength $names] $kept $floor]
    return $removed
}

# Name the registers that the port budgets count from, with their clock
# arrival at the slow corner against the mean of all registers of the clock
proc report_port_reference {} {
    global layout_dir
    if {!$::clock_tree_built} {
        return
    }
    set written $layout_dir/port_reference.sdc
    write_sdc $written
    set channel [open $written]
    set text [read $channel]
    close $channel
    file delete $written
    set names {}
    foreach {match name} [regexp -all -inline {reference_pin \[get_pins (\{[^\}]+\}|[^ \]]+)\]} $text] {
        lappend names [lindex $name 0]
    }
    set names [lsort -unique $names]
    if {[llength $names] == 0} {
        error "no port budget has a reference register with the tree built"
    }
    foreach name $names {
        set pin [get_pins $name]
        set clock [get_full_name [lindex [get_property $pin clocks] 0]]
        set all {}
        foreach other [get_pins -hierarchical */CLK] {
            set other_name [get_full_name $other]
            if {[string match clockgate* $other_name] || [string match *u_icg/* $other_name]
                || $clock ni [lmap c [get_property $other clocks] {get_full_name $c}]} {
                continue
            }
            lappend all [list $other_name [get_property $other arrival_max_rise]]
        }
        puts [format "port budgets: %s counts from %s at %.1f ps, mean of %d registers %.1f ps" \
            $clock $name [get_property $pin arrival_max_rise] [llength $all] [mean_of $all]]
    }
}

# Report the spread of clock arrival at the registers on port paths, from
# the mean arrival at every register of the clock, which the port budgets
# count from
proc report_port_skew {stage} {
    foreach clock {core_clk fabric_clk} {
        set arrivals [port_register_arrivals $clock]
        if {[llength $arrivals] == 0} {
            continue
        }
        set all {}
        foreach pin [get_pins -hierarchical */CLK] {
            set name [get_full_name $pin]
            if {[string match clockgate* $name] || [string match *u_icg/* $name]
                || $clock ni [lmap found [get_property $pin clocks] {get_full_name $found}]} {
                continue
            }
            lappend all [list $name [get_property $pin arrival_max_rise]]
        }
        set mean [mean_of $all]
        set worst 0
        set worst_name ""
        set over 0
        foreach arrival $arrivals {
            set spread [expr {abs([lindex $arrival 1] - $mean)}]
            if {$spread > 55.55} {
                incr over
            }
            if {$spread > $worst} {
                set worst $spread
                set worst_name [lindex $arrival 0]
            }
        }
        puts [format "%s: %s port registers %d, mean arrival of %d registers %.1f ps, worst %.1f ps from it at %s, %d beyond 55.6 ps" \
            $stage $clock [llength $arrivals] [llength $all] $mean $worst $worst_name $over]
    }
}
