set block [ord::get_db_block]
set middle [expr {round([[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron]) / 2)}]

proc port_names {patterns} {
  return [lmap port [get_ports $patterns] {get_full_name $port}]
}

# NORTH EDGE GROUPS
# West to east as the top's strip runs: grid loader and sphere writes over the west channel, where the sphere
# memories are, the clock at the middle, and frame broadcast over the east channel with the frame memories. The
# collector's records and test come last.
set_io_pin_constraint -region top:2-[expr {$middle - 42}] -pin_names [port_names grid_write_*]
set_io_pin_constraint -region top:[expr {$middle - 42}]-[expr {$middle - 3}] \
  -pin_names [port_names {sphere_write_* grid_origin* link_sphere_count*}]
set_io_pin_constraint -region top:[expr {$middle - 2}]-[expr {$middle + 2}] -pin_names {clk reset wake}
set_io_pin_constraint -region top:[expr {$middle + 3}]-[expr {$middle + 50}] -pin_names [port_names frame_*]
set_io_pin_constraint -region top:[expr {$middle + 50}]-[expr {$middle + 56}] -pin_names [port_names {cancel_* release_*}]
set_io_pin_constraint -region top:[expr {$middle + 56}]-[expr {$middle + 70}] -pin_names [port_names {record_* busy}]
set_io_pin_constraint -region top:[expr {$middle + 70}]-[expr {$middle + 77}] -pin_names [port_names {scan_* test_mode}]

place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 0.096 -corner_avoidance 2 \
  -exclude left:* -exclude right:* -exclude bottom:*
