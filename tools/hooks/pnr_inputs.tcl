# Router settings for gate inputs on one net

# Time the inputs of a gate that share one net one at a time, as sign-off does
set_joint_inputs 0
