# The router's own settings for the hand-off timing models. flow/views.tcl sources this file; another
# router needs its own version of this proc.

# Inputs of a gate that carry one signal are timed one by one, as sign-off's timer does. The router's
# default times them as switching together, which hastens early edges and left hold arcs at some
# register inputs 6 to 7 ps apart from the flat timing.
proc time_inputs_as_signoff {} {
    set_joint_inputs 0
}
