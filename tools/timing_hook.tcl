# time a gate's inputs one by one, as the sign-off timer does
set_joint_inputs 0
