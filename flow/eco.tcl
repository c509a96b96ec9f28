set ::env(LIB_CORNERS) "SS TT FF"
source flow/libraries.tcl
source flow/$level/settings.tcl
source flow/$level/eco.tcl
source flow/guides.tcl
source flow/sizing.tcl

# A run started with ECO_START_ROUND above 1 reads the database that the previous round wrote, with the router's
# report of that round, and goes on from there; rounds repeat exactly at the same thread count.
set start_round [expr {[info exists ::env(ECO_START_ROUND)] ? $::env(ECO_START_ROUND) : 1}]
if {$start_round > 1} {
  read_db $build_dir/6_3_eco_round[expr {$start_round - 1}].odb
} else {
  read_db $build_dir/6_2_route.odb
}
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set ::clock_tree_built 1
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# NET NAMES
# As in the final stage, a net that shares an instance's name takes a suffix, so that the SPEF read back here
# annotates it. The routed database with these names is kept as the start that sign-off compares the final layout
# with, since a netlist that names a net and a cell alike cannot be read.
if {$start_round == 1} {
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
    }
  }
  write_db $build_dir/6_3_eco_start.odb
}

proc db_inst {pin} {
  return [sta::sta_to_db_inst [get_cells -of_objects $pin]]
}

proc pin_location {pin} {
  global scale
  lassign [[[db_inst $pin] findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
  return [list [expr {$x / double($scale)}] [expr {$y / double($scale)}]]
}

proc middle {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [pin_location $pin] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# PARASITICS AND TIMING
# Extraction rewrites the wires in a way that the router then reads as broken (62,132 markers on the unchanged
# lane against 148), so each state is extracted from a copy in a session of its own. The platform has one set of
# extraction rules, used at every corner.
proc extract {} {
  global build_dir
  set ::env(PARASITICS_ODB) $build_dir/6_3_eco_work.odb
  set ::env(PARASITICS_SPEF) $build_dir/6_3_eco.spef
  write_db $::env(PARASITICS_ODB)
  exec openroad -exit -no_init -threads $::env(NUM_THREADS) flow/parasitics.tcl >> $build_dir/6_3_eco_parasitics.log \
    2>@1
  foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(PARASITICS_SPEF)
  }
}

proc clock_pins {} {
  return [all_registers -clock_pins]
}

proc report_state {title} {
  global eco_clock_slew_limit
  puts "$title:"
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    puts [format "  %s: setup %.1f ps, hold %.1f ps" $corner [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  set hold_ends [sta::find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  puts "  hold endpoints below 0: [llength $hold_ends]"
  puts "  pins over their slew limit: [sta::max_slew_violation_count]"
  foreach corner [sta::scenes] {
    set worst 0.0
    set over 0
    foreach pin [clock_pins] {
      set vertex [lindex [$pin vertices] 0]
      set slew 0.0
      foreach edge {rise fall} {
        set slew [expr {max($slew, [$vertex slew_scenes_string $edge [sta::find_scenes $corner] max 0 3])}]
      }
      set worst [expr {max($worst, $slew)}]
      if {$slew > $eco_clock_slew_limit} {
        incr over
      }
    }
    puts [format "  %s: clock pin slew up to %.1f ps, %d pins over %d ps" $corner $worst $over $eco_clock_slew_limit]
  }
}

set changed {}
set moved_nets {}

proc mark_changed {inst} {
  global changed
  dict set changed $inst 1
}

# MEMORY STACKS
# The router names a net and an instance in each spacing marker. A marker between a memory's pin and the memory
# below it is the lowest pin, one track above that memory's obstruction, which the technology holds to the
# wide-metal spacing (USEMINSPACING OBS OFF), so no route to the pin can clear it. The upper memory, and every memory
# stacked on it, rises by one track of the pin's layer. Its supply vias move with it.
proc lift_memories {report} {
  global block moved_nets
  set channel [open $report]
  set text [read $channel]
  close $channel

  set lifts {}
  foreach {- sources layer} [regexp -all -inline {violation type: Metal Spacing\s+srcs: ([^\n]*)\n\s+bbox = [^\n]* on Layer (\S+)} $text] {
    if {![regexp {inst:(\S+)} $sources -> lower_name] || ![regexp {net:(\S+)} $sources -> net_name]} continue
    set lower [$block findInst $lower_name]
    set net [$block findNet $net_name]
    if {$lower eq "NULL" || $net eq "NULL" || ![[$lower getMaster] isBlock]} continue
    set lower_box [$lower getBBox]
    foreach iterm [$net getITerms] {
      set upper [$iterm getInst]
      set box [$upper getBBox]
      if {[[$upper getMaster] isBlock] && $upper ne $lower && [$box yMin] == [$lower_box yMax]
          && [$box xMin] < [$lower_box xMax] && [$box xMax] > [$lower_box xMin]} {
        dict lappend lifts $upper [[[ord::get_db_tech] findLayer $layer] getPitch]
      }
    }
  }

  set lift {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict for {upper pitches} $lifts {
      set upper_box [$upper getBBox]
      if {[$upper_box yMin] <= [$box yMin] && [$upper_box xMin] < [$box xMax] && [$upper_box xMax] > [$box xMin]} {
        dict incr lift $inst [lindex $pitches 0]
      }
    }
  }

  dict for {inst rise} $lift {
    set box [$inst getBBox]
    set top_layer 0
    foreach obstruction [[$inst getMaster] getObstructions] {
      set layer [$obstruction getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        set top_layer [expr {max($top_layer, [$layer getRoutingLevel])}]
      }
    }
    foreach net [$block getNets] {
      if {![$net isSpecial]} continue
      foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
          if {![$shape isVia] || [$shape xMin] < [$box xMin] || [$shape xMax] > [$box xMax]
              || [$shape yMin] < [$box yMin] || [$shape yMax] > [$box yMax]} continue
          set via [$shape getBlockVia]
          if {$via eq "NULL"} {
            set via [$shape getTechVia]
          }
          if {[[$via getBottomLayer] getRoutingLevel] != $top_layer} continue
          lassign [$shape getViaXY] x y
          set type [$shape getWireShapeType]
          odb::dbSBox_destroy $shape
          odb::dbSBox_create $wire $via $x [expr {$y + $rise}] $type
        }
      }
    }
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y + $rise}]
    $inst setPlacementStatus $status
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set moved_nets $net 1
      }
    }
    puts "[$inst getName] rises by [expr {$rise / double([$block getDbUnitsPerMicron])}] um"
  }
}

