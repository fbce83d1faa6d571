# Clock tree stage

source [file join [file dirname [info script]] lib.tcl]

load_stage 3_spares
set block [ord::get_db_block]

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

# Size the fine gates and make them leaves of the tree
# Each fine gate clocks about six registers, often spread over a whole unit.
# Built as a tree of its own, each gated net took a root buffer and leaves
# that the tree builder could not balance, and the action store's registers
# spread over 190 ps at FF. As a leaf, the gate drives its registers itself,
# sized by their span. A gate whose registers span more than the reach of
# its largest size keeps a tree below it, and takes that size too, because
# as ICGx1 it drove the tree's root across the unit and clocked its
# registers (the action store's output word among them) 57 ps after the
# mean at SS.
set leaf_gates {}
set gate_sizes [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]] || [$master getName] ne "ICGx1_ASAP7_75t_R"} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} {
        continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [dbu [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
    if {$span > $fine_gate_reach} {
        $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
        dict incr gate_sizes tree
        continue
    }
    set size [expr {$span > 30.0 ? "x4" : ($span > 12.0 ? "x3" : "x2")}]
    $inst swapMaster [[ord::get_db] findMaster ICG${size}_ASAP7_75t_R]
    dict incr gate_sizes $size
    lappend leaf_gates [$inst getName]
}
set_cts_config -leaf_gates $leaf_gates
puts "clock_tree: fine gates as leaves [llength $leaf_gates], by size $gate_sizes"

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
# chain of buffers, and the chain is gated with its registers. The chains
# are matched at the slow corner.
set lift_coarse_gates 1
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

# Match every gate's registers to the free registers' mean arrival
# Matched to their own arrival in the built tree, the gated registers came
# out about 50 ps ahead of the free ones, whose port registers then broke
# the port skew limit.
set free_registers {}
set pending [list [[$block findBTerm core_clk] getNet]]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[$iterm isOutputSignal]} {
            continue
        } elseif {[regexp {^(BUF|INV)} $master_name]} {
            lappend pending [[$inst findITerm Y] getNet]
        } elseif {[string match SDF* $master_name]} {
            lappend free_registers "[$inst getName]/CLK"
        }
    }
}
set free_target [mean_arrival $free_registers]
set gate_sinks [dict create]
set target [dict create]
foreach gate $all_coarse_gates {
    dict set gate_sinks $gate [clock_sinks [[$gate findITerm GCLK] getNet]]
    dict set target $gate $free_target
}
puts [format "clock_tree: %d free registers at %.1f ps, the target of every gate" [llength $free_registers] $free_target]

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

# Add chain buffers until each gate's registers arrive at the target,
# within half a buffer
set chain_buffers 0
for {set pass 0} {$pass < 6} {incr pass} {
    estimate_parasitics -placement
    set changes 0
    set worst 0.0
    foreach gate $all_coarse_gates {
        set missing [expr {[dict get $target $gate] - [mean_arrival [dict get $gate_sinks $gate]]}]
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
foreach gate $all_coarse_gates {
    if {[dict get $target $gate] - [mean_arrival [dict get $gate_sinks $gate]] > 7.0} {
        delay_after $block $gate "[string map {. _ / _ \\ {} \[ {} \] {}} [$gate getName]]_delay_$chain_buffers" BUFx2_ASAP7_75t_L
        incr chain_buffers
    }
}
# Report the arrivals and keep the new buffers through the repairs
estimate_parasitics -placement
foreach gate $all_coarse_gates {
    puts [format "clock_tree: %s registers at %.1f ps, target %.1f ps" [$gate getName] \
        [mean_arrival [dict get $gate_sinks $gate]] [dict get $target $gate]]
}
foreach inst [$block getInsts] {
    if {[string match *_delay_* [$inst getName]] || [string match clock_gate_driver_* [$inst getName]]} {
        set_dont_touch [$inst getName]
    }
}

# Merge the small leaves of the free-running tree
# The free registers are few and scattered, so many leaves above them drive
# one to four pins. Each such leaf of flops alone hands its pins to the
# nearest free leaf within the merge distance whose output arrives within
# the merge skew of its own, and is taken out with any buffer left idle
# above it. A leaf that drives a gate keeps it, because the tree builder
# placed the gate's own subtree on that leaf's arrival, and a merged one
# clocked port registers up to 98 ps after the mean.
set free_leaves {}
foreach net [leaf_nets $root_net] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [regexp {^clock_(macro_buffer|gate_driver)_} [[$driver getInst] getName]]} {
        continue
    }
    set coarse 0
    foreach iterm [$net getITerms] {
        if {[regexp {[./]u_icg$} [[$iterm getInst] getName]]} {
            set coarse 1
        }
    }
    if {!$coarse} {
        lappend free_leaves $driver
    }
}
set merge_reach [um $leaf_merge_distance]
set merged_nets {}
estimate_parasitics -placement
set leaf_arrival [dict create]
foreach driver $free_leaves {
    set pin [get_pins "[[$driver getInst] getName]/Y"]
    dict set leaf_arrival $driver [get_property $pin arrival_max_rise]
}
foreach small $free_leaves {
    set net [$small getNet]
    set loads {}
    set flops_only 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
            if {![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                set flops_only 0
            }
        }
    }
    if {!$flops_only || [llength $loads] == 0 || [llength $loads] > $leaf_merge_pins || [$net getName] in $merged_nets} {
        continue
    }
    lassign [[$small getInst] getLocation] x y
    set best NULL
    set best_distance $merge_reach
    foreach other $free_leaves {
        set other_net [$other getNet]
        if {$other eq $small || [$other_net getName] in $merged_nets || [llength [$other_net getITerms]] + [llength $loads] > 24
                || abs([dict get $leaf_arrival $other] - [dict get $leaf_arrival $small]) > $leaf_merge_skew} {
            continue
        }
        lassign [[$other getInst] getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        continue
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect [$best getNet]
    }
    lappend merged_nets [$net getName]
}
puts "clock_tree: [llength $merged_nets] small free leaves merged, [remove_idle_buffers $block $merged_nets] buffers taken out"

# Count the cells between each coarse gate and the clock port
set gate_depths [dict create]
foreach gate $all_coarse_gates {
    dict incr gate_depths [gate_depth $gate]
}
dict for {depth count} $gate_depths {
    puts "clock_tree: $count coarse gates $depth cells below the port"
}

# Count the free-running buffers, from the port down to the gates
set free 0
set pending [list [[$block findBTerm core_clk] getNet]]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            incr free
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
}
puts "clock_tree: $free free-running buffers on core_clk"

# Stitch the chains again along the tree's leaves
source [file join [file dirname [info script]] scan_restitch.tcl]

# Legalize the tree's cells before timing on them
# The tree builder and the edits above leave buffers where they were
# created, some of them 100 um from their legal sites, and repairs timed on
# those places chased misses that the legal tree does not have.
adopt_into_fences
detailed_placement

# Time against the built tree and repair
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
repair_timing -setup

# Leave hold to the global route stage
# On placement estimates the fast corner's hold misses here were larger than
# those of the routed design, and a repair at this stage put in thousands of
# buffers that final timing did not need.
adopt_into_fences
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew
report_port_skew 4_clock_tree
report_stage 4_clock_tree
save_stage 4_clock_tree
