set ::env(LIB_CORNERS) "SS"
source flow/libraries.tcl

read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef

# The committed SDC sets its port delays against the register nearest the mean propagated clock arrival, chosen
# here at SS. The written file names that register as the delays' reference pin and needs no sdc.tcl.
set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -digits 3 -no_timestamp $::env(SDC_FILE)

# SETUP CHECKS AND WORST SLACK
# The check of the written file compares its own figures with these. In shift mode check_setup reports unconstrained
# endpoints with the committed SDC too, so the written file is held to the same report rather than to none.
sta::redirect_string_begin
check_setup -verbose
set setup_messages [sta::redirect_string_end]
foreach line [regexp -all -line -inline {^Warning: .*$} $setup_messages] {
  puts "check_setup $line"
}
foreach {side check} {max setup min hold} {
  foreach {paths scope} [list {} all [list -from [all_inputs]] inputs [list -to [all_outputs]] outputs] {
    set worst [lindex [find_timing_paths -path_delay $side {*}$paths] 0]
    set slack none
    if {$worst ne ""} {
      set slack [format %.3f [get_property $worst slack]]
    }
    puts "worst $check slack $scope $slack"
  }
}
