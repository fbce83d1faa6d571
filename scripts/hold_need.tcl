# Hold need without the hold buffers
# HOLD_NEED_DEF=build/layout/final.def HOLD_NEED_MODE=func openroad -threads 4 -no_splash -exit scripts/hold_need.tcl

set root [file dirname [file dirname [file normalize [info script]]]]

proc fail {message} {
    puts "hold_need: $message"
    puts "FAIL"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "$name is not set"
    }
    return $default
}

proc need_file {path} {
    if {![file isfile $path]} {
        fail "no file $path"
    }
    return $path
}

set def_path [need_file [setting HOLD_NEED_DEF ""]]
set mode [setting HOLD_NEED_MODE func]
set sdc_path [need_file [setting HOLD_NEED_SDC $root/constraints/issue_engine.sdc]]
set kit [setting HOLD_NEED_KIT $root/build/kit]
set out_dir [setting HOLD_NEED_OUT $root/build/checks/hold_need]
set limit [setting HOLD_NEED_LIMIT 10]
set platform_dir [setting FLOW_HOME ""]/platforms/asap7
if {$mode ni {func shift}} {
    fail "unknown mode $mode"
}
file mkdir $out_dir
puts "hold_need: $def_path, mode $mode, FF only"

# Read the kit and the layout
# The macro lists name their files from the project root, so each entry is
# taken by its file name from the kit's own lef and lib folders.
proc kit_files {kit list folder} {
    set files {}
    set channel [open [need_file $kit/$list]]
    foreach line [split [read $channel] "\n"] {
        if {[string trim $line] ne ""} {
            lappend files [need_file $kit/$folder/[file tail [string trim $line]]]
        }
    }
    close $channel
    if {[llength $files] == 0} {
        fail "$kit/$list lists no files"
    }
    return $files
}

set start [clock seconds]
read_lef [need_file $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    read_lef [need_file $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach lef [kit_files $kit macro_lef.txt lef] {
    read_lef $lef
}

# Read the fast corner alone, as sign-off times hold
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {AO OA SIMPLE} {
        read_liberty [need_file $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_211120.lib.gz]
    }
    read_liberty [need_file $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz]
    read_liberty [need_file $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib]
}
foreach lib [kit_files $kit macro_lib.txt lib] {
    read_liberty $lib
}
if {[catch {read_def $def_path} message]} {
    fail "cannot read $def_path: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "no design in $def_path"
}
puts "hold_need: read in [expr {[clock seconds] - $start}] s"

# Set the flow's wire estimate
source [need_file $platform_dir/setRC.tcl]
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_wire_rc -clock -layer M5

# List the hold buffers
set hold_names {}
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        lappend hold_names [$inst getName]
    }
}
if {[llength $hold_names] == 0} {
    fail "no instance named hold* in $def_path, so there is nothing to take out"
}
puts "hold_need: [llength $hold_names] hold buffers"
puts "FIGURE hold_buffers [llength $hold_names]"

# Collect the register pins that the reset synchronizer reaches
# The walk crosses every combinational cell, hold buffers included, and
# stops at registers, clock gates, macros and ports. Removing a buffer
# joins its nets but keeps every register pin, so the set is taken once.
proc is_sequential {master} {
    set name [$master getName]
    return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} $name]}]
}

set reset_sources {}
foreach inst [$block getInsts] {
    if {[string match u_reset_sync.* [$inst getName]] && [is_sequential [$inst getMaster]]} {
        lappend reset_sources $inst
    }
}
if {[llength $reset_sources] == 0} {
    fail "no register named u_reset_sync.*"
}
set reset_pins [dict create]
set pending {}
foreach inst $reset_sources {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
        }
    }
}
set seen [dict create]
while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_sequential [$inst getMaster]]} {
            dict set reset_pins [$inst getName]/[[$iterm getMTerm] getName] 1
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}
puts "hold_need: reset synchronizer reaches [dict size $reset_pins] register pins through [dict size $seen] nets"
puts "FIGURE reset_register_pins [dict size $reset_pins]"

# Sort one hold endpoint into its class
proc endpoint_class {path_end} {
    set pin [get_property $path_end endpoint]
    set start [get_property $path_end startpoint]
    if {[get_property $pin is_port]} {
        return ports
    }
    set full_name [get_full_name $pin]
    set cut [string last / $full_name]
    if {$cut < 0} {
        return ""
    }
    # The timer drops the escapes that the database keeps on bus brackets
    set inst_name [string map {[ \\[ ] \\]} [string range $full_name 0 [expr {$cut - 1}]]]
    set pin_name [string range $full_name [expr {$cut + 1}] end]
    set db_inst [[ord::get_db_block] findInst $inst_name]
    if {$db_inst eq "NULL"} {
        return ""
    }
    if {$pin_name eq "SI"} {
        return scan_links
    }
    if {[[$db_inst getMaster] isBlock]} {
        return macro_pins
    }
    if {[get_property $start is_port]} {
        return ports
    }
    if {[dict exists $::reset_pins $inst_name/$pin_name]} {
        return reset_wires
    }
    return core_paths
}

set classes {scan_links macro_pins ports reset_wires core_paths}

