# Instances of a saved stage

read_db $::env(STAGE_DB)
set out [open $::env(STAGE_LIST) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  puts $out "[$inst getName] [[$inst getMaster] getName]"
  incr count
}
close $out
puts "stage_cells: $count instances in $::env(STAGE_DB)"
