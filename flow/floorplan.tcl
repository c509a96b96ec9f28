source flow/libraries.tcl
source flow/$level/settings.tcl

read_verilog $build_dir/1_synth.v
link_design $level
read_sdc constraints/${level}_func.sdc
source $platform/setRC.tcl

# DIE AND ROWS
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# MACROS
source flow/$level/macros.tcl

# TAPS AND KEEP-OUTS
# Rows are cut a halo wide around every macro, and every row end gets a tap.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
source flow/$level/pins.tcl

report_design_area
write_db $build_dir/2_floorplan.odb
