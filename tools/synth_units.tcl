# the synthesis script with the units kept apart, for cells and area by unit; the netlist is for
# counting only
set_keep_hierarchy lane slab_test node_fetch leaf_port bank scheduler ray_port result_port ahb_regs tap bist
source [file join [file dirname [info script]] synth.tcl]
