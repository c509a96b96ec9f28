# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M7 PHASE
# The IR analysis draws a lane's current at the middle of each of its M6 supply pins, so one M7 pair straddles the
# middle of every lane. The pitch divides the lane pitch, which puts every lane in the same phase.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_west [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set lane_middles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lane"} {
    set box [$inst getBBox]
    lappend lane_middles [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
if {[llength $lane_middles] != 4} {
  error "expected four lanes, found [llength $lane_middles]"
}
set m7_offset [expr {fmod([lindex [lsort -real $lane_middles] 0] - ($m7_width + $m7_spacing) / 2 - $core_west, $m7_pitch)}]
foreach middle $lane_middles {
  set phase [expr {fmod($middle - ($m7_width + $m7_spacing) / 2 - $core_west, $m7_pitch)}]
  if {abs($phase - $m7_offset) > 0.01} {
    error "lane at x = $middle is off the M7 pitch by [expr {$phase - $m7_offset}] um"
  }
}

# CELL GRID AND MESH
# Rails and M5 and M6 straps in the strip and the channels, cut at the lanes by their obstructions. M7 straps run
# over everything and land on the lanes' M6 pins. M8 and M9 carry VDD and VSS straps side by side at the layers'
# widest, and the M9 straps are the block's supply pins under the bumps.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] -pitch $m8_pitch \
  -offset 1.0

# Every bump column falls midway between a VSS and a VDD strap, so a pad of either net covers three of its straps.
# Each layer is one stripe set: pdngen drops a strap that comes within twice the wide-metal spacing of a strap from
# another set, even one of its own net.
set m9_offset [expr {fmod($bump_offset - $m9_pitch / 4 - $core_west, $m9_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] -pitch $m9_pitch \
  -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays between M6 and M7 and between M8 and M9 break the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# LANE GRID
define_pdn_grid -name lanes -macro -cells lane -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}

# MEMORY GRID
define_pdn_grid -name memories -macro -cells {fakeram7_64x256 fakeram7_256x32} -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
