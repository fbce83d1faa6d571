# Scan chain procedures

# Follow a clock pin back through gates and buffers to its clock port
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set clock_input [$inst findITerm CLK]
        if {$clock_input eq "NULL"} {
            set clock_input [$inst findITerm A]
        }
        if {$clock_input eq "NULL"} {
            return ""
        }
        set net [$clock_input getNet]
    }
    return ""
}

proc net_driver_inst {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# A synchronizer's first stage samples a flop of the other clock or a port
proc first_stage {inst domain} {
    set source [net_driver_inst [[$inst findITerm D] getNet]]
    if {$source eq "NULL"} {
        return [expr {[llength [[[$inst findITerm D] getNet] getBTerms]] > 0}]
    }
    foreach step {1 2} {
        if {[dict exists $domain $source]} {
            return [expr {[dict get $domain $source] ne [dict get $domain $inst]}]
        }
        set input [$source findITerm A]
        if {$input eq "NULL"} {
            return 0
        }
        set through [[$input getNet] getBTerms]
        if {[llength $through] > 0} {
            return 1
        }
        set source [net_driver_inst [$input getNet]]
        if {$source eq "NULL"} {
            return 0
        }
    }
    return 0
}
