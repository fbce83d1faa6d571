# Final timing report

source [file join [file dirname [info script]] lib.tcl]

load_stage 8_final 1 0
read_parasitics $layout_dir/final.spef
read_stage_constraints
report_port_skew 8_final
report_stage 8_final
