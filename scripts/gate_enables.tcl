# Coarse gate enables

# Read the layout, the slow corner and its parasitics
foreach lef $::env(GATE_LEFS) {
  read_lef $lef
}
read_def $::env(GATE_DEF)
foreach lib $::env(GATE_LIBS) {
  read_liberty $lib
}
set ::sdc_mode func
set ::clock_tree_built 1
read_sdc $::env(GATE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(GATE_SPEF)

# Report each coarse gate's enable against its own clock arrival
set block [ord::get_db_block]
set count 0
set worst 1e9
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {[./]u_icg$} $name]} {
    continue
  }
  set clock_pin [get_pins $name/CLK]
  set path [lindex [find_timing_paths -path_delay max -to [get_pins $name/ENA] -group_path_count 1] 0]
  if {$path eq ""} {
    puts "GATE unconstrained $name"
    continue
  }
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set arrival [get_property $clock_pin arrival_max_rise]
  puts [format "GATE %s clock %.1f from %s slack %.1f" $name $arrival $start $slack]
  set worst [expr {min($worst, $slack)}]
  incr count
}
puts [format "GATE count %d worst %.1f" $count $worst]

# Report the pick's latest path and any hold cell on it
set pick [lindex [find_timing_paths -path_delay max -to [get_pins {u_scoreboard.g_ctx*issued_q*/D}] -group_path_count 1] 0]
if {$pick eq ""} {
  puts "GATE no pick path"
} else {
  set held {}
  foreach point [get_property $pick points] {
    set pin [get_full_name [get_property $point pin]]
    if {[string match hold* $pin]} {
      lappend held [lindex [split $pin /] 0]
    }
  }
  set held [llength [lsort -unique $held]]
  puts [format "GATE pick from %s to %s slack %.1f hold cells %d" [get_full_name [get_property $pick startpoint]] \
    [get_full_name [get_property $pick endpoint]] [get_property $pick slack] $held]
}
puts "GATE done"
