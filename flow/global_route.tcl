set ::env(LIB_CORNERS) "SS FF"
source flow/libraries.tcl
source flow/$level/settings.tcl

read_db $build_dir/5_cts.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# WIRE CAPACITANCE
# A level that names layer_capacitance times its global routes with it. Each layer keeps the platform's resistance.
if {[info exists layer_capacitance]} {
  set scene [lindex [sta::scenes] 0]
  foreach {name capacitance} $layer_capacitance {
    set layer [[ord::get_db_tech] findLayer $name]
    set resistance [expr {[est::layer_resistance $layer $scene] * [sta::resistance_sta_ui 1.0] / [sta::distance_sta_ui 1.0]}]
    set_layer_rc -layer $name -resistance $resistance -capacitance $capacitance
  }
  report_layer_rc
}
source flow/sizing.tcl
set_dont_use $dont_use_cells
set ::clock_tree_built 1

# CLOCK NET CAPACITANCE
# layer_capacitance comes from long signal nets, most of them the broadcast's buses in dense M6. The clock nets have
# fewer neighbours: on run T22 the branch chain to lane 0's frame registers extracted at 0.113 fF/um, and the median
# clock net mostly on M6 at 0.147 fF/um, against the signal figure of 0.243. Timed with the signal figure, the top's
# branches came out up to 70 ps later on the global routes than routed. The trunk was padded after them, and routed,
# lane 0's inputs missed hold by 21.0 ps at FF (+30.7 ps on the global routes) and lane_frame_data[52] setup by
# 38.4 ps (+28.3 ps). A level that names clock_layer_capacitance estimates its global routes twice, with the clock
# and with the signal figures, takes the clock nets' parasitics from the first (scripts/spef_merge.py) and reads the
# result back at every corner. Clock nets that match clock_signal_like keep the signal figure.
proc set_capacitance {values} {
  set scene [lindex [sta::scenes] 0]
  foreach {name capacitance} $values {
    set layer [[ord::get_db_tech] findLayer $name]
    set resistance [expr {[est::layer_resistance $layer $scene] * [sta::resistance_sta_ui 1.0] / [sta::distance_sta_ui 1.0]}]
    set_layer_rc -layer $name -resistance $resistance -capacitance $capacitance
  }
}

proc estimate_routes {} {
  global build_dir layer_capacitance clock_layer_capacitance clock_signal_like
  if {![info exists clock_layer_capacitance]} {
    estimate_parasitics -global_routing
    return
  }
  set clock_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set name [sta_name $net]
    set signal_like 0
    foreach pattern $clock_signal_like {
      if {[string match $pattern $name]} {
        set signal_like 1
      }
    }
    if {!$signal_like} {
      lappend clock_nets $name
    }
  }
  set stream [open $build_dir/6_1_clock_nets.txt w]
  puts $stream [join $clock_nets \n]
  close $stream
  set_capacitance $clock_layer_capacitance
  estimate_parasitics -global_routing -spef_file $build_dir/6_1_clock.spef
  set_capacitance $layer_capacitance
  estimate_parasitics -global_routing -spef_file $build_dir/6_1_signal.spef
  foreach scene [sta::scenes] {
    exec python3 scripts/spef_merge.py $build_dir/6_1_signal_$scene.spef $build_dir/6_1_clock_$scene.spef \
      $build_dir/6_1_clock_nets.txt $build_dir/6_1_merged_$scene.spef >@stdout 2>@stderr
    read_spef -corner $scene $build_dir/6_1_merged_$scene.spef
  }
  foreach file [glob -nocomplain $build_dir/6_1_clock_*.spef $build_dir/6_1_signal_*.spef \
      $build_dir/6_1_merged_*.spef] {
    file delete $file
  }
}
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# Lower layers keep part of their tracks for pin access, which the dense M2 and M3 of this library need.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# A level that sets route_by_resistance has its global router choose layers by wire resistance on critical nets.
# On run T14's top the frame broadcast to lane 0 ran on thin lower metal: the same routes with layers so chosen
# went from -106.8 to -21.7 ps, with no overflow.
set route_args {}
if {[info exists route_by_resistance] && $route_by_resistance} {
  lappend route_args -resistance_aware
}
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build_dir/6_1_congestion.rpt -verbose {*}$route_args

