# Hold on one path, as sign-off times it or as the routed ECO timed it

# Read the layout and one corner
set database $::env(HOLD_DB)
if {[string match *.odb $database]} {
  read_db $database
} else {
  foreach lef $::env(HOLD_LEFS) {
    read_lef $lef
  }
  read_def $database
}
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}

# Read the constraints of the view, in the ECO's order or with the parasitics first
set ::clock_tree_built 1
set constraints [file dirname $::env(HOLD_SDC)]
if {$::env(HOLD_VIEW) eq "eco"} {
  # Take back the functional cuts and read shift on top, as the ECO does
  read_sdc $constraints/func.sdc
  read_spef $::env(HOLD_SPEF)
  unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
  unset_path_exceptions -hold -to [get_ports {scan_out[*]}]
  unset_case_analysis [get_ports scan_en]
  read_sdc $constraints/shift.sdc
} else {
  read_spef $::env(HOLD_SPEF)
  read_sdc $::env(HOLD_SDC)
}
set_propagated_clock [all_clocks]
puts "HOLD view $::env(HOLD_VIEW), parasitics $::env(HOLD_SPEF)"

# Report the path both ways
set from [get_ports $::env(HOLD_FROM)]
set to [get_pins $::env(HOLD_TO)]
puts "HOLD section min"
report_checks -path_delay min -from $from -to $to -format full_clock_expanded -fields {slew cap fanout} -digits 1
puts "HOLD section max"
report_checks -path_delay max -from $from -to $to -format full_clock_expanded -digits 1

# List the hold slack of every port path under the margin asked
puts "HOLD section ports"
set limit $::env(HOLD_PORT_LIMIT)
foreach path_end [find_timing_paths -path_delay min -from [all_inputs] -group_path_count 2000 -endpoint_path_count 1 -slack_max $limit] {
  puts "HOLD port [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]"
}
foreach path_end [find_timing_paths -path_delay min -to [all_outputs] -group_path_count 2000 -endpoint_path_count 1 -slack_max $limit] {
  puts "HOLD port [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]"
}
puts "HOLD worst [sta::time_sta_ui [sta::worst_slack_cmd min]]"
puts "HOLD done"
