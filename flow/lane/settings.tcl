# FLOORPLAN
# 1:1.2 rectangle holding 12,400 um2 of memories and about 6,000 um2 of cells at 52%
set die_area {0 0 172.044 205.74}
set core_area {1.08 1.08 170.964 204.66}
set utilization_target 52.0
set utilization_tolerance 5.0
set macro_halo 2.0

# PINS
set pin_layer M5
set pin_sides {
  * north
}

# POWER GRID
# Full load is about 19 mW in 0.035 mm2, and the lane may drop 0.6%. A 5.4 um pitch gives each memory's M4 bars
# three M5 straps.
set m5_pitch 5.4
set m6_pitch 5.4

# PLACEMENT
set place_density 0.60

# ROUTING
set min_routing_layer M2
set max_routing_layer M6

# SCAN
set scan_chains 4
