# Release 1.3 on revision B: a window access during a solve ends at once with SLVERR, and METAL_REVISION reads 1.
# Every gate comes from spare module 2, the nearest to the register bank's window decode in B, about 120 um east.

# WINDOW START GATED BY SOLVE_BUSY
# _33546_ gives the window access low-active. Its three loads take ~(access & ~solve_busy) instead, so that a
# blocked access is acknowledged by the bank's ordinary path, which answers a TABLE_DATA_LO read with 0.
net        eco_window_access
net        eco_window_start_n
connect    spare_m02_inv_0 A _33546_/Y
connect    spare_m02_inv_0 Y eco_window_access
connect    spare_m02_nand2_1 A eco_window_access
connect    spare_m02_nand2_1 B rebuffer9040/Y
connect    spare_m02_nand2_1 Y eco_window_start_n
connect    _33564_ B eco_window_start_n
connect    _65546_ A eco_window_start_n
connect    _65547_ B1 eco_window_start_n

# SLVERR FOR A BLOCKED ACCESS
# ack_error's set term becomes access ? (solve_busy & rst_n) : old term. The old term is 0 whenever the access
# is raw-high, because both window addresses are mapped. rebuffer9040 gives ~solve_busy and _33261_ ~rst_n.
net        eco_busy_out_of_reset
net        eco_ack_error_set
connect    spare_m02_nor2_2 A _33261_/Y
connect    spare_m02_nor2_2 B rebuffer9040/Y
connect    spare_m02_nor2_2 Y eco_busy_out_of_reset
connect    spare_m02_mux2_6 A0 _65734_/Y
connect    spare_m02_mux2_6 A1 eco_busy_out_of_reset
connect    spare_m02_mux2_6 S eco_window_access
connect    spare_m02_mux2_6 X eco_ack_error_set
connect    _65735_ B1 eco_ack_error_set

# HOLDING REGISTER KEPT
# The upper half of the write holding register loads on a TABLE_DATA_HI write only while no solve runs.
# _33480_ gives ~(address == TABLE_DATA_HI).
net        eco_holding_high_load
connect    spare_m02_a21oi_3 A1 u_solver.solve_busy$_DFFE_PP0P_/Q
connect    spare_m02_a21oi_3 A2 u_solver.solve_busy$_DFFE_PP0P_/Q
connect    spare_m02_a21oi_3 B1 _33480_/Y
connect    spare_m02_a21oi_3 Y eco_holding_high_load
connect    _40397_ A2 eco_holding_high_load

# METAL_REVISION 1
# Bit 0 moves from its tie-low driver to the tie-high cell beside it.
connect    u_regs.u_metal_revision.u_bit0_spare L_HI u_regs.u_metal_revision.u_bit0_drive/L_LO
disconnect u_regs.u_metal_revision.u_bit0_drive L_LO
