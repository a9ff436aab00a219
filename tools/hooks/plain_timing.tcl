# timing as sign-off reads it, on tables alone, without the crosstalk aim that the database keeps
set_signoff_aim -off
set_signoff_parts -reset
# inputs of a gate that share one net switch one at a time, as OpenSTA times them
set_joint_inputs 0