# TIMING ON GLOBAL ROUTES
# The lane does not repair here: a second global route after repair, whole or incremental, did not converge on it
# within half an hour, so the clock tree stage's repair, with its hold margin, is its last before routing.
estimate_routes
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# A level that names repair_after_global_route repairs again on the global routes, as after the tree, and routes
# the changed nets incrementally. The top's wires to the lanes and its wide selects came out up to 117 ps longer on
# global routes than placement had estimated (run T9), and its whole global route takes two minutes.
# BRANCHES
# The tree stage balances its branches on placement estimates, which differ from the routes branch by branch: on run
# T25 the root's west gates, which clock the grid and edge port registers, came out at 501 ps on the merged estimate
# against 590 ps for the lanes' registers, and the memories of the east third at 490 ps; routed, each branch lay
# within 25 ps of its estimate. A level that sets balance_branches balances the top's branches and leaves here, before
# the repair, on the lanes' mean register arrival (balance_branches below). The repair that follows then sees the
# later launches. Arrivals are read with the derates lifted, as in the tree stage.
proc lane_latency {} {
  set view [open build/lane/lane_slow.lib]
  set text [read $view]
  close $view
  set start [string first {pin("clk")} $text]
  set clock_pin [string range $text $start [expr {[string first {pin("} $text [expr {$start + 1}]] - 1}]]
  if {$start < 0 || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
      $clock_pin line latency]} {
    error "the lane's slow view gives no max_clock_tree_path on clk"
  }
  return $latency
}

proc latest_arrival {pin} {
  set latest -1e30
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set latest [expr {max($latest, [[$paths next] arrival])}]
  }
  $paths finish
  if {$latest < -1e20} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui $latest]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [latest_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Clock pins of the registers and memories below a net, through buffers and inverters, and through clock gates
# unless the gates are to be listed.
proc clock_sinks {net {gates_only 0}} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {^(BUF|INV)} $master] || ([string match ICG* $master] && !$gates_only)} {
        if {[get_property $pin lib_pin_name] in {ENA SE}} continue
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {[string match ICG* $master]} {
        lappend sinks $cell
      } elseif {[get_property $pin lib_pin_name] in {CLK clk}} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# CLOCK TREE SLEW
# The tree stage sizes the builder's buffers and its own leaf drivers on placement estimates, where the long wires of
# a gate's tree look short: on run T25 a BUFx12f above ten leaves of the kinematics engine's largest gate drove
# 58.6 fF, its far leaf saw 132 ps of slew at SS once routed, and its eleven registers came last on the die, at up to
# 631 ps. A level that names clock_tree_slew_limit sizes up each such buffer and unit gate on the global routes, in
# passes, until the slew at every pin that it drives is within the limit or it has the largest size.
proc size_clock_tree {limit} {
  set sizes {
    BUF {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
    ICG {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
  }
  for {set pass 1} {$pass <= 3} {incr pass} {
    sta::worst_slack_cmd max
    set resized 0
    global_route -start_incremental
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(clkbuf_|clock_.*_(leaf|driver)_[0-9]+$)} [$driver getName]] &&
          ![string match ICG* [[$driver getMaster] getName]]} continue
      if {[$driver getName] in {u_clock_reset.u_core_gate.u_cell u_clock_reset.u_cfg_gate.u_cell}} continue
      set worst 0.0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [sta::find_pin [$iterm getName]]
        set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
      }
      if {$worst <= $limit} continue
      set master [[$driver getMaster] getName]
      set list [dict get $sizes [expr {[string match ICG* $master] ? "ICG" : "BUF"}]]
      set index [lsearch $list $master]
      if {$index < 0 || $index == [llength $list] - 1} {
        puts [format "clock tree slew, pass %d: %s left at %s, %.1f ps" $pass [$driver getName] $master $worst]
        continue
      }
      set next [lindex $list [expr {$index + 1}]]
      puts [format "clock tree slew, pass %d: %s from %s to %s, %.1f ps" $pass [$driver getName] $master $next $worst]
      replace_cell [get_cells [sta_name $driver]] $next
      incr resized
    }
    puts "clock tree slew, pass $pass: $resized cells sized up"
    detailed_placement
    global_route -end_incremental -allow_congestion {*}$::route_args
    if {!$resized} break
    estimate_routes
  }
}

# Sinks below a net, grouped by the cell that drives them, with the leaf buffers among those cells: a buffer whose
# loads are all sinks.
proc leaf_groups {net} {
  set groups {}
  set cells {}
  foreach pin [clock_sinks $net] {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    dict lappend groups [get_full_name $driver] $pin
    dict set cells [get_full_name $driver] $driver
  }
  set leaves {}
  dict for {driver pins} $groups {
    set cell [dict get $cells $driver]
    if {![string match BUF* [get_property $cell ref_name]]} continue
    set loads [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == input"]
    if {[llength $loads] == [llength $pins]} {
      lappend leaves $driver [get_pins -of_objects $cell -filter "direction == input"]
    }
  }
  return [list $groups $leaves]
}

# Delay buffers stacked ahead of a unit gate's clock pin by the tree stage or an earlier pass, nearest the gate first
proc remove_gate_pads {pin count} {
  set removed 0
  while {$removed < $count} {
    set net [get_nets -of_objects $pin]
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    if {![regexp {^clock_(pad_|branch_pad)} [get_full_name $driver]] ||
        [llength [get_pins -of_objects $net -filter "direction == input"]] != 1} break
    remove_buffers $driver
    set after [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    if {[get_full_name $after] eq [get_full_name $driver]} {
      error "branches: [get_full_name $driver] was not removed"
    }
    incr removed
  }
  return $removed
}

proc insert_pads {pin count} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]] \
    getAvgXY] found x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -load_pins $pin -buffer_cell $::clock_delay_buffer -location $location \
      -buffer_name clock_branch_pad -net_name clock_branch_pad_net
    set pin [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] \
      -filter "direction == output"]] -filter "direction == input"]
  }
}

