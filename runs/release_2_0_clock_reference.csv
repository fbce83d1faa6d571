# Written by scripts/clock_reference.py write (make clock-reference) from the views of the layout with final DEF e98ba57a1a421b53, commit f0418b2.
# Rising clock arrival from the clock pin in each corner's model session: the reference register's
# early and late as timed, and midway between them without the derates, as the models' tree paths.
corner,clock,register,early_ps,late_ps,reference_ps,model_shortest_ps,model_longest_ps
SS,core_clk,u_desc_store.desc_table_onehot[62]$_DFFE_PP_/CLK,343.79,399.68,371.27,247.50,434.82
SS,fabric_clk,u_ahb_slave.addr_q[10]$_DFFE_PP_/CLK,109.84,129.35,119.41,97.67,129.02
TT,core_clk,u_scoreboard.g_ctx[15].pending_q[54]$_SDFFE_PP0P_/CLK,261.38,298.87,279.89,191.75,332.00
TT,fabric_clk,u_ahb_slave.cmd_wdata_q[20]$_DFFE_PP_/CLK,80.52,94.11,87.19,72.02,94.02
FF,core_clk,u_action_queue.storage_q[2][13]$_DFFE_PP_/CLK,209.50,245.10,226.98,159.61,280.89
FF,fabric_clk,u_ahb_slave.cmd_wdata_q[5]$_DFFE_PP_/CLK,63.80,74.26,68.94,57.60,74.18
