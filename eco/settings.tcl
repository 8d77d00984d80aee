# ECO settings

# Spare cells of the cluster beside the sequencer, 180 um west of the root gate on its row
set eco_mux spare_19_mux2_1_0
set eco_tie_high spare_19_tiehi_0

# Cell and pin that take the new test enable
set eco_gate u_core_gate.u_cell
set eco_gate_pin SCE

# Net between the spare and the gate
set eco_net_name eco_root_test_enable

# Masks that the touched nets' new wires keep off, and the room left around their existing wires there
set eco_held_layers {Metal4 Metal5}
set eco_blockage_clearance 1.0
