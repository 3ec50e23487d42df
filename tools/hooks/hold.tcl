# laypnr's hold repair: options of its own

# With a hold margin of zero or more, laypnr's repair also pads ends that
# already meet the margin, by up to 15 ps. Only the ends under the margin
# are repaired here.
set ::hold_repair_options {-hold_missed_only}