# Each unit (a gate, or a register or memory branch at its chain's head) is delayed until its latest leaf lies within
# half a stage of the target, and its earlier leaves are then padded up to the target. Balanced on the mean, a gate's
# late leaves stayed up to 55 ps above the target (run T29). A gate whose latest leaf is more than half a stage late
# loses pads from above its clock pin, and a chain is never cut here.
proc balance_branches {} {
  set stage 25.0   ;# ps, a BUFx4 beside the next one at SS
  set leaf_pad_limit 4
  set latency [lane_latency]
  set lane_pins [get_pins -of_objects [get_cells -filter "ref_name == lane" *] -filter "name == clk"]
  if {[llength $lane_pins] != 4} {
    error "branches: expected 4 lane clock pins"
  }
  detailed_placement
  for {set pass 1} {$pass <= 2} {incr pass} {
    unset_timing_derate
    sta::worst_slack_cmd max
    set target [expr {[mean_arrival $lane_pins] + $latency}]

    # UNITS AND THEIR LEAVES
    set units {}
    foreach feed [get_cells clock_*_feed] {
      regexp {^clock_(.*)_feed$} [get_full_name $feed] -> name
      set feed_net [get_nets -of_objects [get_pins -of_objects $feed -filter "direction == output"]]
      if {[string match *_gates_* $name]} {
        foreach gate [clock_sinks $feed_net 1] {
          set net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
          if {![llength [clock_sinks $net]]} continue
          lappend units [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] $net "$name [get_full_name $gate]" 1
        }
      } else {
        # The chain's head is its buffer of the highest index, or the feed where the chain is empty.
        set head $feed
        set index -1
        foreach cell [get_cells -quiet clock_${name}_*] {
          if {[regexp "^clock_${name}_(\\d+)\$" [get_full_name $cell] -> number] && $number > $index} {
            lassign [list $cell $number] head index
          }
        }
        if {![llength [clock_sinks $feed_net]]} continue
        lappend units [get_pins -of_objects $head -filter "direction == input"] $feed_net $name 0
      }
    }
    set plans {}
    foreach {pin net title gate} $units {
      lassign [leaf_groups $net] groups leaves
      set means [dict map {driver pins} $groups {mean_arrival $pins}]
      set latest [tcl::mathfunc::max {*}[dict values $means]]
      set count [expr {int(floor(($target - $latest) / $stage + 0.5))}]
      if {$count > 8} {
        error "branches: $count buffers asked for at $title, more than a routing difference explains"
      }
      lappend plans $pin $title $gate $count $latest $means $leaves
    }

    # PADS
    set added 0
    set removed 0
    global_route -start_incremental
    foreach {pin title gate count latest means leaves} $plans {
      set shift 0
      if {$count > 0} {
        insert_pads $pin $count
        incr added $count
        set shift $count
      } elseif {$count < 0 && $gate} {
        set shift [expr {-[remove_gate_pads $pin [expr {-$count}]]}]
        incr removed [expr {-$shift}]
      }
      set leaf_pads 0
      foreach {leaf leaf_input} $leaves {
        set mean [dict get $means $leaf]
        set leaf_count [expr {int(floor(($target - $shift * $stage - $mean) / $stage + 0.5))}]
        if {$leaf_count <= 0} continue
        if {$leaf_count > $leaf_pad_limit} {
          puts [format "branches, pass %d: leaf %s %.1f ps early, held to %d buffers" $pass $leaf \
            [expr {$target - $shift * $stage - $mean}] $leaf_pad_limit]
          set leaf_count $leaf_pad_limit
        }
        insert_pads $leaf_input $leaf_count
        incr leaf_pads $leaf_count
      }
      incr added $leaf_pads
      puts [format "branches, pass %d: %-44s latest leaf %6.1f ps of %d, target %6.1f ps, %+d buffers, %d below" \
        $pass $title $latest [dict size $means] $target $shift $leaf_pads]
    }
    read_sdc constraints/${::level}_func.sdc
    set_propagated_clock [all_clocks]
    puts "branches, pass $pass: $added buffers added, $removed removed"
    detailed_placement
    global_route -end_incremental -allow_congestion {*}$::route_args
    if {!$added && !$removed} break
    estimate_routes
  }
}

