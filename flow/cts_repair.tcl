# OpenSTA binds the scenes of define_corners to the mode that exists when the libraries are read, and drops an
# unnamed mode as soon as another is made, so the functional mode is named first.
set_mode func
set ::env(LIB_CORNERS) "SS FF"
source flow/libraries.tcl
source flow/$level/settings.tcl

read_db $build_dir/5_1_tree.odb

# SHIFT MODE
# Hold repair also times shift mode, in which the tester drives the resets as data into the synchronizers' first
# stages (run T12: -51.4 ps into u_core_reset_sync at SS). The port budgets' sdc.tcl can't measure a clock while
# another mode has clocks, so shift mode reads a view of its SDC written in a session of its own. The wire RC is kept
# per scene, so every scene is defined before it is set.
set ::env(VIEW_ODB) $build_dir/5_1_tree.odb
set ::env(VIEW_SDC) $build_dir/5_cts_shift.sdc
exec openroad -exit -no_init -threads $::env(NUM_THREADS) flow/shift_view.tcl > $build_dir/5_cts_shift.log 2>@1
set_mode shift
foreach corner $corners {
  define_scene ${corner}_shift -mode shift -liberty [dict get $liberty_files $corner]
}
sta::set_cmd_scene [sta::find_scene [lindex $corners 0]]

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]

# SDC commands go to the mode of the command scene, which set_mode does not change.
sta::set_cmd_scene [sta::find_scene [lindex $corners 0]_shift]
read_sdc $::env(VIEW_SDC)
sta::set_cmd_scene [sta::find_scene [lindex $corners 0]]
estimate_parasitics -placement

# TIMING REPAIR
# Scan enable is freed for this repair, so that the scan paths between neighbouring flops get their hold buffers.
# Setup first, then hold with a margin for extraction and for the top's reading of the lane. Test mode stays off,
# since it only takes the resets past their synchronizers. Freed, it would put every reset flop of the top behind the
# reset pins' 1 ns bound through the synchronizers' bypass muxes.
set test_controls [get_ports scan_en]
unset_case_analysis $test_controls

# Shift mode gives scan_en 4 ns to the clock gates' test enables. Freed here, it would be held to a functional cycle
# from a port budget that does not apply to it, so the repair leaves those paths out.
set_false_path -from [get_ports scan_en] -to [get_pins -hierarchical */SE -filter "direction == input"]
# Cells that the tree's legalization pushed aside can leave long wires behind (five pins up to 805 ps of slew on the
# top in run T6), so such a level repairs slew and capacitance first.
if {"design" in $repair_after_tree} {
  repair_design
}
if {"setup" in $repair_after_tree} {
  repair_timing -setup -skip_gate_cloning -repair_tns 100
}
if {"hold" in $repair_after_tree} {
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
  set_dont_use [get_lib_cells $hold_cells]
}
set_case_analysis 0 $test_controls
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 -group_path_count 3
report_checks -path_delay min -format full_clock_expanded -digits 1 -group_path_count 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_connect
write_db $build_dir/5_cts.odb
