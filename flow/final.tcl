set ::env(LIB_CORNERS) "SS"
source flow/libraries.tcl
source flow/$level/settings.tcl

# A level with an ECO stage is finished from the ECO's database.
set routed 6_2_route
if {[file exists flow/$level/eco.tcl]} {
  set routed 6_3_eco
}
read_db $build_dir/$routed.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]

# FILL
# Filler cells carry only the M1 rails, so they go in after routing without touching a wire.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
check_placement
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# NET NAMES
# insert_buffer gives a buffer and its output net the same name, and a SPEF reader then takes the net's nodes
# (NET:1) for pins of that instance. Such nets take a suffix.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/6_final.v

# PARASITICS
# The platform has one set of extraction rules, used at every corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef

# REPORTS
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 -group_path_count 3
report_checks -path_delay min -format full_clock_expanded -digits 1 -group_path_count 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
