# gate inputs on one net
# laypnr times the inputs of a gate that share a net as switching together,
# and OpenSTA, which signs the block off flat, takes them one at a time. The
# models are written as OpenSTA times the block, so that a model and the flat
# sign-off agree at the ports (run V17 found up to 41 ps apart otherwise).
set_joint_inputs 0
