# Constraints with a 150 ps core clock, which no coarse gate's enable can meet

set sdc_mode func
source [file join [file dirname [info script]] ../../constraints/issue_engine.sdc]
create_clock -name core_clk -period 150 [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]
