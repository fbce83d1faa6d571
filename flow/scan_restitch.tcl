# Scan chain order by clock leaf

# The chains were stitched after global placement, before the tree existed,
# and a link between two leaves of the tree needs hold buffers for their skew.
# Each chain keeps its flops, its ports and its tail rule, and is stitched
# again leaf by leaf, so that it leaves each leaf once.

source [file join [file dirname [info script]] scan_procs.tcl]

# Follow a net through buffers to the SI pins it feeds
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    for {set step 0} {[llength $pending] > 0 && $step < 64} {incr step} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $iterm
            } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# Find where a scan output's own path begins: walk back from the port
# through buffers whose output feeds nothing else. A repair buffer can serve
# the tail's functional loads and the port together, and moving it would
# move those loads too, so the path is cut below any shared net.
proc scan_out_input {block port} {
    set bterm [$block findBTerm $port]
    set input $bterm
    set net [$bterm getNet]
    for {set step 0} {$step < 32} {incr step} {
        set driver NULL
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$driver eq "NULL" || $loads != 1 || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            return [list $input $net $driver]
        }
        set input [$driver findITerm A]
        set net [$input getNet]
    }
    error "scan_restitch: $port has no end to its buffer path"
}

# Follow a net back through buffers to the flop that drives it
proc source_flop {net} {
    for {set step 0} {$step < 32} {incr step} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return NULL
}

# Read a chain from its scan input port, link by link
proc read_chain {block index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set head_loads [scan_loads $net]
    if {[llength $head_loads] != 1} {
        error "scan_restitch: scan_in\[$index\] reaches [llength $head_loads] SI pins, not one"
    }
    set head_net [[lindex $head_loads 0] getNet]
    set chain {}
    set load [lindex $head_loads 0]
    while {$load ne ""} {
        set inst [$load getInst]
        lappend chain $inst
        set loads [scan_loads [[$inst findITerm QN] getNet]]
        if {[llength $loads] > 1} {
            error "scan_restitch: [$inst getName] feeds [llength $loads] SI pins"
        }
        set load [lindex $loads 0]
    }
    return [list $head_net $chain]
}

# Order groups of flops in a serpentine over bands of their centres
proc order_groups {groups band} {
    set keyed {}
    dict for {leaf flops} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $flops {
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {$sum_x / [llength $flops]}]
        set y [expr {$sum_y / [llength $flops]}]
        set row [expr {int($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $leaf $x $y]
    }
    return [lsort -command compare_keys $keyed]
}

proc compare_keys {a b} {
    foreach index {0 1} {
        set difference [expr {[lindex $a $index] - [lindex $b $index]}]
        if {$difference != 0} {
            return [expr {$difference < 0 ? -1 : 1}]
        }
    }
    return [string compare [lindex $a 2] [lindex $b 2]]
}

# Order a leaf's flops along the way from the group before to the group after
proc order_within {flops from_x from_y to_x to_y} {
    set dx [expr {$to_x - $from_x}]
    set dy [expr {$to_y - $from_y}]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend keyed [list [expr {$x * $dx + $y * $dy}] [$inst getName] $inst]
    }
    set ordered {}
    foreach item [lsort -real -index 0 [lsort -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# A fine gate that is a leaf of the tree belongs to the leaf net above it,
# since the gates on one leaf net open at the same time
proc leaf_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match ICG* [[$driver getMaster] getName]]
                && ![regexp {[./]u_icg$} [$driver getName]]} {
            return [[[$driver findITerm CLK] getNet] getName]
        }
    }
    return [$net getName]
}

# The coarse gate above a flop, or free for the free-running clock
proc domain_of {inst} {
    global domain_cache
    set leaf [leaf_of $inst]
    if {[dict exists $domain_cache $leaf]} {
        return [dict get $domain_cache $leaf]
    }
    set domain free
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        if {[regexp {[./]u_icg$} [$driver getName]]} {
            set domain [$driver getName]
            break
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        set net [$input getNet]
    }
    dict set domain_cache $leaf $domain
    return $domain
}
set domain_cache [dict create]

proc count_crossings {chain} {
    set crossings 0
    for {set k 1} {$k < [llength $chain]} {incr k} {
        if {[leaf_of [lindex $chain $k]] ne [leaf_of [lindex $chain [expr {$k - 1}]]]} {
            incr crossings
        }
    }
    return $crossings
}

