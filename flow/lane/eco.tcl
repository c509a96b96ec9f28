# ECO TARGETS
# Each repair aims below the specification's limit by a margin. The hold margin covers the difference between this
# stage's extraction and sign-off's (up to 4 ps at the fast corner in run L5) and the top's reading of the lane.
set eco_hold_margin 10
set eco_setup_margin 20
set eco_slew_margin 0.1
set eco_clock_slew_limit 55

# Clock pin slew is judged at the slowest corner, where the memories' clock buffers are weakest. Registers that hang
# on a branch of the tree get a buffer of this size beside them.
set eco_clock_leaf_buffer BUFx4_ASAP7_75t_L