if {[info exists repair_after_global_route] && [llength $repair_after_global_route]} {
  if {[file exists flow/$level/clock_wires.tcl]} {
    source flow/$level/clock_wires.tcl
  }
  if {[info exists balance_branches] && $balance_branches} {
    balance_branches
  }
  # LANE TRUNK
  # The tree stage balances the top's registers to the lanes' on placement estimates. Routed by resistance, the
  # trunk's long nets took the upper layers and reached the lane clock pins 60 ps sooner (run T15), so the lanes'
  # registers ran ahead of the top's, and every path into a lane lost that much. A level that sets balance_lane_trunk
  # delays the trunk's head by delay buffers until the lanes' mean register arrival, the lane pin plus the lanes'
  # internal latency, is within half a stage of the top's own registers' mean. It runs after the branches and reads
  # arrivals with the derates lifted, as the tree stage does: with them, the top's registers read 14 ps later against
  # the lanes' view latency than without (run T25).
  if {[info exists balance_lane_trunk] && $balance_lane_trunk} {
    set lane_latency [lane_latency]

    set lane_pins [get_pins -of_objects [get_cells -filter "ref_name == lane" *] -filter "name == clk"]
    set top_pins {}
    foreach pin [all_registers -clock clk -clock_pins] {
      if {[string match {fakeram*} [get_property [get_cells -of_objects $pin] ref_name]]} continue
      if {[get_property [get_cells -of_objects $pin] ref_name] eq "lane"} continue
      lappend top_pins $pin
    }
    set trunk_head [get_cells clock_trunk_middle]
    if {[llength $lane_pins] != 4 || ![llength $top_pins] || ![llength $trunk_head]} {
      error "lane trunk: expected 4 lane clock pins, the top's registers and clock_trunk_middle"
    }
    set trunk_input [get_pins -of_objects $trunk_head -filter "direction == input"]
    lassign [[sta::sta_to_db_inst $trunk_head] getLocation] head_x head_y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set head_location [list [expr {$head_x / double($dbu)}] [expr {$head_y / double($dbu)}]]

    # insert_buffer legalizes its buffer with the detailed placer, which stops (signal 8) unless it has run in the
    # session. Buffers made in the database instead left the repair with EST-0104 (inconsistent parasitics state).
    detailed_placement
    set pad_stage 25.0   ;# ps, a BUFx4 beside the next one at SS
    for {set pass 1} {$pass <= 2} {incr pass} {
      unset_timing_derate
      sta::worst_slack_cmd max
      set lanes [expr {[mean_arrival $lane_pins] + $lane_latency}]
      set top [mean_arrival $top_pins]
      set count [expr {int(floor(($top - $lanes) / $pad_stage + 0.5))}]
      puts [format "lane trunk, pass %d: lanes' registers %.1f ps, top's registers %.1f ps, %d buffers" $pass $lanes \
        $top [expr {max($count, 0)}]]
      if {$count > 8} {
        error "lane trunk: $count buffers asked for, more than a routing difference explains"
      }

      if {$count > 0} {
        global_route -start_incremental
      }
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -load_pins $trunk_input -buffer_cell $clock_delay_buffer -location $head_location \
          -buffer_name clock_trunk_pad -net_name clock_trunk_pad_net
        set trunk_input [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects \
          $trunk_input] -filter "direction == output"]] -filter "direction == input"]
      }
      read_sdc constraints/${level}_func.sdc
      set_propagated_clock [all_clocks]
      if {$count <= 0} break
      detailed_placement
      global_route -end_incremental -allow_congestion {*}$route_args
      estimate_routes
    }
  }
  set test_controls [get_ports scan_en]
  unset_case_analysis $test_controls
  set_false_path -from [get_ports scan_en] -to [get_pins -hierarchical */SE -filter "direction == input"]

  global_route -start_incremental

  # Repair buffers placed on placement's estimates drove the frame broadcast to lane 0 as a string of five BUFx2
  # cells with up to 263 ps of slew (run T10), so slew and capacitance are repaired on the global routes first.
  if {"design" in $repair_after_global_route} {
    repair_design
  }
  if {"setup" in $repair_after_global_route} {
    repair_timing -setup -skip_gate_cloning -repair_tns 100 -setup_margin $global_route_setup_margin
  }
  # The repair left the broadcast to lane 0 behind strings of BUFx2 cells on 100 um segments, with setup 7.5 ps under
  # its margin (run T22), where the ECO's sizing by steps later gained up to 60 ps on the routed database. A level
  # that sets global_route_sizing sizes those paths here, so that the first detailed route has them.
  if {[info exists global_route_sizing] && $global_route_sizing} {
    puts "sizing on the global routes: [llength [lsort -unique [size_setup_paths $global_route_setup_margin]]] cells"
  }
  if {"hold" in $repair_after_global_route} {
    unset_dont_use [get_lib_cells $hold_cells]
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
    set_dont_use [get_lib_cells $hold_cells]
  }
  detailed_placement
  set incremental_congestion $build_dir/6_1_incremental_congestion.rpt
  file delete $incremental_congestion
  global_route -end_incremental -allow_congestion -congestion_report_file $incremental_congestion {*}$route_args
  set_case_analysis 0 $test_controls

  # The incremental route left the changed nets' overflow in place on run T10, and the whole design was then routed
  # again. A whole route also moves the nets that the repair left alone, and on layers chosen by resistance it put
  # the nets that the repair had mended back on lower metal (run T15: +9.6 ps after the repair, -137.5 ps after the
  # whole route), so it runs only where overflow is left. The router writes its congestion report only then.
  if {[file exists $incremental_congestion]} {
    puts "overflow after the incremental route: routing the whole design again"
    global_route -congestion_iterations 50 -congestion_report_file $build_dir/6_1_congestion.rpt -verbose \
      {*}$route_args
  }
  estimate_routes
  # After a cell's master has changed in the session (replace_cell or swapMaster), insert_buffer and the repair stop
  # with EST-0104 (inconsistent parasitics state), so the tree's cells are sized last, after every buffer above.
  if {[info exists clock_tree_slew_limit]} {
    size_clock_tree $clock_tree_slew_limit
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 -group_path_count 3
}

# ANTENNAS
# The ASAP7 technology file gives no antenna rules, so this finds nothing unless the rules change.
repair_antennas
check_antennas

estimate_routes
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_guides $build_dir/6_1_route.guide
write_db $build_dir/6_1_global_route.odb

