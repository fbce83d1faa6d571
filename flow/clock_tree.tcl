# Clock tree stage

source [file join [file dirname [info script]] lib.tcl]

load_stage 3_detail_place
set block [ord::get_db_block]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc new_buffer {block master_name name input output x y} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Take the macros' clock pins off the tree before it is built. The tree
# builder would otherwise balance them on a tree of their own, well ahead of
# the registers that they talk to.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend macro_clocks $inst [$pin getNet]
        $pin disconnect
    }
}

# Build the trees, balanced through the clock gates
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -balance_levels
set_propagated_clock [all_clocks]

# Collect the leaf nets below a clock net, through buffers only
proc leaf_nets {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set drives_registers 0
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $master_name]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                set drives_registers 1
            }
        }
        if {$drives_registers} {
            lappend leaves $current
        }
    }
    return $leaves
}

# Hang each macro on the register tree: a buffer beside its clock pin takes
# the same input as the nearest leaf buffer, so the macro is clocked at the
# level of the registers around it.
set index 0
foreach {inst net} $macro_clocks {
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    set best NULL
    set best_distance 1e18
    foreach leaf [leaf_nets $net] {
        set driver [net_driver $leaf]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "clock_tree: no register tree leaf for [$inst getName]"
    }
    set parent [[[$best getInst] findITerm A] getNet]
    set macro_net [odb::dbNet_create $block clock_macro_$index]
    [$inst findITerm clk] connect $macro_net
    set core [$block getCoreArea]
    set buffer_x [expr {min(max($pin_x, [$core xMin]), [$core xMax])}]
    new_buffer $block [[[$best getInst] getMaster] getName] clock_macro_buffer_$index $parent $macro_net $buffer_x $pin_y
    puts [format "clock_tree: %s beside leaf %s, %.1f um away" [$inst getName] [[$best getNet] getName] [dbu $best_distance]]
    incr index
}

# Count the cells between each coarse gate (a clock_gate wrapper's cell) and
# the clock port
set gate_depths [dict create]
foreach inst [$block getInsts] {
    if {![regexp {[./]u_icg$} [$inst getName]]} {
        continue
    }
    set depth 0
    set net [[$inst findITerm CLK] getNet]
    while {[llength [$net getBTerms]] == 0 && $depth < 20} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        incr depth
        set net [[[$driver getInst] findITerm A] getNet]
    }
    dict incr gate_depths $depth
}
dict for {depth count} $gate_depths {
    puts "clock_tree: $count coarse gates $depth cells below the port"
}

# Time against the built tree and repair
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
repair_timing -setup
# Leave 10 ps of hold in hand, because the fast corner's figures move by
# that much from these estimates to extraction
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew
report_stage 4_clock_tree
save_stage 4_clock_tree
