# laypnr times the inputs of a gate that share a net as switching together. On run r43's layout that
# read hwdata's setup up to 11.3 ps and ray_valid's fall hold 1.04 ps above OpenROAD's flat timing, which
# sign-off and the model check use, so the models' late tables and checks are measured with them one by one.
set_joint_inputs 0
