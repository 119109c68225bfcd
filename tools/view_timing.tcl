# ============================================================================
# view_timing.tcl : laypnr's timer set to sign-off's delay model
# ============================================================================

# laypnr times the inputs of a gate that carry one signal as switching
# together (set_joint_inputs 1, its default), which shortens early delays.
# On the partition's tap_load hold path it took 6.0 ps off the B2 arc of
# an AO32x1 whose A2 and A3 share a net, so the hold view was 6 ps
# pessimistic against flat timing. Sign-off's timer takes each input
# alone, and the views are written the same way.
set_joint_inputs 0
