# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CELL GRID
# Rails on M1 and M2, M5 straps across them and M6 straps as the lane's supply pins, where the top lands its M7.
# Both strap layers run over the memories, whose obstructions stop at M4.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MEMORY GRID
# The memories' supply pins are M4 bars across their full width. M5 straps land on them.
define_pdn_grid -name memories -macro -cells {fakeram_256x64 fakeregfile_64x64} -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
