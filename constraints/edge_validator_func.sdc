# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# The configuration clock is the root clock passed by a gate in the clock and reset unit on every other cycle. That
# gate is the one whose enable register is loaded from cfg_phase, so it is found by tracing its enable back to the port.
set cfg_gate ""
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *clock_reset*] {
  foreach cell [get_fanin -to [get_pins -of_objects $gate -filter "lib_pin_name == ENA"] -flat -only_cells] {
    set data [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    if {![llength $data]} continue
    set sources [lmap pin [get_fanin -to $data -flat -startpoints_only] {get_full_name $pin}]
    if {"cfg_phase" in $sources} {
      set cfg_gate $gate
    }
  }
}
if {$cfg_gate eq ""} {
  error "no clock gate in the clock and reset unit is enabled from cfg_phase"
}

# The block's timing views are written without cfg_clk (timing_view set), because write_timing_model makes no arcs
# against a clock defined inside the block. clk then reaches the configuration registers through the gate, and the
# views time the AXI4-Lite ports against clk.
if {![info exists ::timing_view]} {
  # The gate passes one high phase of clk in every two periods, so the generated clock follows source edges 1, 2
  # and 5 and its falling edge stays where the gate puts it.
  create_generated_clock -name cfg_clk -source [get_ports clk] -master_clock clk -edges {1 2 5} \
    [get_pins -of_objects $cfg_gate -filter "lib_pin_name == GCLK"]
  set_clock_uncertainty -setup 30 [get_clocks cfg_clk]
  set_clock_uncertainty -hold 10 [get_clocks cfg_clk]
}

# CASE ANALYSIS
# Functional mode holds scan shifting and the test controls off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only, so they take twice the cell derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]

# DRIVERS AND LOADS
# The block's timing views are written without drivers (timing_view set), since write_timing_model would count the
# clock port's driver into every arc.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config $core
if {![info exists ::timing_view]} {
  set config [at_mean_arrival cfg_clk]
}

# Edge descriptors
set edge_in [get_ports {s_edge_tvalid s_edge_tdata*}]
set_input_delay {*}$core -max 400 $edge_in
set_input_delay {*}$core -min 0 $edge_in
set_output_delay {*}$core -max 400 [get_ports s_edge_tready]
set_output_delay {*}$core -min 0 [get_ports s_edge_tready]

# Grid load
set grid_in [get_ports {s_grid_tvalid s_grid_tdata* s_grid_tlast}]
set_input_delay {*}$core -max 550 $grid_in
set_input_delay {*}$core -min 0 $grid_in
set_output_delay {*}$core -max 550 [get_ports s_grid_tready]
set_output_delay {*}$core -min 0 [get_ports s_grid_tready]

# Results
set result_out [get_ports {m_result_tvalid m_result_tdata*}]
set_input_delay {*}$core -max 450 [get_ports m_result_tready]
set_input_delay {*}$core -min 0 [get_ports m_result_tready]
set_output_delay {*}$core -max 450 $result_out
set_output_delay {*}$core -min 0 $result_out

# AXI4-Lite
set axil_in [get_ports -filter "direction == input" s_axil_*]
set axil_out [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$config -max 1000 $axil_in
set_input_delay {*}$config -min 0 $axil_in
set_output_delay {*}$config -max 1000 $axil_out
set_output_delay {*}$config -min 0 $axil_out

# Clock phase from the clock controller
set_input_delay {*}$core -max 400 [get_ports cfg_phase]
set_input_delay {*}$core -min 0 [get_ports cfg_phase]

# Scan ports carry no data in this mode. Half a period either side keeps the chain ends timed.
set_input_delay {*}$core -max 500 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# A lane's scan inputs reach only the SI pins of its first chain flops, which scan_en at 0 deselects, but the lane's
# timing view keeps the SI setup checks, so they are false in this mode. The lane's rtl and equiv checks hold scan_en
# at 0 and prove that no register's next state reads a scan input, and the testbench drives the scan inputs at
# random. The hold checks stay.
set_false_path -setup -from [get_ports scan_in*] -to [get_pins u_lane*/scan_in*]

# RESETS
set resets [get_ports {rst_n cfg_rst_n}]
set_input_delay {*}$core 0 $resets

# Both resets assert asynchronously and reach only the first stage of a two-flop synchronizer. Bound the wire to it
# and drop the hold check, which has no meaning for an asynchronous edge.
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
