# LONG CLOCK WIRES
# The builder's buffers stand at the middle of their loads on placement estimates, where a far load's wire looks short.
# Routed on run T26, the kinematics engine's leaf 15 took 123.3 ps of slew over 37.6 ps of wire from its BUFx24 parent,
# and its registers came last on the die (630.1 ps at SS). Five registers at the far end of another leaf of that gate
# reached 66.7 ps at TT against sign-off's 60 ps, which no size of their leaf mends. Every load of the tree below the
# branches that lies further than clock_repeat_span from its driver and sees more than clock_tree_slew_limit (a
# register, clock_far_register_slew) on the global routes gets a repeater before the branches are balanced. A buffer load gets one halfway along its wire. The
# far registers of a leaf get a copy of the leaf at their centre on the leaf's input, so that they keep its depth; a
# unit gate's far registers get a buffer below the gate, since a copy would lose the gating.
proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^(clkbuf_|clock_.*_(leaf|driver)_[0-9]+$|clock_repeater)} [$inst getName]] ||
          ([string match ICG* [[$inst getMaster] getName]] && ![string match u_clock_reset.* [$inst getName]])} {
        return $iterm
      }
    }
  }
  return ""
}

proc location {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc repeat_clock_wires {span limit register_limit buffer} {
  unset_timing_derate
  sta::worst_slack_cmd max
  set wires {}
  set groups {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [tree_driver $net]
    if {$driver eq ""} continue
    lassign [location $driver] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {ENA SE}} continue
      lassign [location $iterm] x y
      set pin [sta::find_pin [$iterm getName]]
      set buffer_load [string match BUF* [[[$iterm getInst] getMaster] getName]]
      set pin_limit [expr {$buffer_load ? $limit : $register_limit}]
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $span || [get_property $pin slew_max_rise] <= $pin_limit} {
        continue
      }
      if {$buffer_load} {
        lappend wires $pin [list [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]] [$iterm getName]
      } else {
        lappend far $pin
      }
    }
    if {[llength $far]} {
      lappend groups $far [$driver getInst]
    }
  }
  global_route -start_incremental
  foreach {pin location name} $wires {
    insert_buffer -load_pins $pin -buffer_cell $buffer -location $location -buffer_name clock_repeater \
      -net_name clock_repeater_net
    puts [format "long clock wires: a repeater ahead of %s at (%.1f, %.1f)" $name {*}$location]
  }
  foreach {pins leaf} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
      lassign [location [sta::sta_to_db_pin $pin]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set location [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
    set master [[$leaf getMaster] getName]
    set sibling [string match BUF* $master]
    insert_buffer -load_pins $pins -buffer_cell [expr {$sibling ? $master : $buffer}] -location $location \
      -buffer_name clock_repeater -net_name clock_repeater_net
    if {$sibling} {
      set repeater [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects \
        [lindex $pins 0]] -filter "direction == output"]]]
      set input [$repeater findITerm A]
      set source [[$leaf findITerm A] getNet]
      $input disconnect
      $input connect $source
    }
    puts [format "long clock wires: %d registers of %s on a leaf of their own at (%.1f, %.1f)" [llength $pins] \
      [$leaf getName] {*}$location]
  }
  read_sdc constraints/${::level}_func.sdc
  set_propagated_clock [all_clocks]
  detailed_placement
  global_route -end_incremental -allow_congestion {*}$::route_args
  estimate_routes
}

# The estimate reads a leaf's far registers low. On run T28 the five registers of clkbuf_leaf_20__47445_ that lie
# 84 um from their leaf read 52.8 ps at SS on the global routes and 69.6 ps routed, so registers are held to
# clock_far_register_slew, which leaves that ratio of 1.3 under the limit.
set clock_repeat_span 30        ;# um, the builder's cluster diameter
set clock_far_register_slew 45  ;# ps on the merged estimate at SS
detailed_placement
repeat_clock_wires $clock_repeat_span $clock_tree_slew_limit $clock_far_register_slew $clock_leaf_buffer
