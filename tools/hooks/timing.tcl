# laypnr's timer: settings of its own for flat timing

# laypnr times the inputs of a gate that carry one signal as switching
# together, and OpenSTA, which sign-off runs, times them one at a time, as
# the kit's tables were characterized. With scan_en held low the copies of
# the core reset all carry one signal, and the OR gates that join them then
# read up to 20 ps faster at FF.
set_joint_inputs 0
set ::timer_inputs_one_at_a_time 1
