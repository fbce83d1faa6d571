# Fill stage

source [file join [file dirname [info script]] lib.tcl]

load_stage 6_eco 1

# Fill every gap in the rows with decap and filler cells of each threshold,
# since a gap beside a cell must be filled with its implant
set fillers {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

save_stage 7_fill
write_def $layout_dir/7_fill.def