# Report the hold endpoints below the limit, by class
proc report_need {view} {
    global classes limit mode out_dir
    set start [clock seconds]
    set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set path_ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $limit -sort_by_slack]
    set slacks [dict create]
    set kinds [dict create]
    set starts [dict create]
    foreach path_end $path_ends {
        set endpoint [get_full_name [get_property $path_end endpoint]]
        set slack [get_property $path_end slack]
        if {[dict exists $slacks $endpoint] && [dict get $slacks $endpoint] <= $slack} {
            continue
        }
        set kind [endpoint_class $path_end]
        if {$kind eq ""} {
            fail "$view: no class for endpoint $endpoint"
        }
        dict set slacks $endpoint $slack
        dict set kinds $endpoint $kind
        dict set starts $endpoint [get_full_name [get_property $path_end startpoint]]
    }

    # Add up each class
    foreach kind $classes {
        set count($kind,0) 0
        set count($kind,limit) 0
        set tns($kind) 0.0
        set least($kind) {}
    }
    set listing [open $out_dir/${mode}_${view}.tsv w]
    puts $listing "endpoint\tclass\tslack_ps\tstartpoint"
    dict for {endpoint slack} $slacks {
        set kind [dict get $kinds $endpoint]
        puts $listing [format "%s\t%s\t%.1f\t%s" $endpoint $kind $slack [dict get $starts $endpoint]]
        incr count($kind,limit)
        if {$slack < 0} {
            incr count($kind,0)
            set tns($kind) [expr {$tns($kind) + $slack}]
        }
        if {$least($kind) eq "" || $slack < $least($kind)} {
            set least($kind) $slack
        }
    }
    close $listing

    puts [format "hold_need: %s %s, worst %.1f ps, %d endpoints below %s ps, in %d s" $mode $view $worst \
        [dict size $slacks] $limit [expr {[clock seconds] - $start}]]
    puts [format "hold_need: %-12s %8s %8s %9s %11s" class "<0" "<$limit" "worst" "TNS"]
    set total_0 0
    set total_tns 0.0
    foreach kind $classes {
        set shown [expr {$least($kind) eq "" ? "-" : [format %.1f $least($kind)]}]
        puts [format "hold_need: %-12s %8d %8d %9s %11.1f" $kind $count($kind,0) $count($kind,limit) $shown $tns($kind)]
        puts "FIGURE ${mode}_${view}_${kind}_below_0 $count($kind,0)"
        puts "FIGURE ${mode}_${view}_${kind}_below_limit $count($kind,limit)"
        puts [format "FIGURE %s_%s_%s_tns %.1f" $mode $view $kind $tns($kind)]
        incr total_0 $count($kind,0)
        set total_tns [expr {$total_tns + $tns($kind)}]
    }
    puts "FIGURE ${mode}_${view}_below_0 $total_0"
    puts "FIGURE ${mode}_${view}_below_limit [dict size $slacks]"
    puts [format "FIGURE %s_%s_worst %.1f" $mode $view $worst]
    puts [format "FIGURE %s_%s_tns %.1f" $mode $view $total_tns]
}

# Read the mode's constraints on the estimate
# The SDC's port budgets take the mean register arrival, so the wires are
# estimated before it is read.
proc read_mode {} {
    global mode sdc_path
    set ::sdc_mode $mode
    set ::clock_tree_built 1
    if {[catch {read_sdc $sdc_path} message]} {
        fail "cannot read $sdc_path: $message"
    }
    set_propagated_clock [all_clocks]

    # Keep scan_en's case value off the clock gates in shift. With SE at 1
    # the timer disables the gates' plain CLK to GCLK arc, and their
    # conditional arc carries the falling edge only, so every gated register
    # would lose its rising clock and drop out of the report. The gates are
    # open in shift, which an unknown SE also gives.
    if {$mode eq "shift"} {
        set scan_pins {}
        set gate_pins 0
        foreach pin [get_pins */SE] {
            if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
                incr gate_pins
            } else {
                lappend scan_pins $pin
            }
        }
        if {[llength $scan_pins] == 0 || $gate_pins == 0} {
            fail "shift: found [llength $scan_pins] register and $gate_pins clock gate SE pins"
        }
        unset_case_analysis [get_ports scan_en]
        set_case_analysis 1 $scan_pins
        puts "hold_need: scan_en held at 1 on [llength $scan_pins] register SE pins, left open on $gate_pins clock gates"
    }
}

# Time with the buffers
estimate_parasitics -placement
read_mode
report_need with

# Take the buffers out and time again
# remove_buffers with an empty list strips every buffer, clock tree included,
# so the list is checked first.
if {[llength $hold_names] == 0} {
    fail "empty list of hold buffers"
}
remove_buffers {*}$hold_names
set left 0
foreach name $hold_names {
    if {[$block findInst $name] ne "NULL"} {
        incr left
    }
}
if {$left > 0} {
    fail "$left hold buffers are still in the design after remove_buffers"
}
puts "hold_need: [llength $hold_names] hold buffers removed"
estimate_parasitics -placement
report_need without
puts "hold_need: done in [expr {[clock seconds] - $start}] s"
puts "PASS"
