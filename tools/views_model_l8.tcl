# mipgen_l8's timing models: laypnr times the inputs of a gate that carry one
# signal one by one, as OpenSTA does, so that the model matches flat timing in
# sta and in the sign-off command (laypnr's default, 1, times them as switching
# together); then the flow's script writes the model
set_joint_inputs 0
source [file join [file dirname [info script]] .. flow views_model.tcl]
