# inputs of a gate on one net are timed one by one, as a top times the view
set_joint_inputs 0
