# Routed ECO stage

source [file join [file dirname [info script]] lib.tcl]

# Repair port hold to 6 ps more than elsewhere
# The block is timed again flat at the top, where its port paths can read up
# to 6 ps less hold than here. The constraints tighten only the ports' minimum
# delays, and only in this stage.
set ::port_hold_margin 6
load_stage 6_detail_route 1 0
set block [ord::get_db_block]

# Read parasitics
# Sign-off's own SPEF is read per corner where a sign-off run has left it,
# and the extraction of the routed DEF otherwise.
set spef_dir ""
if {[info exists ::env(ECO_SPEF_DIR)]} {
    set spef_dir $::env(ECO_SPEF_DIR)
}
if {$spef_dir ne "" && [file exists $spef_dir/SS.spef] && [file exists $spef_dir/FF.spef]} {
    read_spef -corner slow $spef_dir/SS.spef
    read_spef -corner fast $spef_dir/FF.spef
    puts "6_eco: parasitics from $spef_dir"
} else {
    read_parasitics $layout_dir/6_detail_route.spef
}
read_stage_constraints
report_stage 6_eco_before

# Record cells and pins before the edits
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    dict set pins_before [$net getName] [net_pins $net]
}

# Move the clock gates of the east strip and the action gate to LVT
# Sign-off holds the registers on port paths within 55.6 ps of the mean
# clock arrival of all registers, and the output registers in the strip sit
# behind two RVT gates at the far end of the tree (64.6 ps after the mean
# at SS in layout H6). The LVT cells have the same footprint and pins, so
# placement and routing are unchanged. The spare clock gates in the strip stay
# RVT, as the spare cell plan has them, and are dont-touch in any case.
set swapped 0
foreach inst [$block getInsts] {
    set group [$inst getGroup]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^ICGx[0-9]+_ASAP7_75t_R$} $master_name] || [string match spare_* [$inst getName]]} {
        continue
    }
    if {($group ne "NULL" && [$group getName] eq "action_strip") || [$inst getName] eq "u_action_store.u_action_gate.u_icg"} {
        $inst swapMaster [[ord::get_db] findMaster [string map {_R _L} $master_name]]
        incr swapped
    }
}
puts "6_eco: $swapped clock gates of the east strip moved to LVT"