# ROUTER MARKERS
# A level that sets eco_reroute_markers routes every signal net that a marker of the last detailed route names
# again, since the router stops with what its last pass left.
proc reroute_markers {report} {
  global block moved_nets
  set channel [open $report]
  set text [read $channel]
  close $channel
  foreach {- sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $moved_nets $net]} {
        dict set moved_nets $net 1
        puts "router marker on $name: routed again"
      }
    }
  }
}

# CLOCK PINS
# A register or memory clock pin over the limit is mended at its driver. Registers that hang on a branch of the
# tree, beside its buffers, get a buffer of their own, and the branch then goes to the router's clock layers. A leaf
# driver farther from its sinks than a sink cluster's diameter moves to their middle, and any other driver is sized
# up until its sinks are under the limit.
# A level that sets eco_clock_sizing_only mends every clock pin by sizing its driver. A new or moved clock cell keeps
# the old extraction, or none, until its round is routed, so the round can't see what it does to skew: in run T12
# wire17905 moved 138.2 um and its sinks came 206 ps later after routing, which no repair of that round saw.
# A level that sets eco_clock_split gives the sinks still over the limit, once their driver is at its largest size,
# a leaf buffer of their own at their middle, so only they come later, by about one buffer. On run T26 a BUFx24 leaf of the kinematics engine's first
# stage left five of its 20 registers, at the far end of its net, at 72.9 ps at SS and 66.7 ps at TT.
proc repair_clock_pins {} {
  global eco_clock_slew_limit eco_clock_leaf_buffer clock_cluster_diameter
  set sizing_only [expr {[info exists ::eco_clock_sizing_only] && $::eco_clock_sizing_only}]
  set sink_names {}
  foreach pin [clock_pins] {
    dict set sink_names [get_full_name $pin] 1
  }
  set nets {}
  foreach pin [clock_pins] {
    if {[get_property $pin slew_max] > $eco_clock_slew_limit} {
      dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  foreach name [dict keys $nets] {
    set net [get_nets $name]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set sinks {}
    set others {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      if {[dict exists $sink_names [get_full_name $load]]} {
        lappend sinks $load
      } else {
        lappend others $load
      }
    }
    if {[llength $driver] != 1} {
      puts "clock net $name: no single cell driver, left as it is"
      continue
    }

    if {[llength $others] && !$sizing_only} {
      insert_buffer -load_pins $sinks -buffer_cell $eco_clock_leaf_buffer -location [middle $sinks] \
        -buffer_name eco_clock_leaf -net_name eco_clock_leaf_net
      set buffer [db_inst [get_pins -of_objects [get_nets -of_objects [lindex $sinks 0]] -filter "direction == output"]]
      mark_changed $buffer
      puts "clock net $name: [llength $sinks] registers on a branch get [$buffer getName]"
      continue
    }

    lassign [pin_location $driver] driver_x driver_y
    lassign [middle $sinks] sink_x sink_y
    set distance [expr {abs($sink_x - $driver_x) + abs($sink_y - $driver_y)}]
    set inst [db_inst $driver]
    if {$distance > $clock_cluster_diameter && !$sizing_only} {
      set scale [[ord::get_db_block] getDbUnitsPerMicron]
      $inst setLocation [expr {round($sink_x * $scale)}] [expr {round($sink_y * $scale)}]
      mark_changed $inst
      puts [format "clock net %s: %s moves %.1f um to its %d sinks" $name [$inst getName] $distance [llength $sinks]]
      continue
    }

    set worst [tcl::mathfunc::max {*}[lmap pin $sinks {get_property $pin slew_max}]]
    set from [[$inst getMaster] getName]
    while {$worst > $eco_clock_slew_limit && [size_up $inst]} {
      set worst [tcl::mathfunc::max {*}[lmap pin $sinks {get_property $pin slew_max}]]
    }
    if {[[$inst getMaster] getName] ne $from} {
      mark_changed $inst
    }
    puts [format "clock net %s: %s from %s to %s, %.1f ps" $name [$inst getName] $from [[$inst getMaster] getName] \
      $worst]
    set far {}
    foreach pin $sinks {
      if {[get_property $pin slew_max] > $eco_clock_slew_limit} {
        lappend far $pin
      }
    }
    if {[info exists ::eco_clock_split] && $::eco_clock_split && [llength $far] && [llength $far] < [llength $sinks]} {
      insert_buffer -load_pins $far -buffer_cell $eco_clock_leaf_buffer -location [middle $far] \
        -buffer_name eco_clock_leaf -net_name eco_clock_leaf_net
      set buffer [db_inst [get_pins -of_objects [get_nets -of_objects [lindex $far 0]] -filter "direction == output"]]
      mark_changed $buffer
      puts "clock net $name: [llength $far] of [llength $sinks] registers still over the limit get [$buffer getName]"
    }
  }
}

# PORT REGISTERS
# The port budgets count from the mean clock arrival over every register of the clock, and sign-off holds each port
# register to a window around it. Both take a register's arrival midway between early and late, at each corner, as
# the SDC's port budget helper measures it. A level that names a clock in eco_port_gate_clock puts a buffer ahead of
# each unit gate whose earliest port register lies further below the mean than eco_port_gate_window, at any corner,
# one a pass, as long as its latest one stays inside the window. Run T19's edge port gates (492 registers) sat
# 57.4 ps below the mean at SS. The gates that match eco_port_gate_fixed, such as a block gate above the whole tree,
# are left alone. So is a gate whose registers launch paths that end inside the block, since a pad delays those
# launches by as much as it moves the port registers, and the routed database can then only be sized: on run T25 the
# grid loader's beat gate, whose registers capture the grid port and drive the grid beat to the four lanes, got four
# buffers and the beat into lane 3 went from -36 to -122 ps. Such a gate is listed with its figures, and its port
# registers are the clock tree's to balance (flow/edge_validator/clock_tree.tcl).
proc gate_registers {gate} {
  set pins {}
  set nets [list [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {^(BUF|INV)} $master]} {
        set next [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        if {[llength $next]} {
          lappend nets $next
        }
      } elseif {![string match ICG* $master]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc internal_launches {gate} {
  set ends 0
  set worst ""
  foreach path [find_timing_paths -from [gate_registers $gate] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1] {
    if {[get_property [get_property $path endpoint] is_port]} continue
    incr ends
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [list $ends $worst]
}

proc gate_above {pin} {
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      return $cell
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}

proc port_register_clocks {} {
  set clock_pins {}
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set inputs [lmap port [all_inputs] {
    if {[get_full_name $port] in $sources} continue
    set port
  }]
  # A search leaves the paths of the one before it invalid, so each list is read out before the next.
  foreach {from to} [list $inputs {} {} [all_outputs]] {
    set ends {}
    set bounds [expr {[llength $from] ? [list -from $from] : [list -to $to]}]
    foreach path [find_timing_paths {*}$bounds -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      lappend ends [get_property $path startpoint] [get_property $path endpoint]
    }
    foreach end $ends {
      if {[get_property $end is_port]} continue
      set pin [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "lib_pin_name == CLK"]
      if {[llength $pin] == 1} {
        dict set clock_pins [get_full_name $pin] 1
      }
    }
  }
  return [dict keys $clock_pins]
}

proc port_gate_spread {gates} {
  set clock $::eco_port_gate_clock
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
  set sums {}
  dict for {pin corners} $latencies {
    dict for {corner time} $corners {
      dict incr counts $corner
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
    }
  }
  set arrivals {}
  dict for {pin corners} $latencies {
    dict set arrivals [get_full_name $pin] $corners
  }
  set spread {}
  dict for {corner sum} $sums {
    set mean [expr {$sum / [dict get $counts $corner]}]
    dict for {gate pins} $gates {
      set times [lmap name $pins {expr {([dict get $arrivals $name $corner] - $mean) * 1e12}}]
      dict set spread $gate $corner [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
  }
  return $spread
}

proc balance_port_gates {clock fixed} {
  global eco_clock_leaf_buffer eco_port_gate_window
  set gates {}
  foreach name [port_register_clocks] {
    set pin [get_pins $name]
    if {$clock ni [lmap each [get_property $pin clocks] {get_full_name $each}]} continue
    set gate [gate_above $pin]
    if {$gate eq "" || [string match $fixed [get_full_name $gate]]} continue
    dict lappend gates [get_full_name $gate] $name
  }

  # A stage is taken as 25 ps until the first pass has measured it.
  set stage 25.0
  set padded {}
  set internal {}
  for {set pass 1} {$pass <= 6} {incr pass} {
    set spread [port_gate_spread $gates]
    if {[dict size $padded]} {
      set shifts {}
      dict for {gate before} $padded {
        dict for {corner range} [dict get $spread $gate] {
          lappend shifts [expr {[lindex $range 0] - [dict get $before $corner]}]
        }
      }
      set stage [expr {max(5.0, [tcl::mathfunc::max {*}$shifts])}]
    }
    set early {}
    dict for {gate corners} $spread {
      set low 0
      set room 1
      dict for {corner range} $corners {
        lassign $range earliest latest
        if {$earliest < -$eco_port_gate_window} {
          set low 1
        }
        if {$latest + $stage > $eco_port_gate_window} {
          set room 0
        }
        puts [format "  pass %d, %s at %s: port registers %.1f to %.1f ps from the mean" $pass $gate $corner $earliest \
          $latest]
      }
      if {$low && $room && $pass == 1} {
        lassign [internal_launches [get_cells $gate]] ends worst
        if {$ends} {
          puts [format "  %s: not padded, its registers launch paths to %d endpoints inside the block (worst %.1f ps)" \
            $gate $ends $worst]
          dict set internal $gate 1
        }
      }
      if {$low && $room && ![dict exists $internal $gate]} {
        dict set early $gate [dict map {corner range} $corners {lindex $range 0}]
      }
    }
    puts [format "port gates on %s, pass %d: %d gates, %d early by more than %.1f ps" $clock $pass [dict size $spread] \
      [dict size $early] $eco_port_gate_window]
    if {![dict size $early]} break
    dict for {gate corners} $early {
      set clock_pin [get_pins -of_objects [get_cells $gate] -filter "lib_pin_name == CLK"]
      insert_buffer -load_pins $clock_pin -buffer_cell $eco_clock_leaf_buffer -location [pin_location $clock_pin] \
        -buffer_name eco_port_gate -net_name eco_port_gate_net
      mark_changed [db_inst [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
      puts "  $gate: [llength [dict get $gates $gate]] port registers, one buffer more"
    }
    set padded $early
  }
}

# SLEW
# A driver whose loads exceed the library's slew limit, less the margin, is sized up. A level with hardened blocks
# names the cells' limit in eco_slew_limit and leaves the blocks' pins to the electrical repair, because the timer's
# design-wide limit is the tightest pin's: run T12's first ECO took the lanes' 100 ps for every pin and sized up
# 5,225 drivers.
proc repair_slew {} {
  global eco_slew_margin
  set limit [sta::max_slew_check_limit]
  if {[info exists ::eco_slew_limit]} {
    set limit $::eco_slew_limit
  }
  set limit [expr {$limit * (1.0 - $eco_slew_margin)}]
  set drivers {}
  foreach pin [get_pins -hierarchical *] {
    if {[[[db_inst $pin] getMaster] isBlock]} continue
    if {[get_property $pin slew_max] > $limit} {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] == 1} {
        dict set drivers [get_full_name $driver] 1
      }
    }
  }
  foreach name [dict keys $drivers] {
    set driver [get_pins $name]
    set net [get_nets -of_objects $driver]
    set inst [db_inst $driver]
    set from [[$inst getMaster] getName]
    set worst [tcl::mathfunc::max {*}[lmap pin [get_pins -of_objects $net] {get_property $pin slew_max}]]
    while {$worst > $limit && [size_up $inst]} {
      set worst [tcl::mathfunc::max {*}[lmap pin [get_pins -of_objects $net] {get_property $pin slew_max}]]
    }
    if {[[$inst getMaster] getName] ne $from} {
      mark_changed $inst
    }
    puts [format "slew on %s: %s from %s to %s, %.1f ps" [get_full_name $net] [$inst getName] $from \
      [[$inst getMaster] getName] $worst]
  }
}

# ELECTRICAL
# Sizing alone can't mend a long net, such as one into a lane's data inputs, whose views limit the slew. A level that
# sets eco_repair_design runs the resizer's repair, and every cell that it adds or resizes is placed and routed with
# the other changes. The resizer buffers nets only on estimated wires (on the extracted ones alone it added 14
# buffers for 924 nets over the limit on run T11), so it works on placement estimates, and the extraction is read
# again after it for the nets that it left whole.
proc repair_electrical {} {
  global block
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  estimate_parasitics -placement
  repair_design -verbose
  foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(PARASITICS_SPEF)
  }
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      mark_changed $inst
      incr count
    }
  }
  puts "electrical repair: $count cells added or resized"
}

# SETUP
# Placement's repair left long wires behind strings of small buffers, which routing made slower than the global routes
# had shown (frame broadcast to lane 0 at -166 ps in run T11). On each path under the setup margin, the cells from the
# endpoint back are sized up a step at a time while the endpoint gains. Hold repair follows, on the sized design.
proc repair_setup {} {
  global eco_setup_margin
  foreach inst [size_setup_paths $eco_setup_margin] {
    mark_changed $inst
  }
}

# HOLD
# Every endpoint under the hold margin gets a delay cell at its pin, the smallest that meets the margin at every
# corner while the endpoint keeps its setup margin, and a level may allow a second one in line
# (eco_hold_cells_per_pin). The delay cells are freed for this alone.
# A level with hardened blocks can hold their data inputs to a wider margin (eco_block_hold_margin), since the blocks'
# timing views read hold there better than flat timing across the boundary. The database counts the memories as
# blocks too, so a level that lists its hardened blocks in eco_block_cells gives only those the wider margin.
proc hardened_block {pin} {
  set master [[db_inst $pin] getMaster]
  if {![$master isBlock]} {
    return 0
  }
  return [expr {![info exists ::eco_block_cells] || [$master getName] in $::eco_block_cells}]
}

proc hold_margin {pin} {
  global eco_hold_margin
  if {[info exists ::eco_block_hold_margin] && [hardened_block $pin]} {
    return $::eco_block_hold_margin
  }
  return $eco_hold_margin
}

# A hardened block's inputs have the slew limit of its views (eco_block_slew_limit), which a delay cell at the pin
# can break: on run T22 the top's sign-off found 14 lane inputs over the lanes' 100 ps, worst 140.2 ps at
# u_lane0/grid_write_data[105], behind this repair's delay cells. A cell that takes such a pin over the limit is
# taken back, as one that breaks setup is. The memories' views allow 227 ps, so a level that lists its blocks in
# eco_block_cells holds only those to the limit.
proc slew_breaks {pin} {
  if {![info exists ::eco_block_slew_limit] || ![hardened_block $pin]} {
    return 0
  }
  return [expr {[get_property $pin slew_max] > $::eco_block_slew_limit}]
}

# The test that a delay cell failed, for the stage's log
proc hold_cell_fault {pin floor} {
  set faults {}
  if {[get_property $pin slack_max] < $floor} {
    lappend faults [format "setup %.1f ps" [get_property $pin slack_max]]
  }
  if {[slew_breaks $pin]} {
    lappend faults [format "slew %.1f ps" [get_property $pin slew_max]]
  }
  return [join $faults ", "]
}

# A delay cell at the endpoint delays every path into it. At a level that sets eco_hold_upstream_first, where an
# input back along the worst hold path has more setup slack than the endpoint, by the setup margin, the cell goes there
# first, to the input with the most, since it
# carries the fewest of the paths that the cell must not slow. On run T29 a cell at the sine table's address pins
# broke the read address's setup (95 to 110 ps there), while the configuration write's own gate input on the hold
# path had 625 ps. Timing the path after such a cell was taken back stopped OpenSTA on a stale pin, so the step runs
# ahead of the cells at the pin, on paths listed before the first cell. Split nets are timed on the placement
# estimate after the electrical repair, so a cell's gain is counted from the slack read just ahead of it.
proc hold_path {end} {
  set start [get_full_name [get_property $end startpoint]]
  set inputs {}
  foreach input [lrange [[$end path] pins] 1 end] {
    if {[get_full_name $input] eq $start} break
    if {[get_property $input direction] eq "input"} {
      lappend inputs [get_full_name $input]
    }
  }
  return [list $start $inputs]
}

proc richest_input {path} {
  set richest -1e30
  foreach name [lindex $path 1] {
    set richest [expr {max($richest, [get_property [get_pins $name] slack_max])}]
  }
  return $richest
}

proc hold_upstream {pin margin before path} {
  global hold_cells eco_setup_margin
  lassign $path start inputs
  set need [expr {$margin - $before}]
  set base [get_property $pin slack_min]
  set candidates {}
  foreach name $inputs {
    set input [get_pins $name]
    if {[get_property $input slack_max] < $eco_setup_margin + $need} continue
    lappend candidates [list [get_property $input slack_max] $input]
  }
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    set input [lindex $candidate 1]
    insert_buffer -load_pins $input -buffer_cell [lindex $hold_cells 0] -location [pin_location $input] \
      -buffer_name eco_hold -net_name eco_hold_net
    set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
    set fault [hold_cell_fault $input $eco_setup_margin]
    if {$fault ne ""} {
      puts "  a delay cell at [get_full_name $input] taken back: $fault"
      remove_buffers [list $cell]
      continue
    }
    foreach master [lrange $hold_cells 1 end] {
      if {[get_property $pin slack_min] - $base >= $need} break
      set slower [get_property $cell ref_name]
      replace_cell $cell $master
      if {[get_property $input slack_max] < $eco_setup_margin || [slew_breaks $input]} {
        replace_cell $cell $slower
        break
      }
    }
    mark_changed [sta::sta_to_db_inst $cell]
    return $input
  }
  puts [format "  no input on the hold path from %s has %.1f ps of setup slack" $start [expr {$eco_setup_margin + $need}]]
  return ""
}

proc repair_hold {} {
  global hold_cells eco_hold_margin eco_setup_margin
  unset_dont_use [get_lib_cells $hold_cells]
  set per_pin 1
  if {[info exists ::eco_hold_cells_per_pin]} {
    set per_pin $::eco_hold_cells_per_pin
  }
  set widest $eco_hold_margin
  if {[info exists ::eco_block_hold_margin]} {
    set widest [expr {max($widest, $::eco_block_hold_margin)}]
  }
  set pins {}
  foreach end [sta::find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $widest] {
    dict set pins [get_full_name [get_property $end endpoint]] [hold_path $end]
  }
  foreach name [dict keys $pins] {
    set pin [get_pins $name]
    if {[get_property $pin is_port]} {
      puts "hold at [get_full_name $pin]: an output port, left as it is"
      continue
    }
    set margin [hold_margin $pin]
    set before [get_property $pin slack_min]
    if {$before >= $margin} continue
    set path [dict get $pins $name]
    set cells 0
    set upstream 0
    if {[info exists ::eco_hold_upstream_first] && $::eco_hold_upstream_first &&
        [richest_input $path] > [get_property $pin slack_max] + $eco_setup_margin} {
      set short 1
      while {$upstream < $per_pin && $short} {
        set input [hold_upstream $pin $margin [expr {$upstream ? [get_property $pin slack_min] : $before}] $path]
        if {$input eq ""} break
        puts [format "hold at %s: a delay cell at %s, on the hold path, where setup is wider than at the pin" \
          [get_full_name $pin] [get_full_name $input]]
        incr upstream
        set short [expr {[get_property $pin slack_min] < $margin}]
      }
    }
    while {!$upstream && $cells < $per_pin && [get_property $pin slack_min] < $margin} {
      insert_buffer -load_pins $pin -buffer_cell [lindex $hold_cells 0] -location [pin_location $pin] \
        -buffer_name eco_hold -net_name eco_hold_net
      set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
      set setup_floor [expr {$cells ? $eco_setup_margin : 0}]
      set fault [hold_cell_fault $pin $setup_floor]
      if {$fault ne "" && [llength $cell] == 1} {
        puts "  a delay cell at [get_full_name $pin] taken back: $fault"
        remove_buffers [list $cell]
        break
      }
      foreach master [lrange $hold_cells 1 end] {
        if {[get_property $pin slack_min] >= $margin} break
        set slower [get_property [get_cells $cell] ref_name]
        replace_cell $cell $master
        if {[get_property $pin slack_max] < $eco_setup_margin || [slew_breaks $pin]} {
          replace_cell $cell $slower
          break
        }
      }
      mark_changed [sta::sta_to_db_inst $cell]
      incr cells
    }
    if {!$cells && !$upstream} {
      puts [format "hold at %s: %.1f ps, left as it is, since a delay cell breaks setup or slew" [get_full_name $pin] \
        $before]
      continue
    }
    incr cells $upstream
    puts [format "hold at %s: %.1f ps, %d delay cells give %.1f ps with %.1f ps of setup" [get_full_name $pin] $before \
      $cells [get_property $pin slack_min] [get_property $pin slack_max]]
  }
  set_dont_use [get_lib_cells $hold_cells]
}

# PLACEMENT AND ROUTING OF THE CHANGES
# Only new, moved and resized cells are placed; every other cell is locked meanwhile. Each net on a changed cell, on a
# cell beside one or on a risen memory loses its wires and is routed again from new guides. A level that sets
# eco_restore_global_guides gives every net whose pins stayed put the global router's guides back first. Should the
# router stop on a pin without access point (DRT-1231), every signal net is routed again from its guides. On run T20,
# without the global router's guides, the router stopped so in its third pass after 1 h 10 min, and the whole route
# that followed left 631 markers; on run T21, with them, it stopped in its third pass too. A level that sets
# eco_route_whole routes every signal net from its guides at once.
proc neighbours {insts} {
  global block
  set scale [$block getDbUnitsPerMicron]
  set reach_x [expr {round(0.5 * $scale)}]
  set reach_y [expr {round(0.1 * $scale)}]
  set bin [expr {10 * $scale}]
  set boxes {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach_x}]
    set x1 [expr {[$box xMax] + $reach_x}]
    for {set column [expr {$x0 / $bin}]} {$column <= $x1 / $bin} {incr column} {
      dict lappend boxes $column [list $x0 [expr {[$box yMin] - $reach_y}] $x1 [expr {[$box yMax] + $reach_y}]]
    }
  }
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [dict exists $found $inst]} continue
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    for {set column [expr {$x0 / $bin}]} {$column <= $x1 / $bin} {incr column} {
      if {![dict exists $boxes $column]} continue
      foreach other [dict get $boxes $column] {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
          dict set found $inst 1
          break
        }
      }
    }
  }
  foreach inst $insts {
    dict unset found $inst
  }
  puts "cells beside the changed ones: [dict size $found]"
  return [dict keys $found]
}

