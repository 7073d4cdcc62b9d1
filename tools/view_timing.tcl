# ----------------------------------------------------------------------------
# view_timing.tcl   Timer setting of the hand-off sessions
# ----------------------------------------------------------------------------
# laypnr times the inputs of a gate that carry one signal as if they switch
# together. On the worst SS path that read 6.4 ps more delay than the
# sign-off timer, and the SS model asked for a 686.4 ps period. The views
# are timed input by input, as sign-off times the block.
set_joint_inputs 0