# Move the clock gates ahead of any other late port register to LVT
# A fine gate with a tree of its own below it can still clock a port
# register more than 40 ps after the mean, in any unit. Each RVT gate on
# such a register's clock path takes the LVT cell of the same footprint.
set ::clock_tree_built 1
set all {}
foreach pin [get_pins -hierarchical */CLK] {
    set name [get_full_name $pin]
    if {![string match clockgate* $name] && ![string match *u_icg/* $name]
            && "core_clk" in [lmap found [get_property $pin clocks] {get_full_name $found}]} {
        lappend all [list $name [get_property $pin arrival_max_rise]]
    }
}
set mean [mean_of $all]
set late_swapped 0
foreach arrival [port_register_arrivals core_clk] {
    lassign $arrival name value
    if {$value - $mean <= $port_gate_limit} {
        continue
    }
    set net [[[$block findInst $name] findITerm CLK] getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver [[net_driver $net] getInst]
        set master_name [[$driver getMaster] getName]
        if {[regexp {^ICGx[0-9]+_ASAP7_75t_R$} $master_name] && ![string match spare_* [$driver getName]]} {
            $driver swapMaster [[ord::get_db] findMaster [string map {_R _L} $master_name]]
            incr late_swapped
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        set net [$input getNet]
    }
}
puts "6_eco: $late_swapped clock gates ahead of late port registers moved to LVT"

# Move a port register that is still late to the input of its leaf buffer
# It stays behind the same gates, one buffer earlier, and adds one pin to
# the net above.
set pulled 0
foreach arrival [port_register_arrivals core_clk] {
    lassign $arrival name value
    if {$value - $mean <= $port_gate_limit} {
        continue
    }
    set clock [[$block findInst $name] findITerm CLK]
    set driver [[net_driver [$clock getNet]] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
        continue
    }
    $clock disconnect
    $clock connect [[$driver findITerm A] getNet]
    incr pulled
}
puts "6_eco: $pulled late port registers moved one buffer up their branch"
report_port_skew 6_eco_swapped

# Give a clock gate whose registers see slow clock edges a stronger cell
# The specification aims at 45 ps of clock slew at the registers at TT.
# Layout M's worst, 53.4 ps, was behind clockgate$_565, an ICGx4 whose six
# registers span 52 um; as ICGx5 in LVT it read 43.9 ps at TT and 55.4 ps at
# SS on N6's wires. A gate whose registers' clock slew at SS exceeds
# clock_slew_aim_ss takes the first of these cells that brings it within.
proc worst_slew {pins} {
    return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max_rise}]]
}
set stronger 0
foreach cell [get_cells -hierarchical *] {
    set name [get_full_name $cell]
    set master_name [get_property $cell ref_name]
    if {![regexp {^ICGx[0-9]+_ASAP7_75t_[RL]$} $master_name] || [string match spare_* $name]} {
        continue
    }
    set pins {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $name/GCLK]]] {
        if {[get_property $pin direction] eq "input" && [string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend pins $pin
        }
    }
    if {[llength $pins] == 0 || [worst_slew $pins] <= $clock_slew_aim_ss} {
        continue
    }
    set inst [$block findInst $name]
    set slew_before [worst_slew $pins]
    foreach candidate {ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_R ICGx5_ASAP7_75t_L} {
        $inst swapMaster [[ord::get_db] findMaster $candidate]
        if {[worst_slew $pins] <= $clock_slew_aim_ss} {
            break
        }
    }
    puts [format "6_eco: %s from %s to %s, register clock slew at SS %.1f to %.1f ps" \
        $name $master_name $candidate $slew_before [worst_slew $pins]]
    incr stronger
}
puts "6_eco: $stronger clock gates given a stronger cell for clock slew"

remove_fillers
global_route -start_incremental

# Free the port buffers and the scan enable tree
# Both are kept under dont_touch by the earlier stages. They are freed here
# because most of the slew misses are on their outputs, and held again below.
set held {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && [regexp {^(port_buffer_|scan_enable_leaf_|scan_enable_branch_)} [$inst getName]]} {
        lappend held [$inst getName]
        unset_dont_touch [$inst getName]
    }
}
puts "6_eco: [llength $held] port and scan enable buffers freed"

# Drive the far loads of each scan flop from a buffer beside it
# The scan flops may not be resized, and repair left some of their outputs
# driving a load 100 um away over the routed wire, at 335 ps of slew at SS
# against the 320 ps limit.
set far_buffers 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x0 y0
    set far {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        if {![$iterm isOutputSignal] && abs($x - $x0) + abs($y - $y0) > [um $weak_driver_reach]} {
            lappend far $iterm
        }
    }
    if {[llength $far] == 0} {
        continue
    }
    set driven [odb::dbNet_create $block far_load_net_$far_buffers]
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $driven
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] far_load_buffer_$far_buffers]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $driven
    $buffer setLocation $x0 $y0
    $buffer setPlacementStatus PLACED
    incr far_buffers
}
puts "6_eco: $far_buffers scan flop outputs with loads beyond $weak_driver_reach um given a buffer"

# Repair slew
# The case analysis on scan_en is lifted so that repair sees its pins, and
# 20% of the 320 ps limit is kept in hand for the wires of new buffers and
# of the nets routed again,
# which are estimated until they are extracted at the final stage.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# Hold the freed buffers again, before timing repair can take one out
foreach name $held {
    if {[$block findInst $name] ne "NULL"} {
        set_dont_touch $name
    }
}

# Repair setup and functional hold
# Hold takes a margin of 8 ps, 5 ps for sign-off's aim and 3 ps for the
# wires of the new buffers, which the extraction read here does not hold.
# With 6 ps a trial layout read 4.1 ps at FF in sign-off. Each hold pass
# repairs only the ends that miss that margin (hold_repair_flags, from
# HOLD_REPAIR_FLAGS): otherwise the router's repair also pads ends that meet
# it narrowly, and in layout N5 the shift pass put 1,018 buffers in for 3
# missing ends, some on the shared input segment of a crossbar port whose
# functional setup it does not see.
repair_timing -setup -setup_margin 5
# Keep 30 ps of setup through the hold repair, because the crossbar inputs
# have the least room and buffers on their port paths cost it.
# Keep hold cells off the pick: the nets into the issued registers, which
# the pick's latest paths end on, are held, so that a short path into one
# of them gets its delay on its own input
set pick_nets {}
foreach pin [get_pins {u_scoreboard.g_ctx*issued_q*/D}] {
    lappend pick_nets [get_full_name [get_nets -of_objects $pin]]
}
set_dont_touch [get_nets $pick_nets]
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin 8 -setup_margin 30 {*}$hold_repair_flags
trim_hold_buffers $hold_trim_floor
report_worst_slack -min -digits 1

# Repair shift hold
# The functional constraints cut hold from scan_in and to scan_out. Those
# cuts are taken back and the shift constraints read on top, so that the
# path from scan_in to each chain head gets its hold buffers.
report_stage 6_eco_func
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
unset_path_exceptions -hold -to [get_ports {scan_out[*]}]
# Take back the functional bounds on the scan ports too, because against the
# shift budgets they leave false setup misses that stop the hold repair short.
unset_path_exceptions -setup -from [get_ports {scan_in[*]}]
unset_path_exceptions -setup -to [get_ports {scan_out[*]}]
unset_case_analysis [get_ports scan_en]
read_sdc [file join [file dirname $::env(SDC_FILE)] shift.sdc]
repair_timing -hold -hold_margin 8 {*}$hold_repair_flags

# Repair the slew of the new hold cells, then their hold once more
# A delay cell at the end of a long wire left 455 ps of slew at SS, over the
# 320 ps limit, in a trial layout. The wires of the nets that hold repair
# changed are estimated here and read up to a quarter more once routed, so
# this pass keeps 30% of the limit in hand.
unset_dont_touch [get_nets $pick_nets]
repair_design -slew_margin 30 -cap_margin 10
set_dont_touch [get_nets $pick_nets]
repair_timing -hold -hold_margin 8 {*}$hold_repair_flags
unset_dont_touch [get_nets $pick_nets]
set_dont_use $hold_delay_cells
report_stage 6_eco_shift


# Legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        continue
    }
    lassign [dict get $before $name] master location status
    if {[[$inst getMaster] getName] eq $master && $status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
adopt_into_fences
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the nets whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set changed 1
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location status
        set changed [expr {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location}]
    }
    if {!$changed} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}

# Take up the wires of those nets
set destroyed 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "6_eco: [dict size $touched] nets touched, $destroyed wires taken up"
global_connect

# Route the touched nets
global_route -end_incremental
detailed_route -output_drc $layout_dir/6_eco_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer $top_signal_layer -verbose 1

# Count what the router left
set markers 0
set report [open $layout_dir/6_eco_drc.rpt]
foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
}
close $report
puts "6_eco: $markers router violations"

save_stage 6_eco
