# laypnr, before a level's timing model is written: time the inputs of a gate
# that carry one signal one by one, as OpenSTA does, so that the model matches
# flat timing in sta and in the sign-off command (laypnr's default, 1, times
# them as switching together)
set_joint_inputs 0
