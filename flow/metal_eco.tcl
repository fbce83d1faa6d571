# Metal-only ECO: connections

source [file join [file dirname [info script]] lib.tcl]

read_libraries
read_def $::env(ECO_START_DEF)
set block [ord::get_db_block]
set eco_file $::env(ECO_FILE)

# Names as the layout stores them
# Brackets in a flat name are escaped, as the DEF writes them.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc eco_fail {message} {
    puts "metal_eco: FAIL $message"
    exit 1
}

# Read the ECO file
set new_nets {}
set gates {}
set rewires {}
set channel [open $eco_file]
set line_number 0
foreach line [split [read $channel] "\n"] {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        net {
            if {[llength $words] != 2} {
                eco_fail "line $line_number: a net line names one net"
            }
            lappend new_nets [lindex $words 1]
        }
        gate {
            set pins {}
            foreach pair [lrange $words 2 end] {
                if {![regexp {^([A-Za-z0-9_]+)=(\S+)$} $pair -> pin net]} {
                    eco_fail "line $line_number: '$pair' is not PIN=NET"
                }
                lappend pins $pin $net
            }
            lappend gates [list [lindex $words 1] $pins $line_number]
        }
        rewire {
            if {[llength $words] != 4} {
                eco_fail "line $line_number: a rewire line names an instance, a pin and a net"
            }
            lappend rewires [list {*}[lrange $words 1 3] $line_number]
        }
        default {
            eco_fail "line $line_number: unknown statement '[lindex $words 0]'"
        }
    }
}
close $channel
puts "metal_eco: [llength $new_nets] new nets, [llength $gates] spare gates, [llength $rewires] rewired pins from $eco_file"

# Check the new nets
foreach name $new_nets {
    if {[$block findNet [db_name $name]] ne "NULL"} {
        eco_fail "new net $name exists already"
    }
}

proc find_eco_net {name} {
    global block new_nets
    set net [$block findNet [db_name $name]]
    if {$net eq "NULL" && [lsearch -exact $new_nets $name] < 0} {
        eco_fail "net $name does not exist and is not declared"
    }
    return $net
}

# Check each gate: a free spare, its pins, its nets
# A free spare has every input on its group's tie net and no output net.
set used {}
foreach gate $gates {
    lassign $gate name pins line_number
    if {![regexp {^spare_(.+)_([0-9]+)_([a-z0-9]+)(_[0-9]+)?$} $name -> unit group kind index]} {
        eco_fail "line $line_number: $name is not a spare cell"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        eco_fail "line $line_number: no cell $name"
    }
    if {[lsearch -exact $used $name] >= 0} {
        eco_fail "line $line_number: $name is used twice"
    }
    lappend used $name
    set tie_name spare_${unit}_${group}_tie_lo
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL" || [$net getName] ne $tie_name} {
                eco_fail "line $line_number: $name/$pin is not on its tie net $tie_name, so $name is not a free spare"
            }
        } elseif {$net ne "NULL"} {
            eco_fail "line $line_number: $name/$pin drives [$net getName], so $name is not a free spare"
        }
    }
    foreach {pin net_name} $pins {
        if {[$inst findITerm $pin] eq "NULL"} {
            eco_fail "line $line_number: [[$inst getMaster] getName] has no pin $pin"
        }
        find_eco_net $net_name
    }
}

# Check each rewired pin
foreach rewire $rewires {
    lassign $rewire inst_name pin net_name line_number
    set inst [$block findInst [db_name $inst_name]]
    if {$inst eq "NULL"} {
        eco_fail "line $line_number: no cell $inst_name"
    }
    if {[string match spare_* $inst_name]} {
        eco_fail "line $line_number: a spare is connected by a gate line, not rewired"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
        eco_fail "line $line_number: $inst_name has no input $pin"
    }
    if {[$iterm getNet] eq "NULL"} {
        eco_fail "line $line_number: $inst_name/$pin has no net to leave"
    }
    find_eco_net $net_name
}

# Record the cells before the edits
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Make the new nets
foreach name $new_nets {
    odb::dbNet_create $block [db_name $name]
}

# Connect the spares
# An input leaves its tie net for its new net. Pins that the file leaves out
# stay tied.
set touched [dict create]
foreach gate $gates {
    lassign $gate name pins
    set inst [$block findInst $name]
    foreach {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            dict set touched [$old getName] 1
            $iterm disconnect
        }
        set net [$block findNet [db_name $net_name]]
        $iterm connect $net
        dict set touched [$net getName] 1
    }
}

# Move the rewired pins
foreach rewire $rewires {
    lassign $rewire inst_name pin net_name
    set iterm [[$block findInst [db_name $inst_name]] findITerm $pin]
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
    set net [$block findNet [db_name $net_name]]
    $iterm connect $net
    dict set touched [$net getName] 1
}

# Check that no cell moved, changed or came
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]
        || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        incr changed
    }
}
if {$changed > 0 || [dict size $cells_before] != [llength [$block getInsts]]} {
    eco_fail "$changed cells changed"
}

# Check every input of the used spares
foreach name $used {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            eco_fail "$name/[[$iterm getMTerm] getName] floats"
        }
    }
}

# Drop the touched nets' wires
# The router gives each of them a new route. Every other net keeps its own.
set touched_names [lsort [dict keys $touched]]
foreach name $touched_names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net setWireOrdered 0
}
set channel [open $layout_dir/9_eco_nets.txt w]
puts $channel [join $touched_names "\n"]
close $channel

write_def $layout_dir/9_eco_connect.def
puts "metal_eco: [llength $used] spares used, [llength $touched_names] nets to route, no cell changed"