# Note each flop's clock, for the tail rule
set domain [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set domain $inst [clock_port [$inst findITerm CLK]]
    }
}

set restitch_band [um 20.0]
set chain_count [expr {$scan_core_chains + 1}]
set crossings_before 0
set crossings_after 0
for {set index 0} {$index < $chain_count} {incr index} {
    lassign [read_chain $block $index] head_net chain
    set tail [lindex $chain end]
    set port "scan_out\[$index\]"
    lassign [scan_out_input $block $port] out_load out_net out_driver
    if {[source_flop $out_net] ne $tail} {
        error "scan_restitch: $port is not reached from the tail [$tail getName]"
    }

    # Group the chain's flops by coarse gate and by the leaf net on their clock pins
    # A link between two coarse gates sees the skew between their subtrees in
    # shift, where every gate is open, and took nine in ten of the scan hold
    # buffers. Each gate's flops are therefore stitched together.
    set groups [dict create]
    set domains [dict create]
    foreach inst $chain {
        dict lappend groups [leaf_of $inst] $inst
        dict lappend domains [domain_of $inst] $inst
    }
    set keyed {}
    foreach domain_item [order_groups $domains $restitch_band] {
        set domain_groups [dict create]
        foreach inst [dict get $domains [lindex $domain_item 2]] {
            dict lappend domain_groups [leaf_of $inst] $inst
        }
        lappend keyed {*}[order_groups $domain_groups $restitch_band]
    }

    # Walk the leaves in order, each leaf's flops from the last leaf towards the next
    lassign [[lindex $chain 0] getLocation] from_x from_y
    set order {}
    for {set k 0} {$k < [llength $keyed]} {incr k} {
        set item [lindex $keyed $k]
        if {$k + 1 < [llength $keyed]} {
            set to_x [lindex $keyed [expr {$k + 1}] 3]
            set to_y [lindex $keyed [expr {$k + 1}] 4]
        } else {
            set to_x [lindex $item 3]
            set to_y [lindex $item 4]
            if {$to_x == $from_x && $to_y == $from_y} {
                set to_x [expr {$to_x + 1}]
            }
        }
        set leaf_flops [order_within [dict get $groups [lindex $item 2]] $from_x $from_y $to_x $to_y]
        lappend order {*}$leaf_flops
        lassign [[lindex $leaf_flops end] getLocation] from_x from_y
    }
    if {[llength $order] != [llength $chain]} {
        error "scan_restitch: chain $index lost flops in the new order"
    }

    # End on no synchronizer's first stage
    set length [llength $order]
    for {set k [expr {$length - 1}]} {$k > 0 && [first_stage [lindex $order $k] $domain]} {incr k -1} {}
    if {$k != $length - 1} {
        set order [concat [lrange $order 0 [expr {$k - 1}]] [lrange $order [expr {$k + 1}] end] [list [lindex $order $k]]]
    }

    # Stitch QN to SI in the new order and move the scan output to the new tail
    set previous $head_net
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    $out_load disconnect
    $out_load connect $previous
    incr crossings_before [count_crossings $chain]
    incr crossings_after [count_crossings $order]
    puts [format "scan_restitch: chain %d, %d flops on %d leaves under %d gates, %d leaf crossings before and %d after" \
        $index $length [dict size $groups] [dict size $domains] [count_crossings $chain] [count_crossings $order]]
}
puts "scan_restitch: $crossings_before leaf crossings before and $crossings_after after"

# Drive each long link from a buffer beside its flop
# A chain passes from one gate's registers to the next gate's once, and such
# a link can cross the block. Driven by a scan flop's QN alone, one reached
# 334 ps of slew at SS against the 320 ps limit, which the routed repair did
# not see.
set link_buffers 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set si [$inst findITerm SI]
    set link [$si getNet]
    set driver [net_driver $link]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "QN"} {
        continue
    }
    lassign [[$driver getInst] getLocation] x0 y0
    lassign [$inst getLocation] x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) <= [um $scan_link_reach]} {
        continue
    }
    set driven [odb::dbNet_create $block scan_link_net_$link_buffers]
    $si disconnect
    $si connect $driven
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] scan_link_buffer_$link_buffers]
    [$buffer findITerm A] connect $link
    [$buffer findITerm Y] connect $driven
    $buffer setLocation $x0 $y0
    $buffer setPlacementStatus PLACED
    incr link_buffers
}
puts "scan_restitch: $link_buffers links longer than $scan_link_reach um driven by a buffer"
