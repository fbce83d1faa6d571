# Scan chain stitching

source [file join [file dirname [info script]] scan_procs.tcl]

# Sort the scan flops by clock
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    switch -- $port {
        core_clk {
            lappend core_flops $inst
        }
        fabric_clk {
            lappend fabric_flops $inst
        }
        default {
            error "scan_stitch: [$inst getName] is clocked from '$port', not a clock port"
        }
    }
}
set domain [dict create]
foreach inst $core_flops {
    dict set domain $inst core_clk
}
foreach inst $fabric_flops {
    dict set domain $inst fabric_clk
}

# Order flops in a serpentine over horizontal bands, so that consecutive
# flops are neighbours
proc serpentine {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    set ordered {}
    foreach item [lsort -command compare_serpentine $keyed] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

proc compare_serpentine {a b} {
    foreach index {0 1} {
        set difference [expr {[lindex $a $index] - [lindex $b $index]}]
        if {$difference != 0} {
            return [expr {$difference < 0 ? -1 : 1}]
        }
    }
    return [string compare [[lindex $a 2] getName] [[lindex $b 2] getName]]
}

# Cut the core flops into balanced chains along the serpentine
set band [um 10.0]
set core_order [serpentine $core_flops $band]
set chains {}
set total [llength $core_order]
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_core_chains}]
    set last [expr {($chain + 1) * $total / $scan_core_chains - 1}]
    lappend chains [lrange $core_order $first $last]
}
lappend chains [serpentine $fabric_flops $band]

# Drive a scan output from its chain end in place of the tie
proc is_tie {inst} {
    return [expr {$inst ne "NULL" && [string match TIE* [[$inst getMaster] getName]]}]
}

proc release_tie {net} {
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set tie [[lindex [$net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}

proc drive_scan_out {block chain_end index} {
    set port [$block findBTerm "scan_out\[$index\]"]
    set out_net [$port getNet]
    set chain_net [[$chain_end findITerm QN] getNet]
    set driver [net_driver_inst $out_net]
    if {[is_tie $driver]} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm disconnect
            }
        }
        release_tie [[lindex [$driver getITerms] 0] getNet]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$index"]
        [$buffer findITerm A] connect $chain_net
        [$buffer findITerm Y] connect $out_net
        lassign [$chain_end getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        return
    }
    if {$driver ne "NULL" && [$driver findITerm A] ne "NULL"} {
        set input [$driver findITerm A]
        set tie_net [$input getNet]
        if {[is_tie [net_driver_inst $tie_net]]} {
            $input disconnect
            $input connect $chain_net
            release_tie $tie_net
            return
        }
    }
    error "scan_stitch: scan_out\[$index\] is not tied low in the netlist"
}

# Stitch QN to SI along each chain and end none on a first stage
set index 0
foreach chain $chains {
    set length [llength $chain]
    for {set k [expr {$length - 1}]} {$k > 0 && [first_stage [lindex $chain $k] $domain]} {incr k -1} {}
    if {$k != $length - 1} {
        set chain [concat [lrange $chain 0 [expr {$k - 1}]] [lrange $chain [expr {$k + 1}] end] [list [lindex $chain $k]]]
    }
    set scan_port [$block findBTerm "scan_in\[$index\]"]
    set scan_input [$scan_port getNet]
    if {$scan_input eq "NULL"} {
        set scan_input [odb::dbNet_create $block "scan_in_$index"]
        $scan_port connect $scan_input
    }
    set previous $scan_input
    foreach inst $chain {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
            [$inst findITerm QN] connect $previous
        }
    }
    drive_scan_out $block [lindex $chain end] $index
    puts [format "scan_stitch: chain %d has %d flops from %s to %s" $index $length \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}
global_connect
