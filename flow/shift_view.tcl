set ::env(LIB_CORNERS) "SS FF"
source flow/libraries.tcl

read_db $::env(VIEW_ODB)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc constraints/${level}_shift.sdc
write_sdc -digits 3 -no_timestamp $::env(VIEW_SDC)
