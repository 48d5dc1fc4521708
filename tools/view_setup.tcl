# ==============================================================================
# view_setup.tcl : layout tool settings of the timing model sessions
# ==============================================================================

# Inputs of one gate that share a net are timed one at a time, as sign-off
# times them. Timed as switching together, they give faster early delays than
# sign-off does, and the model then asks more hold at the ports behind them.
set_joint_inputs 0
