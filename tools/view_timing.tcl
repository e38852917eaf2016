# The sign-off times the inputs of a gate that carry one signal one at a time, and laypnr by
# default as switching together, which made the slow view's res_ready setup check 10 ps longer
# than the sign-off's path. The views are timed as the sign-off times the block.
set_joint_inputs 0
