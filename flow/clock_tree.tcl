# Clock tree stage

source [file join [file dirname [info script]] lib.tcl]

load_stage 3_spares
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
    -sink_clustering_enable -sink_clustering_max_diameter 20 -balance_levels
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

# Collect the register clock pins below a clock net, through buffers,
# inverters and gates
proc clock_sinks {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $master_name]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[regexp {^ICG} $master_name]} {
                lappend pending [[$inst findITerm GCLK] getNet]
            } else {
                lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $sinks
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$sum / max(1, [llength $pins])}]
}

# Destroy the buffers that are left driving nothing, from the given nets up
# the tree
proc remove_idle_buffers {block net_names} {
    set removed 0
    foreach name $net_names {
        set net [$block findNet $name]
        while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
            set driver [lindex [$net getITerms] 0]
            set inst [$driver getInst]
            if {![$driver isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                break
            }
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set net $input
        }
    }
    return $removed
}

# Put a buffer right after a gate's output
proc delay_after {block gate name {master_name BUFx4_ASAP7_75t_L}} {
    set net [[$gate findITerm GCLK] getNet]
    set delayed [odb::dbNet_create $block ${name}_net]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $delayed
        }
    }
    lassign [$gate getLocation] x y
    new_buffer $block $master_name $name $net $delayed $x $y
}

# Remove the buffer right after a gate's output
proc undelay_after {gate} {
    set net [[$gate findITerm GCLK] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match *_delay_* [$inst getName]]} {
            set delayed [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            foreach load [$delayed getITerms] {
                $load disconnect
                $load connect $net
            }
            odb::dbNet_destroy $delayed
            return 1
        }
    }
    return 0
}

# Count the cells between a gate and the clock port
proc gate_depth {gate} {
    set depth 0
    set net [[$gate findITerm CLK] getNet]
    while {[llength [$net getBTerms]] == 0 && $depth < 20} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        incr depth
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $depth
}

# Lift the coarse gates (each a clock_gate wrapper's cell) that stand more
# than three cells deep to the second level of the tree. The tree builder
# balances through the gates with buffers above them, five or six deep for
# the context gates. Here the root buffer drives one buffer for every 86 um
# tile of gates, and the delay that a gate loses is put back below it as a
# chain of buffers, so its registers keep their arrival and the chain is
# gated with them. The chains are matched at the slow corner only, which
# leaves more hold to repair at the fast one. The lift is off, because that
# repair cost about 140 ps of setup slack at the final stage.
set lift_coarse_gates 0
set all_coarse_gates {}
set coarse_gates {}
foreach inst [$block getInsts] {
    if {[regexp {[./]u_icg$} [$inst getName]]} {
        lappend all_coarse_gates $inst
        if {$lift_coarse_gates && [gate_depth $inst] > 3} {
            lappend coarse_gates $inst
        }
    }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set gate_sinks [dict create]
set before [dict create]
foreach gate $coarse_gates {
    set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
    dict set gate_sinks $gate $sinks
    dict set before $gate [mean_arrival $sinks]
}

# Drive the gates from the root buffer, one buffer a tile
set port_loads [[[$block findBTerm core_clk] getNet] getITerms]
if {[llength $port_loads] != 1 || ![string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    error "clock_tree: core_clk does not drive a single root buffer"
}
set root_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
set tile [um 86.0]
set tiles [dict create]
foreach gate $coarse_gates {
    lassign [$gate getLocation] x y
    dict lappend tiles "[expr {$x / $tile}],[expr {$y / $tile}]" $gate
}
set drivers {}
set old_nets {}
foreach key [lsort [dict keys $tiles]] {
    set members [dict get $tiles $key]
    set sum_x 0
    set sum_y 0
    foreach gate $members {
        lassign [$gate getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set index [llength $drivers]
    set gate_net [odb::dbNet_create $block clock_gate_driver_net_$index]
    foreach gate $members {
        set pin [$gate findITerm CLK]
        lappend old_nets [[$pin getNet] getName]
        $pin disconnect
        $pin connect $gate_net
    }
    lappend drivers [new_buffer $block BUFx12_ASAP7_75t_L clock_gate_driver_$index $root_net $gate_net \
        [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}
puts "clock_tree: [llength $drivers] gate drivers, [remove_idle_buffers $block [lsort -unique $old_nets]] tree buffers above the gates removed"

# Add chain buffers until each gate's registers arrive as before, within
# half a buffer
set chain_buffers 0
for {set pass 0} {$pass < 6} {incr pass} {
    estimate_parasitics -placement
    set changes 0
    set worst 0.0
    foreach gate $coarse_gates {
        set missing [expr {[dict get $before $gate] - [mean_arrival [dict get $gate_sinks $gate]]}]
        set worst [expr {max($worst, abs($missing))}]
        set count [expr {round($missing / 28.0)}]
        for {set k 0} {$k < $count} {incr k} {
            delay_after $block $gate "[string map {. _ / _ \\ {} \[ {} \] {}} [$gate getName]]_delay_$chain_buffers"
            incr chain_buffers
            incr changes
        }
        for {set k 0} {$k < -$count} {incr k} {
            incr chain_buffers -[undelay_after $gate]
            incr changes
        }
    }
    puts [format "clock_tree: lift pass %d, largest change in arrival %.1f ps, %d chain buffers" $pass $worst $chain_buffers]
    if {$changes == 0} {
        break
    }
}

# Trim each gate still more than 7 ps early with one small buffer
estimate_parasitics -placement
foreach gate $coarse_gates {
    if {[dict get $before $gate] - [mean_arrival [dict get $gate_sinks $gate]] > 7.0} {
        delay_after $block $gate "[string map {. _ / _ \\ {} \[ {} \] {}} [$gate getName]]_delay_$chain_buffers" BUFx2_ASAP7_75t_L
        incr chain_buffers
    }
}
# Report the arrivals and keep the new buffers through the repairs
estimate_parasitics -placement
foreach gate $coarse_gates {
    puts [format "clock_tree: %s registers at %.1f ps, %.1f ps before" [$gate getName] \
        [mean_arrival [dict get $gate_sinks $gate]] [dict get $before $gate]]
}
foreach inst [$block getInsts] {
    if {[string match *_delay_* [$inst getName]] || [string match clock_gate_driver_* [$inst getName]]} {
        set_dont_touch [$inst getName]
    }
}

# Count the cells between each coarse gate and the clock port
set gate_depths [dict create]
foreach gate $all_coarse_gates {
    dict incr gate_depths [gate_depth $gate]
}
dict for {depth count} $gate_depths {
    puts "clock_tree: $count coarse gates $depth cells below the port"
}

# Stitch the chains again along the tree's leaves
source [file join [file dirname [info script]] scan_restitch.tcl]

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
adopt_into_fences
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew
report_port_skew 4_clock_tree
report_stage 4_clock_tree
save_stage 4_clock_tree
