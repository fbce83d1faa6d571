# Issue engine constraints

# Times are in ps and loads in fF. func.sdc and shift.sdc set sdc_mode, and without it
# SIGNOFF_MODE selects the mode.
if {[info exists ::sdc_mode]} {
    set mode $::sdc_mode
} elseif {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "issue_engine.sdc: unknown mode $mode"
}
set shift [expr {$mode eq "shift"}]

# Core clock
create_clock -name core_clk -period [expr {$shift ? 10000 : 1111}] [get_ports core_clk]
set_clock_uncertainty -setup [expr {$shift ? 100 : 33}] [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Fabric clock
create_clock -name fabric_clk -period [expr {$shift ? 10000 : 3330}] [get_ports fabric_clk]
set_clock_uncertainty -setup 100 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# Propagate both once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan enable
if {$mode eq "func"} {
    # Hold scan_en at 0 so that only the functional path of each scan flop and clock gate is timed.
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
    # Hold scan_en at 1 so that the chains and the forced-open clock gates are timed.
    set_case_analysis 1 [get_ports scan_en]
}

# Port loads and drivers
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Budgets against the mean register clock arrival, the tester's 4 ns on every port in shift
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]
set tester 4000

# Hold at the ports against a zero budget. The routed ECO sets port_hold_margin
# to repair port paths with room for a top's flat timing, and nothing else does.
# In shift it applies to the scan ports alone, since that repair cannot see the
# functional setup of the other ports.
set port_hold [expr {[info exists ::port_hold_margin] ? -$::port_hold_margin : 0}]
set port_hold_func [expr {$shift ? 0 : $port_hold}]

# Datapath, east edge
set dp_budget [expr {$shift ? $tester : 444}]
set dp_inputs [get_ports {dp_done_valid dp_done_context*}]
set dp_outputs [get_ports {dp_admit_* dp_match0_* dp_match1_* dp_action_* dp_retire_*}]
set_input_delay {*}$core -min $port_hold_func $dp_inputs
set_input_delay {*}$core -max $dp_budget $dp_inputs
set_output_delay {*}$core -min $port_hold_func $dp_outputs
set_output_delay {*}$core -max $dp_budget $dp_outputs

# Memory crossbar, north edge
set mx_budget [expr {$shift ? $tester : 611}]
set mx_inputs [get_ports {mx_result0_* mx_result1_* mx_frame_start}]
set_input_delay {*}$core -min $port_hold_func $mx_inputs
set_input_delay {*}$core -max $mx_budget $mx_inputs

# Packet distributor, west edge
set pd_budget [expr {$shift ? $tester : 555}]
set pd_inputs [get_ports {pd_admit_valid pd_admit_id*}]
set pd_outputs [get_ports pd_admit_ready]
set_input_delay {*}$core -min $port_hold_func $pd_inputs
set_input_delay {*}$core -max $pd_budget $pd_inputs
set_output_delay {*}$core -min $port_hold_func $pd_outputs
set_output_delay {*}$core -max $pd_budget $pd_outputs

# AHB-Lite, west edge
set ahb_budget [expr {$shift ? $tester : 1500}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready ahb_hresetn}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -min $port_hold_func $ahb_inputs
set_input_delay {*}$fabric -max $ahb_budget $ahb_inputs
set_output_delay {*}$fabric -min $port_hold_func $ahb_outputs
set_output_delay {*}$fabric -max $ahb_budget $ahb_outputs

# Scan chains, south edge
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
if {$shift} {
    set_input_delay {*}$core -min $port_hold $scan_core_inputs
    set_input_delay {*}$core -max $tester $scan_core_inputs
    set_output_delay {*}$core -min $port_hold $scan_core_outputs
    set_output_delay {*}$core -max $tester $scan_core_outputs
    set_input_delay {*}$fabric -min $port_hold [get_ports {scan_in[7]}]
    set_input_delay {*}$fabric -max $tester [get_ports {scan_in[7]}]
    set_output_delay {*}$fabric -min $port_hold [get_ports {scan_out[7]}]
    set_output_delay {*}$fabric -max $tester [get_ports {scan_out[7]}]
} else {
    # Bound scan_in to the chain heads by one core period, because the tester drives it only in shift.
    set_max_delay 1111 -ignore_clock_latency -from $scan_inputs
    # Cut hold from scan_in, because the tester holds it static outside shift.
    set_false_path -hold -from $scan_inputs
    # Bound the chain tails to scan_out by one core period, because the tester reads it only in shift.
    set_max_delay 1111 -ignore_clock_latency -to $scan_outputs
    # Cut hold to scan_out, because the tester reads it only in shift.
    set_false_path -hold -to $scan_outputs
}

# Core reset
# Bound core_rst_n to its two-register synchronizer by one core period, because it is asynchronous at the port.
set_max_delay 1111 -ignore_clock_latency -from [get_ports core_rst_n]
# Cut hold from core_rst_n, because it is asynchronous at the port and has no hold relation.
set_false_path -hold -from [get_ports core_rst_n]

# Handshake between the clocks
# Bound the request and the held command into the core by one core period, because the clocks are asynchronous.
# The held command reaches the SRAMs' data, address and enable pins and the slot table, so the bound covers them too.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Bound the acknowledge and the held response back by one core period, because the clocks are asynchronous.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Cut hold into the core, because the asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Cut hold into the fabric side, because the asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# Derates on cells and wires
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10% early, because their views are typical only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
# Derate the SRAMs by 10% late, because their views are typical only.
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
