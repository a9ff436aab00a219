# Inputs of a gate that share one net are timed one at a time, as OpenSTA times them in the
# block's check and in sign-off. Timed as switching together, an AO332 on the axil_arvalid path
# was 17 ps slower at SS than in the block.
set_joint_inputs 0
