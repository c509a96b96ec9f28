set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set strip_south [expr {round($lane_south + [lindex [master_size lane] 1] + $strip_gap)}]
set strip_north [expr {round([[$block getCoreArea] yMax] / double($dbu)) - 2}]
set middle [expr {round($die_width / 2)}]

proc port_names {patterns} {
  return [lmap port [get_ports $patterns] {get_full_name $port}]
}

# WEST AND EAST
# Stream ports face the strip's ends: edge descriptors and grid beats at the queue and loader, results at the buffer.
set_io_pin_constraint -region left:$strip_south-$strip_north -pin_names [port_names {s_edge_* s_grid_*}]
set_io_pin_constraint -region right:$strip_south-$strip_north -pin_names [port_names m_result_*]

# NORTH
# The clock enters at the middle, where the clock gates head the trunk to the lanes, with the top's own test pins
# just west of it.
# The AXI4-Lite pins are spread evenly east of the clock, over the configuration registers. Packed by place_pins
# into 10 um beside the clock, they and the sine table crowded the middle of the strip, where global routing
# overflowed (runs T5 to T7).
set_io_pin_constraint -region top:[expr {$middle - 4}]-[expr {$middle + 4}] -pin_names {clk rst_n cfg_rst_n cfg_phase}
set own_test_pins {scan_en test_mode}
foreach chain {16 17 18 19} {
  lappend own_test_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -region top:[expr {$middle - 40}]-[expr {$middle - 6}] -pin_names $own_test_pins

set tracks [$block findTrackGrid [[$block getTech] findLayer $pin_layer]]
lassign [$tracks getGridPatternX 0] track_origin track_count track_step
set track_offset [expr {$track_origin / double($dbu)}]
set track_pitch [expr {$track_step / double($dbu)}]
set die_north [expr {[[$block getDieArea] yMax] / double($dbu)}]
set pin_width 0.024
set pin_length 0.084

# A lane's chains end on the north edge straight above the lane's own scan pins. Placed beside the clock, the chain
# from lane 3 crossed half the strip and gave run T8's worst placed path (scan_out[13]).
foreach lane [lsort -dictionary [lmap inst [get_cells u_lane*] {get_full_name $inst}]] {
  set index [string range $lane end end]
  set inst [$block findInst $lane]
  foreach direction {scan_in scan_out} {
    for {set chain 0} {$chain < 4} {incr chain} {
      set box [[$inst findITerm "$direction\[$chain\]"] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set track [expr {round(($x - $track_offset) / $track_pitch)}]
      place_pin -pin_name "$direction\[[expr {4 * $index + $chain}]\]" -layer $pin_layer \
        -location [list [expr {$track_offset + $track * $track_pitch}] [expr {$die_north - $pin_length / 2}]] \
        -pin_size [list $pin_width $pin_length] -force_to_die_boundary
    }
  }
}

set names [port_names s_axil_*]
set west [expr {$middle + 6}]
set step [expr {($axil_span - 6) / double([llength $names])}]
set index 0
foreach name $names {
  set track [expr {round(($west + ($index + 0.5) * $step - $track_offset) / $track_pitch)}]
  place_pin -pin_name $name -layer $pin_layer -location [list [expr {$track_offset + $track * $track_pitch}] \
    [expr {$die_north - $pin_length / 2}]] -pin_size [list $pin_width $pin_length] -force_to_die_boundary
  incr index
}

place_pins -hor_layers {M4 M6} -ver_layers $pin_layer -min_distance 0.096 -corner_avoidance 2 -exclude bottom:* \
  -exclude top:[expr {$middle + 6}]-[expr {$middle + $axil_span}]

