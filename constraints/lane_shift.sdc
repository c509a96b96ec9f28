# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# CASE ANALYSIS
# Shift mode opens every clock gate through its test enable and puts the design in test.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only, so they take twice the cell derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival scan_clk]

# The top gives each shift path 4 ns on either side of the lane boundary, as it does at its own ports.
set inputs [get_ports -filter "direction == input && name != clk" *]
set_input_delay {*}$shift -max 4000 $inputs
set_input_delay {*}$shift -min 0 $inputs
set_output_delay {*}$shift -max 4000 [all_outputs]
set_output_delay {*}$shift -min 0 [all_outputs]
