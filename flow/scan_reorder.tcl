# SCAN FLOPS AND CLOCK DOMAINS
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
estimate_parasitics -placement

set domain {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    dict set domain [string map {\\ {}} [get_full_name $cell]] [get_name $clock]
  }
}

# CHAINS AS STITCHED
# Scan loads of a net are the SI pins and scan_out ports that it reaches through buffers, since placement's repair
# may have buffered a QN. A scan_in port that reaches no scan flop feeds a hardened block's chain.
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [list flop $inst]
    } elseif {[string match BUF* $master]} {
      lappend loads {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
      lappend loads [list port $index]
    }
  }
  return $loads
}

set chains {}
set limit [llength [$block getInsts]]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] || [$bterm getNet] eq "NULL"} continue
  set loads [scan_loads [$bterm getNet]]
  if {![llength $loads]} continue
  set flops {}
  while {[llength $loads] == 1 && [lindex $loads 0 0] eq "flop" && [llength $flops] < $limit} {
    set inst [lindex $loads 0 1]
    lappend flops $inst
    set loads [scan_loads [[$inst findITerm QN] getNet]]
  }
  if {$loads ne [list [list port $index]]} {
    error "the chain from scan_in\[$index\] does not end alone at scan_out\[$index\] after [llength $flops] flops"
  }
  dict set chains $index $flops
}
if {![dict size $chains]} {
  error "no scan chain of the level's own"
}

# CLOCK TREE OF EACH FLOP
# Hold is repaired at FF, so the order follows the early arrival at FF (arrival_min_rise, which is FF's in a session
# that loads SS and FF). Flops of cfg_clk take the slow latency up to their gate in such a session, but a run never
# mixes domains, so the offset is the same for all of them.
set parents {}
proc clock_path {inst} {
  set net [[$inst findITerm CLK] getNet]
  set path [list $net]
  while 1 {
    if {![dict exists $::parents $net]} {
      set parent NULL
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^(BUF|INV|ICG)} $master]} {
          set parent [[$cell findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
        }
      }
      dict set ::parents $net $parent
    }
    set net [dict get $::parents $net]
    if {$net eq "NULL"} {
      return [lreverse $path]
    }
    lappend path $net
  }
}

set clock_paths {}
set arrivals {}
dict for {index flops} $chains {
  foreach inst $flops {
    dict set clock_paths $inst [clock_path $inst]
    dict set arrivals $inst [get_property [sta::find_pin [[$inst findITerm CLK] getName]] arrival_min_rise]
  }
}

# FLOPS THAT KEEP THEIR PLACE
# A synchronizer's first stage must feed only its second stage, so where a flop loaded from an input port is
# followed by a flop that it loads, both stay. A flop whose QN starts a failing setup path at SS also stays with the
# flop after it, because the QN of an SDFHx1 is weak. A longer SI wire on it cost functional paths up to 100 ps at SS
# on the tree of run T6.
proc data_source {inst} {
  set net [[$inst findITerm D] getNet]
  set driver NULL
  for {set step 0} {$step < 4 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$driver eq "NULL"} {
    return NULL
  }
  return [$driver getInst]
}

set kept {}
dict for {index flops} $chains {
  set previous ""
  set previous_source ""
  set previous_slack 0.0
  foreach inst $flops {
    dict set kept $inst 0
    set source [data_source $inst]
    if {$previous ne "" && (($previous_source eq "port" && $source eq $previous) || $previous_slack < 0.0)} {
      dict set kept $previous 1
      dict set kept $inst 1
    }
    set previous $inst
    set previous_source $source
    set previous_slack [get_property [sta::find_pin [[$inst findITerm QN] getName]] slack_max]
  }
}

# ORDER
# Each chain keeps its ends and its domain changes. The flops between are cut, in their placed order, into runs whose
# bounding box measures at most the tree builder's cluster diameter (half its perimeter), so a run sits under a few
# leaf nets. In a run the flops follow the clock tree depth first, the latest branch first, and keep their placed
# order on one leaf net. A shift path then stays on one leaf net or goes to an earlier branch, and its launch and
# capture clocks share the most tree, which takes most of the derate out of its hold check.
proc tree_order {flops depth} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set branches {}
  foreach inst $flops {
    dict lappend branches [lindex [dict get $::clock_paths $inst] $depth] $inst
  }
  if {[dict size $branches] == 1} {
    if {[lindex [dict keys $branches] 0] eq ""} {
      return $flops
    }
    return [tree_order $flops [expr {$depth + 1}]]
  }
  set groups {}
  dict for {branch members} $branches {
    set total 0.0
    foreach inst $members {
      set total [expr {$total + [dict get $::arrivals $inst]}]
    }
    lappend groups [list [expr {$total / [llength $members]}] $members]
  }
  set order {}
  foreach group [lsort -real -decreasing -index 0 $groups] {
    lappend order {*}[tree_order [lindex $group 1] [expr {$depth + 1}]]
  }
  return $order
}

set run_span [expr {$clock_cluster_diameter * $scale}]
set orders {}
dict for {index flops} $chains {
  set segments {}
  set segment {}
  set previous_clock ""
  foreach inst [lrange $flops 1 end-1] {
    set clock [dict get $domain [string map {\\ {}} [$inst getName]]]
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      lappend segments $segment
      set segment {}
    }
    lappend segment $inst
    set previous_clock $clock
  }
  lappend segments $segment

  set order [lrange $flops 0 0]
  foreach segment $segments {
    set run {}
    foreach inst $segment {
      lassign [$inst getLocation] x y
      if {![llength $run]} {
        lassign [list $x $y $x $y] left bottom right top
      }
      set left [expr {min($left, $x)}]
      set bottom [expr {min($bottom, $y)}]
      set right [expr {max($right, $x)}]
      set top [expr {max($top, $y)}]
      if {$right - $left + $top - $bottom > $run_span || [dict get $kept $inst]} {
        lappend order {*}[tree_order $run 0]
        set run {}
        lassign [list $x $y $x $y] left bottom right top
      }
      if {[dict get $kept $inst]} {
        lappend order $inst
      } else {
        lappend run $inst
      }
    }
    lappend order {*}[tree_order $run 0]
  }
  if {[llength $flops] > 1} {
    lappend order [lindex $flops end]
  }
  dict set orders $index $order
}

# RESTITCH
# An SI with a new predecessor is joined to that flop's QN directly. A buffer left without a load is removed with its
# output net.
set buffers {}
set moved 0
dict for {index order} $orders {
  set flops [dict get $chains $index]
  set stitched {}
  foreach predecessor [lrange $flops 0 end-1] inst [lrange $flops 1 end] {
    dict set stitched $inst $predecessor
  }
  foreach predecessor [lrange $order 0 end-1] inst [lrange $order 1 end] {
    if {[dict exists $stitched $inst] && [dict get $stitched $inst] eq $predecessor} continue
    set input [$inst findITerm SI]
    set driver [[$input getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend buffers [$driver getInst]
    }
    $input disconnect
    $input connect [[$predecessor findITerm QN] getNet]
    incr moved
  }
}

set removed 0
while {[llength $buffers]} {
  set upstream {}
  foreach inst [lsort -unique $buffers] {
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend upstream [$driver getInst]
    }
  }
  set buffers $upstream
}

# CHAIN FILE
proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($::scale)}]
}

proc rising {order} {
  set count 0
  foreach previous [lrange $order 0 end-1] inst [lrange $order 1 end] {
    if {[dict get $::arrivals $inst] > [dict get $::arrivals $previous] + 1.0} {
      incr count
    }
  }
  return $count
}

proc chain_length {order} {
  set total 0.0
  foreach previous [lrange $order 0 end-1] inst [lrange $order 1 end] {
    set total [expr {$total + [distance $previous $inst]}]
  }
  return $total
}

set channel [open $build_dir/scan_chains.txt w]
puts $channel "# chain position instance inverted"
dict for {index order} $orders {
  set position 0
  foreach inst $order {
    puts $channel "$index $position [string map {\\ {}} [$inst getName]] [expr {($position + 1) % 2}]"
    incr position
  }
  set flops [dict get $chains $index]
  puts [format "scan order: chain %d, %d flops, %.0f to %.0f um between flops, %d to %d shift paths to a later clock" \
    $index [llength $order] [chain_length $flops] [chain_length $order] [rising $flops] [rising $order]]
}
close $channel
puts "scan order: [llength [lsearch -all [dict values $kept] 1]] flops kept in place, $moved SI pins moved,\
  $removed buffers removed"
