# Issue engine synthesis

# Take the settings from make
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)
file mkdir $out

# Read a list file, one entry a line
proc read_list {path} {
    set channel [open $path]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    return $lines
}

# Bar cells without a scan twin, async and latch cells, and the platform's weak sizes
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*
    ICG*DC_ASAP7*
}

# Read the SS cells, RVT first for the units
read_liberty -dont_use $dont_use $::env(SYNTH_CELL_LIBS)

# Read the SRAM views last, in ns and pF
read_liberty [read_list $::env(KIT_DIR)/macro_lib.txt]

# Read the technology, cells and macros for wire estimates
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach tag $::env(SYNTH_LEF_TAGS) {
    read_lef -library $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef -library [read_list $::env(KIT_DIR)/macro_lef.txt]

# Read the RTL
set include_args {}
foreach dir $::env(SYNTH_INCLUDES) {
    lappend include_args -include $dir
}
read_rtl -top $top -parameter CONTEXTS=$::env(CONTEXTS) {*}$include_args {*}[read_list $::env(SYNTH_FILES)]

# Keep every register and its polarity for the scan swap and the equivalence check
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Infer fine clock gates below the coarse ones
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)

# Read the functional constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Give the clocks zero network latency, because the port budgets count from the mean register
# arrival. Without it the estimate credits inputs with the depth of the clock tree.
set_clock_latency 0 [all_clocks]

# Build, keeping the stages and hints for the equivalence check
synthesize -stages $out/stages
write_hints $out/stages

# Write the netlist and the reports
write_netlist -flat $out/$top.v
write_register_record -flat $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_estimate -path_count 20 > $out/estimate.rpt
report_checks -path_count 20 -group_path_count 5 > $out/timing.rpt
report_checks -path_count 1000 -format end > $out/endpoints.rpt
report_wns -max > $out/wns.rpt
report_tns -max >> $out/wns.rpt
