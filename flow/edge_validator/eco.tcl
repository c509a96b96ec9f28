# ECO TARGETS
# As in the lane. The hold margin also covers the top's paths into the lanes, which sign-off times against the lanes'
# own views as this stage does, and which the routed trunk's slew moved by up to 60 ps after the last repair (run T10).
set eco_hold_margin 10
set eco_setup_margin 20
set eco_slew_margin 0.1
set eco_clock_slew_limit 55

# Registers that hang on a branch of the tree get a buffer of this size beside them.
set eco_clock_leaf_buffer BUFx4_ASAP7_75t_L
