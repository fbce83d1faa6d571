# Clock skew and insertion delay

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

# Read the corner's libraries
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Load parasitics
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  puts "CLOCK parasitics spef"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  puts "CLOCK parasitics placement"
}

# Report every clock
report_units
puts "CLOCK section latency"
report_clock_latency -digits 1
puts "CLOCK section setup"
report_clock_skew -setup -digits 1
puts "CLOCK section hold"
report_clock_skew -hold -digits 1
puts "CLOCK done"
