source flow/libraries.tcl
source flow/$level/settings.tcl

read_db $build_dir/4_place.odb
read_sdc constraints/${level}_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# ABSTRACT AND TIMING VIEW
# Taken from placement with ideal clocks until the lane is routed, so the top's figures against it are estimates.
set view $::env(VIEW)
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
write_timing_model -library_name ${level}_$view -cell_name $level $build_dir/${level}_$view.lib
