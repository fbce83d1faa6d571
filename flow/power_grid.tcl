# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, straps and the mesh up to the block pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10.0 -offset 2.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 10.0 -offset 2.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between M6 and M7, and between M8 and M9, break the
# cut spacing rules, so their cut pitch is set here.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Straps on M5 over each macro reach its M4 supply pins
define_pdn_grid -name macros -macro -cells {fakeram.*} -voltage_domains CORE \
    -halo 0
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Write the bump feed points for sign-off. Bumps of each rail stand on a
# 50 um grid, the two rails offset by half a pitch. Each bump feeds every M9
# strap of its net that passes under its pad, at three points along the strap.
proc m9_straps {block net_name} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin] [$wire yMax]]
        }
    }
    return $straps
}

set die [$block getDieArea]
set half_pad [um [expr {$bump_pad / 2}]]
set sources [open $layout_dir/power_sources.toml w]
puts $sources "# Bump feed points on M9, in um, written by flow/power_grid.tcl; commit a copy as signoff/power_sources.toml"
puts $sources "\[power\]"
foreach {net_name offset} [list VDD [expr {$bump_pitch / 2}] VSS $bump_pitch] {
    set points {}
    set straps [m9_straps $block $net_name]
    for {set bump_x [um $offset]} {$bump_x < [$die xMax]} {incr bump_x [um $bump_pitch]} {
        for {set bump_y [um $offset]} {$bump_y < [$die yMax]} {incr bump_y [um $bump_pitch]} {
            foreach strap $straps {
                lassign $strap x y0 y1
                if {abs($x - $bump_x) > $half_pad} {
                    continue
                }
                foreach step {-1 0 1} {
                    set y [expr {$bump_y + $step * $half_pad * 3 / 4}]
                    if {$y >= $y0 && $y <= $y1} {
                        lappend points [format {["M9", %.3f, %.3f]} [dbu $x] [dbu $y]]
                    }
                }
            }
        }
    }
    if {[llength $points] == 0} {
        error "power_grid: no bump reaches an M9 strap of $net_name"
    }
    puts $sources "sources.$net_name = \[[join $points {, }]\]"
    puts "power_grid: [llength $points] feed points on $net_name"
}
close $sources
