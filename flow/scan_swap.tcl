# Scan flop swap

# Replace each plain flop by the scan flop of the same size and threshold,
# under the same name. Both have only QN, so the function is unchanged and
# the chains invert. The masters differ in pins, so the instance is made
# anew rather than swapped.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap: no net scan_en"
}
set swapped 0
set library [ord::get_db]
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size vt]} {
        continue
    }
    set scan_master [$library findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no scan twin for [[$inst getMaster] getName]"
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    incr swapped
}

# Open the clock gates that synthesis added in shift. Their test pins come
# tied low from synthesis, so the flops behind them would not shift.
set regated 0
set dropped_ties 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_pin [$inst findITerm SE]
    set tie_net [$test_pin getNet]
    if {$tie_net eq $scan_enable} {
        continue
    }
    $test_pin disconnect
    $test_pin connect $scan_enable
    incr regated
    if {$tie_net eq "NULL"} {
        continue
    }

    # Remove a tie cell that drives nothing now
    set loads 0
    set driver NULL
    foreach iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
        if {$driver ne "NULL"} {
            odb::dbInst_destroy $driver
            incr dropped_ties
        }
        odb::dbNet_destroy $tie_net
    }
}
puts "scan_swap: $regated clock gates moved onto scan_en, $dropped_ties tie cells removed"

# Refuse flops that have no scan twin
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
        error "scan_swap: [$inst getName] ($master_name) has no scan twin"
    }
}
puts "scan_swap: $swapped flops swapped to scan flops"

# Connect the supplies of the new flops
global_connect
