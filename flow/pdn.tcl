source flow/libraries.tcl
source flow/$level/settings.tcl

read_db $build_dir/2_floorplan.odb

source flow/$level/pdn.tcl

check_power_grid -net VDD
check_power_grid -net VSS
write_db $build_dir/3_pdn.odb
