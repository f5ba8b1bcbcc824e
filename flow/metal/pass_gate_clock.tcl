# Clock of the pass-through mode register

# Hang the clock gate of u_vector_store.frame_pass_through on the map root's leaf that clocks the label map's
# macro gate, 8 um away and the latest leaf of that root within 400 um. On its old net, the leaf ahead of the
# gated branches, the register was clocked 0.26 ns before the earliest register of release 1.0 (2.055 against
# 2.314 ns in the clock report of r12, slow corner); from this leaf it arrives with that earliest register.
# The registers that it exchanges data with (held_code in u_ahb_regs, hold_field and slot_flagged in
# u_vector_store) arrive 0.14 to 0.21 ns later still, but the leaves of the map root that match them lie 430 um
# and more to the east.
move_pin u_vector_store.u_pass_gate.u_cell CLK clknet_leaf_13__2309_
