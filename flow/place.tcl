source flow/libraries.tcl
source flow/$level/settings.tcl

read_db $build_dir/3_pdn.odb
read_sdc constraints/${level}_func.sdc
source $platform/setRC.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* BUF*_ASAP7_75t_SL}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# PORT BUFFERS
buffer_ports

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -pad_left 0 -pad_right 0

# ELECTRICAL REPAIR
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_gate_cloning
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 -group_path_count 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build_dir/4_place.odb
