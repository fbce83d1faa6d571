# ERROR.credit_overflow on spare cells

# Spare groups: slot_table_02 beside the credit count, ctx_manager_02 beside
# the loader's ERROR bits and read path. Each gate line names a free spare
# and its pins' nets. A net that does not exist yet is declared first.

net u_action_queue.err_credit_overflow
net err_credit_overflow
net u_prog_loader.error_clear_n[7]
net u_prog_loader.error_hold_n[7]
net u_prog_loader.error_next[7]
net u_prog_loader.error_next_n[7]
net u_prog_loader.error_q[7]
net u_prog_loader.error_q_n[7]
net u_prog_loader.error_read_n
net u_prog_loader.read_data_n[7]
net u_prog_loader.read_data[7]

# Set: a credit returns while the count reads 131
gate spare_slot_table_02_nor2_0 A=_007756_ B=_018296_ Y=u_action_queue.err_credit_overflow
gate spare_slot_table_02_buf4_0 A=u_action_queue.err_credit_overflow Y=err_credit_overflow

# Next state: reset, set, clear by a write of 1, hold
gate spare_ctx_manager_02_nand2_0 A=_048551_ B=_021922_ Y=u_prog_loader.error_clear_n[7]
gate spare_ctx_manager_02_aoi22_0 A1=err_credit_overflow A2=err_credit_overflow B1=u_prog_loader.error_q[7] B2=u_prog_loader.error_clear_n[7] Y=u_prog_loader.error_hold_n[7]
gate spare_ctx_manager_02_nor2_0 A=net11175 B=u_prog_loader.error_hold_n[7] Y=u_prog_loader.error_next[7]
gate spare_ctx_manager_02_inv1_0 A=u_prog_loader.error_next[7] Y=u_prog_loader.error_next_n[7]

# Register on the leaf of ERROR bits 4 and 5, out of scan
gate spare_ctx_manager_02_sdfh_0 CLK=clknet_leaf_49_core_clk D=u_prog_loader.error_next_n[7] QN=u_prog_loader.error_q[7]

# Read: bit 7 of an allowed ERROR read joins the response's bit 7
gate spare_ctx_manager_02_nand2_1 A=_047054_ B=_040658_ Y=u_prog_loader.error_read_n
gate spare_ctx_manager_02_inv1_1 A=u_prog_loader.error_q[7] Y=u_prog_loader.error_q_n[7]
gate spare_ctx_manager_02_inv4_0 A=_052397_ Y=u_prog_loader.read_data_n[7]
gate spare_ctx_manager_02_oai22_0 A1=u_prog_loader.error_read_n A2=u_prog_loader.error_q_n[7] B1=u_prog_loader.read_data_n[7] B2=u_prog_loader.read_data_n[7] Y=u_prog_loader.read_data[7]
rewire _096801_ A3 u_prog_loader.read_data[7]
