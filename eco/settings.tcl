# ECO settings

# Spare cells of the cluster beside the control unit
set eco_send_or spare_17_or2_1_0
set eco_ready_nand spare_17_nand2_1_0
set eco_next_nand spare_17_nand2_1_1
set eco_next_inv spare_17_inv_1_0

# Cells of release 1.5 that the change reaches, found by name and checked by master and connection
set eco_reset_flop {u_control.core_reset_q$_DFF_PN0_}
set eco_ready_flop {u_control.ahb_hreadyout$_DFF_PN1_}
set eco_hold_gate u_crossing.u_hold_gate.u_cell

# Input of the NAND2 that drives the hold gate's enable and takes the complement of budget_done (the other
# takes the complement of the resend strobe)
set eco_send_nand_pin B

# New nets
set eco_send_net eco_budget_send_term
set eco_ready_net eco_ready_term
set eco_next_net eco_ready_next_n
set eco_flop_net eco_ready_next

# Masks that the touched nets' new wires keep off, and the room left around their existing wires there
set eco_held_layers {Metal4 Metal5}
set eco_blockage_clearance 1.0