proc remove_signal_wires {} {
  global block
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "wires removed from $count nets"
}

proc route_changes {round} {
  global block changed moved_nets build_dir route_iterations
  set locked {}
  foreach inst [dict keys $changed] {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    if {![dict exists $changed $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set nets $moved_nets
  foreach inst [concat [dict keys $changed] [neighbours [dict keys $changed]]] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets $net 1
      }
    }
  }
  foreach net [dict keys $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "round $round: [dict size $changed] cells changed, [dict size $nets] nets routed again"

  global_route -end_incremental -verbose
  set route_args [list -output_drc $build_dir/6_3_eco_drc.rpt -verbose 1 -droute_end_iter $route_iterations]
  if {[info exists ::eco_restore_global_guides] && $::eco_restore_global_guides} {
    restore_global_guides $block $build_dir/6_1_global_route.odb
  } else {
    lappend route_args -save_guide_updates
  }
  if {[info exists ::eco_route_whole] && $::eco_route_whole} {
    remove_signal_wires
    detailed_route {*}$route_args -drc_report_iter_step 5
  } elseif {[catch {detailed_route {*}$route_args} message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    puts "detailed route stopped on a pin without access point: every signal net is routed again from its guides"
    remove_signal_wires
    detailed_route {*}$route_args
  }
  set changed {}
  set moved_nets {}
}

# ROUNDS
# The second round finds what the first left or caused, on the routed and extracted result of the first.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set drc_report [expr {$start_round > 1 ? "$build_dir/6_3_eco_drc.rpt" : "$build_dir/6_2_route_drc.rpt"}]
if {![info exists eco_rounds]} {
  set eco_rounds 2
}
for {set round $start_round} {$round <= $eco_rounds} {incr round} {
  extract

  # The SDC is read once the first extraction is in, because its port budgets count from the register nearest the
  # mean clock arrival. Picked on wires without parasitics, on run T12 at SS it was 24.9 ps ahead of the mean.
  if {$round == $start_round} {
    read_sdc constraints/${level}_func.sdc
    set_propagated_clock [all_clocks]
  }
  report_state "before round $round"
  global_route -start_incremental
  lift_memories $drc_report
  if {[info exists eco_reroute_markers] && $eco_reroute_markers} {
    reroute_markers $drc_report
  }
  if {$round == 1 && [info exists eco_port_gate_clock]} {
    balance_port_gates $eco_port_gate_clock $eco_port_gate_fixed
  }
  repair_clock_pins
  if {[info exists eco_repair_design] && $eco_repair_design} {
    repair_electrical
  }
  repair_slew
  if {[info exists eco_repair_setup] && $eco_repair_setup} {
    repair_setup
  }
  repair_hold
  if {![dict size $changed] && ![dict size $moved_nets]} {
    global_route -end_incremental
    break
  }
  route_changes $round
  set drc_report $build_dir/6_3_eco_drc.rpt
  if {$round < $eco_rounds} {
    write_db $build_dir/6_3_eco_round$round.odb
  }
}

extract
report_state "after the ECO"
global_connect
write_db $build_dir/6_3_eco.odb
