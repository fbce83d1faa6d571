# Pin placement

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    if {[llength $names] == 0} {
        error "pin_place: no port matches $patterns"
    }
    return $names
}

proc edge_span {low high} {
    return [format "%.3f-%.3f" $low $high]
}

# Action words leave beside the array, on the north part of the east edge
set array_south [lindex $array_box 1]
set_io_pin_constraint -region right:[edge_span $array_south $core_y1] \
    -pin_names [port_names {dp_action_*}]

# Match requests, completions, admissions and retirements south of them
set_io_pin_constraint -region right:[edge_span $core_y0 [expr {$array_south - 2.0}]] \
    -pin_names [port_names {dp_match* dp_done_* dp_admit_* dp_retire_*}]

# Crossbar results on the north edge, west of the array
set_io_pin_constraint -region top:[edge_span $core_x0 [expr {[lindex $array_box 0] - 2.0}]] \
    -pin_names [port_names {mx_*}]

# Distributor, program port and fabric clock on the west edge, above the
# descriptor copies
set_io_pin_constraint -region left:[edge_span [expr {$descriptor_top + 2.0}] $core_y1] \
    -pin_names [port_names {pd_* ahb_* fabric_clk}]

# Core clock, core reset and scan on the south edge
set_io_pin_constraint -region bottom:* \
    -pin_names [port_names {core_clk core_rst_n scan_*}]

# Place them on the layers of each edge
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks
