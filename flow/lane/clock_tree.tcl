# CLOCK STRUCTURE
# The lane gate is the clock gate on the clock pin's net with the largest fanout, and the unit gates are the clock
# gates that it drives. The other gates on the pin's net and the port registers stay on the ungated root.
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set pin_net [[$block findBTerm clk] getNet]

proc clock_gate_of {iterm} {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
    return $inst
  }
  return NULL
}

proc sta_pin {iterm} {
  return [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

proc sta_net {net} {
  return [get_nets [string map {\\ {}} [$net getName]]]
}

set lane_gate NULL
foreach iterm [$pin_net getITerms] {
  set gate [clock_gate_of $iterm]
  if {$gate ne "NULL" && ($lane_gate eq "NULL"
      || [[[$gate findITerm GCLK] getNet] getITermCount] > [[[$lane_gate findITerm GCLK] getNet] getITermCount])} {
    set lane_gate $gate
  }
}
set root_gates {}
set root_registers {}
foreach iterm [$pin_net getITerms] {
  set gate [clock_gate_of $iterm]
  if {$gate ne "NULL" && $gate ne $lane_gate} {
    lappend root_gates $gate
  } elseif {$gate eq "NULL" && ![$iterm isOutputSignal]} {
    lappend root_registers [sta_pin $iterm]
  }
}
set lane_net [[$lane_gate findITerm GCLK] getNet]

set unit_gates {}
set unit_pins {}
set memory_pins {}
set register_pins {}
foreach iterm [$lane_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {[clock_gate_of $iterm] ne "NULL"} {
    lappend unit_gates $inst
    lappend unit_pins [sta_pin $iterm]
  } elseif {[$inst isBlock]} {
    lappend memory_pins [sta_pin $iterm]
  } else {
    lappend register_pins [sta_pin $iterm]
  }
}
puts "lane gate [$lane_gate getName]: [llength $unit_gates] unit gates, [llength $memory_pins] memory clock pins,\
  [llength $register_pins] registers"
puts "ungated root: [llength $root_gates] gates, [llength $root_registers] registers"

# UNIT GATES
# Unit gates far from the lane gate are moved next to it, so that all of them hang on one short branch and each
# gate's own tree starts at the same point. A moved gate's enable is buffered where the gate stood, because the new
# wire of up to 110 um gave the enable 359 ps of slew against 320.
lassign [$lane_gate getLocation] lane_x lane_y
set moved 0
foreach gate $unit_gates {
  lassign [$gate getLocation] x y
  if {hypot($x - $lane_x, $y - $lane_y) > $unit_gate_reach * $scale} {
    insert_buffer -load_pins [list [sta_pin [$gate findITerm ENA]]] -buffer_cell $unit_enable_buffer \
      -location [list [expr {$x / double($scale)}] [expr {$y / double($scale)}]] -buffer_name unit_enable \
      -net_name unit_enable
    $gate setLocation [expr {$lane_x - 4 * $scale}] [expr {$lane_y - 8 * $scale}]
    incr moved
  }
}
puts "unit gates moved next to the lane gate: $moved"

# Synthesis gives the unit gates ICGx2, whose 70 ps of output slew into a tree root of 50 fF made them the slowest
# trees. They take the lane gate's size.
foreach gate $unit_gates {
  replace_cell [get_cells [string map {\\ {}} [$gate getName]]] $unit_gate_cell
}
detailed_placement

# BRANCHES OF THE LANE GATE
# The lane gate (ICGx4) drives three buffers beside it: one for the unit gates and the roots of the memories' and the
# registers' trees. Driving the 29 unit gates itself gave it 180 ps of output slew.
set branch_location [list [expr {$lane_x / double($scale)}] [expr {$lane_y / double($scale) - 3}]]
set branches [list lane_unit_branch $unit_pins lane_memory_tree $memory_pins lane_register_tree $register_pins]
foreach {name pins} $branches {
  insert_buffer -net [sta_net $lane_net] -load_pins $pins -buffer_cell $clock_root_buffer \
    -location $branch_location -buffer_name $name -net_name $name
}

# MEMORY CLOCK PINS
# Each memory clock pin gets a buffer of its own at the pin, which the tree then takes as a light sink. Hung directly
# on the tree, the pins (25 fF each) loaded its leaves to over 100 ps of slew and spread the memories over 140 ps.
foreach pin $memory_pins {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
  insert_buffer -load_pins [list $pin] -buffer_cell $memory_clock_buffer \
    -location [list [expr {$x / double($scale)}] [expr {$y / double($scale)}]] -buffer_name memory_clock \
    -net_name memory_clock
}

# TREES
# One tree for the lane gate's memories and registers and one for each gate. insert_buffer appends a number to the
# names that it is given, so the nets are found from their loads. The tree builder moves the driver of a net to the
# middle of its sinks and skips a net whose driver it takes for one of its own buffers, so the gates and the new
# buffers are locked and marked as netlist cells while it runs. Without -no_insertion_delay it splits a net that holds
# memories into a memory branch and a register branch, whose root it put 53 ps down, in the middle of the lane.
set held {}
foreach inst [$block getInsts] {
  if {[regexp {^(lane_unit_branch|lane_memory_tree|lane_register_tree|memory_clock)\d*$} [$inst getName] -> kind]} {
    $inst setSourceType NETLIST
    lappend held $inst
    set tree_root($kind) $inst
  }
}
set memory_root $tree_root(lane_memory_tree)
set register_root $tree_root(lane_register_tree)
set tree_nets {}
foreach root [list $memory_root $register_root] {
  lappend tree_nets [string map {\\ {}} [[[$root getFirstOutput] getNet] getName]]
}
foreach gate [concat $unit_gates $root_gates] {
  lappend tree_nets [string map {\\ {}} [[[$gate findITerm GCLK] getNet] getName]]
  lappend held $gate
}
foreach inst $held {
  $inst setPlacementStatus LOCKED
}
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -no_insertion_delay -repair_clock_nets
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# REGISTERS ON BRANCHES AND FAR LEAVES
# The tree builder clusters a tree's registers only above 200 of them, so the smaller gate trees end in H-tree
# buffers that drive registers directly, and it may leave such a buffer beside a memory column, far from its
# registers. A register that it clusters alone stays on a branch beside the branch's buffers, and the global router
# then routes the whole branch as a leaf on M2 and M3. The builder sized both with M5's resistance, and in run L5
# they gave up to 67 ps of clock pin slew at TT against 60. Registers on a branch get a buffer of their own beside
# them, and a buffer farther from its registers than a cluster's diameter moves to their middle.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver NULL
  set registers {}
  set others {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isClocked] && [clock_gate_of $iterm] eq "NULL" && ![[$iterm getInst] isBlock]} {
      lappend registers $iterm
    } elseif {[[$iterm getInst] getFirstOutput] ne "NULL" && [[[$iterm getInst] getFirstOutput] getNet] ne "NULL"} {
      # The builder's dummy loads drive nothing and do not make a branch.
      lappend others $iterm
    }
  }
  if {$driver eq "NULL" || ![llength $registers]
      || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue

  set sum_x 0
  set sum_y 0
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set middle_x [expr {$sum_x / [llength $registers]}]
  set middle_y [expr {$sum_y / [llength $registers]}]
  if {[llength $others]} {
    insert_buffer -load_pins [lmap iterm $registers {sta_pin $iterm}] -buffer_cell $balance_buffer \
      -location [list [expr {$middle_x / double($scale)}] [expr {$middle_y / double($scale)}]] \
      -buffer_name branch_registers -net_name branch_registers_net
    puts "[$net getName]: [llength $registers] registers on a branch get a buffer"
    continue
  }
  lassign [$driver getAvgXY] found x y
  set distance [expr {(abs($middle_x - $x) + abs($middle_y - $y)) / double($scale)}]
  if {$distance > $clock_cluster_diameter} {
    [$driver getInst] setLocation $middle_x $middle_y
    puts [format "%s: its driver moves %.1f um to its %d registers" [$net getName] $distance [llength $registers]]
  }
}
detailed_placement

# BALANCE
# The tree builder does not balance the trees of different gates against each other, and the pin's own registers
# and gates have no tree at all. The slowest tree sets the target, and every other tree root, gate or register on
# the ungated root gets one more buffer in front of it, round by round, while its sinks arrive on average more than
# half a stage early. Shared buffers in front of several gates overshot, since their delay grew with the load.
set_propagated_clock [all_clocks]

proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set output [[$iterm getInst] getFirstOutput]
    if {$output ne "NULL" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      # The tree builder's dummy loads have no output net.
      if {[$output getNet] ne "NULL"} {
        lappend sinks {*}[tree_sinks [$output getNet]]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [get_property [sta_pin $iterm] arrival_max_rise]}]
  }
  return [expr {$total / [llength $iterms]}]
}

set roots [concat [list $memory_root $register_root] $unit_gates $root_gates]
set groups {}
foreach inst $roots {
  set output [$inst getFirstOutput]
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  lappend groups [list [sta_pin $input] [tree_sinks [$output getNet]]]
}
foreach pin $root_registers {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  lappend groups [list $pin [list $iterm]]
}

for {set round 0} {$round < $balance_rounds} {incr round} {
  estimate_parasitics -placement
  if {$round == 0} {
    set target 0.0
    foreach group $groups {
      set target [expr {max($target, [mean_arrival [lindex $group 1]])}]
    }
  }
  set inserted 0
  foreach group $groups {
    lassign $group pin sinks
    if {$target - [mean_arrival $sinks] > $balance_step / 2.0} {
      insert_buffer -load_pins [list $pin] -buffer_cell $balance_buffer -buffer_name clock_delay -net_name clock_delay
      incr inserted
    }
  }
  puts [format "balance round %d: target %.1f ps, %d buffers" $round $target $inserted]
  if {!$inserted} break
}
if {$inserted} {
  error "the lane's trees were still unbalanced after $balance_rounds rounds"
}
