# Final stage

source [file join [file dirname [info script]] lib.tcl]

load_stage 7_fill 1

# Write the hand-off views before extraction, which drops the router's patches
write_def $layout_dir/final.def
write_verilog $layout_dir/final.v
write_verilog -include_pwr_gnd $layout_dir/final_pg.v
save_stage 8_final
