# The sign-off timer takes the inputs of a gate that carry one signal one at
# a time, and laypnr by default as switching together. The models are
# written the sign-off way, or the AHB decode paths read up to 25 ps slower.
set_joint_inputs 0
