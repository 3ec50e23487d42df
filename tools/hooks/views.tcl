# laypnr's timer: settings of its own for the timing views

# laypnr times the inputs of a gate that carry one signal as switching
# together, and OpenSTA, which sign-off runs, times them one at a time. A
# model written the first way missed the extracted netlist by up to 10 ps
# wherever one net drives two pins of a gate (AO32, AO221, OA332).
set_joint_inputs 0
