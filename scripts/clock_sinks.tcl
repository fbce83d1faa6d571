# Clock arrival at every sink, and the clocks of timed register pairs

# Read the layout
set database $::env(CLOCK_DB)
if {[string match *.odb $database]} {
  read_db $database
} else {
  foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
  }
  read_def $database
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}

# Time against the built tree, as after the clock tree stage
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
if {$::env(CLOCK_SPEF) eq ""} {
  error "no parasitics given"
}
read_spef $::env(CLOCK_SPEF)
puts "SINKS parasitics $::env(CLOCK_SPEF)"
report_units

# Write the arrival of every clock pin, in ps
set out [open $::env(CLOCK_OUT)/arrivals.tsv w]
puts $out "pin\tmaster\tclocks\tearly_ps\tlate_ps"
set count 0
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
  set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
  if {[llength $clocks] == 0} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  puts $out "[get_full_name $pin]\t$master\t[join $clocks ,]\t$early\t$late"
  incr count
}
close $out
puts "SINKS arrivals $count clock pins"

# Report the skew that the clock report reads, and the paths between its pair
puts "SINKS section skew"
foreach check {setup hold} {
  with_output_to_variable text [list report_clock_skew -$check -digits 1]
  puts $text
  foreach {- source target} [regexp -all -inline {source latency (\S+) \S+\n\s*\S+ target latency (\S+)} $text] {
    set capture [get_cells -of_objects [get_pins $target]]
    set path_ends [find_timing_paths -path_delay [expr {$check eq "setup" ? "max" : "min"}] \
      -from [get_cells -of_objects [get_pins $source]] -to $capture -group_path_count 10]
    puts "SINKS pair $check [get_full_name [get_cells -of_objects [get_pins $source]]] to [get_full_name $capture]: [llength $path_ends] paths"
    foreach path_end $path_ends {
      puts "SINKS pair path to [get_full_name [get_property $path_end endpoint]], slack [get_property $path_end slack] ps"
    }
  }
}

# Write the worst path to every endpoint, for setup and for hold
proc write_paths {delay file limit} {
  set out [open $file w]
  puts $out "startpoint\tendpoint\tslack_ps\tstart_clock\tend_clock"
  set count 0
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count $limit -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set clocks {}
    foreach side {startpoint_clock endpoint_clock} {
      set clock [get_property $path_end $side]
      lappend clocks [expr {$clock in {"" NULL} ? "" : [get_full_name $clock]}]
    }
    puts $out "[get_full_name $start]\t[get_full_name $end]\t[get_property $path_end slack]\t[join $clocks \t]"
    incr count
  }
  close $out
  puts "SINKS paths $delay $count"
}
write_paths min $::env(CLOCK_OUT)/hold_paths.tsv $::env(CLOCK_PATHS)
write_paths max $::env(CLOCK_OUT)/setup_paths.tsv $::env(CLOCK_PATHS)
puts "SINKS done"
