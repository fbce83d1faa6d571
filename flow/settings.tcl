# Layout settings

# Design
set design issue_engine
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set thread_count 8

# Floorplan
set start_utilization 0.53
set core_aspect 1.5

# Outline frozen at RTL freeze from the trial placement, which sized the core
# from 53% of 9,087 um2 of cells and 14,348 um2 of macros (runs/place.rst)
set frozen_core_width 171.666
set frozen_core_height 257.040
set core_margin 2.16
set pin_table_file [file join [file dirname [info script]] pins.txt]

# Macros
set macro_halo_x 2.0
set macro_halo_y 2.16
set array_channel 10.0
set array_back_gap 2.16
set array_bank_gap 4.56
set array_east_strip 15.0
set descriptor_gap 2.88

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_pitch 25.0

# Power grid
set bump_pitch 50.0
set bump_pad 16.0

# Scan
set scan_core_chains 7
set scan_fabric_chain 7
# A chain link longer than this (x plus y, um) is driven by a buffer
set scan_link_reach 40.0

# Placement
set place_density 0.62

# Clock tree
# A fine gate drives its registers as a leaf of the tree where they lie
# within this span (x plus y, um), and keeps a tree below it otherwise.
set fine_gate_reach 60.0
# Clock slew at the registers at SS that a clock gate may give, for the
# specification's 45 ps aim at TT (ps); the routed ECO gives a gate over it a stronger cell
set clock_slew_aim_ss 57.0
# A free leaf with this many pins or fewer joins the nearest free leaf
# within this distance (x plus y, um) and this difference in arrival (ps)
set leaf_merge_pins 4
set leaf_merge_distance 40.0
set leaf_merge_skew 8.0

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# Cells the repair steps may not add
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_SL}

# Routed ECO: a port register later than this after the mean clock
# arrival (ps) gets LVT clock gates, and a scan flop's load farther than
# this (x plus y, um) hangs on a buffer beside the flop
set port_gate_limit 40.0
set weak_driver_reach 50.0

# Hold buffers are taken out after the functional hold repair wherever the
# worst hold slack through one, less its delay, keeps this much (ps): the
# repair's 8 ps margin and 4 ps for the wires of the nets joined again
set hold_trim_floor 12.0
# Delay cells that hold repair may add
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
    HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Time the functional mode. The merged mode times scan_en into every scan
# flop at the port budget, which pulls repair towards that net, and the scan
# inputs of the chains are timed for hold in either mode.
set sdc_mode func
