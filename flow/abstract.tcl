source flow/libraries.tcl
source flow/$level/settings.tcl

read_db $build_dir/6_final.odb

# The view is written without the input drivers, which write_timing_model would count into every arc.
set ::clock_tree_built 1
set ::timing_view 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef

# INPUT SLEW
# The view's setup and hold times are single values, so the slew at a data input is stated as a limit, a third of
# the cells' own. Setup is written at that limit and hold at an ideal edge, which bounds both for any slew that the
# parent keeps within it. Run T11's top, blind to its lanes' input slew, reached 1,422 ps at lane 0's sphere write
# data, and flat timing missed setup there by 307 ps while the top's own view of that path met it.
set view_input_slew 100
set data_inputs [get_ports -filter "direction == input" *]
set data_inputs [lmap port $data_inputs {
  if {[get_full_name $port] in {clk VDD VSS}} continue
  set port
}]
set_input_transition -max $view_input_slew $data_inputs
set_input_transition -min 0 $data_inputs

# ABSTRACT AND TIMING VIEW
set view $::env(VIEW)
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
set library $build_dir/${level}_$view.lib
write_timing_model -library_name ${level}_$view -cell_name $level $library.part

set channel [open $library.part]
set text [read $channel]
close $channel
set limited 0
set pattern {(\n(\s+)pin\("([^"]+)"\) \{\n\s+direction : input;\n)}
foreach {match head indent name} [regexp -all -inline $pattern $text] {
  if {$name in {clk VDD VSS}} continue
  set text [string map [list $match "$head$indent  max_transition : $view_input_slew;\n"] $text]
  incr limited
}
if {$limited != [llength $data_inputs]} {
  error "max_transition went on $limited pins of the view, against [llength $data_inputs] data inputs"
}
set channel [open $library w]
puts -nonewline $channel $text
close $channel
file delete $library.part
puts "$library: $limited data inputs limited to $view_input_slew ps"
