# NORTH EDGE GROUPS
# West to east as the top's strip runs: grid loader, configuration, clock and frame broadcast from the middle,
# collector and test to the east.
set_io_pin_constraint -region top:2-50 -pin_names [lmap port [get_ports grid_write_*] {get_full_name $port}]
set_io_pin_constraint -region top:50-82 -pin_names [lmap port [get_ports {sphere_write_* grid_origin* link_sphere_count*}] {get_full_name $port}]
set_io_pin_constraint -region top:84-88 -pin_names {clk reset wake}
set_io_pin_constraint -region top:88-132 -pin_names [lmap port [get_ports frame_*] {get_full_name $port}]
set_io_pin_constraint -region top:132-140 -pin_names [lmap port [get_ports {cancel_* release_*}] {get_full_name $port}]
set_io_pin_constraint -region top:140-160 -pin_names [lmap port [get_ports {record_* busy}] {get_full_name $port}]
set_io_pin_constraint -region top:160-170 -pin_names [lmap port [get_ports {scan_* test_mode}] {get_full_name $port}]

place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 0.096 -corner_avoidance 2 \
  -exclude left:* -exclude right:* -exclude bottom:*
