source flow/libraries.tcl

read_db $build_dir/4_place.odb
sta::redirect_string_begin
read_sdc constraints/${level}_func.sdc
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
source $platform/setRC.tcl
estimate_parasitics -placement

set failures {}
set block [ord::get_db_block]

# CONSTRAINTS THAT MATCH NOTHING
# A query in the SDC that finds nothing is only a warning of read_sdc, so its messages are searched, from this
# reading and from the placement's.
set channel [open $build_dir/4_place.log]
set place_messages [read $channel]
close $channel
set unmatched [regexp -all -line -inline {^\[WARNING STA-\d+\].* not found\.$} "$sdc_messages\n$place_messages"]
foreach message [lsort -unique $unmatched] {
  lappend failures "constraint matches nothing: $message"
}

# UNCONSTRAINED ENDPOINTS
set unconstrained 0
foreach path [sta::find_timing_paths -unconstrained -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  if {[$path slack] > 1e20} {
    incr unconstrained
    if {$unconstrained <= 10} {
      puts "unconstrained: [get_full_name [$path pin]]"
    }
  }
}
if {$unconstrained > 0} {
  lappend failures "$unconstrained unconstrained endpoints"
}

# MACROS
# Every macro is placed inside the core and overlaps no other.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend failures "macro [$inst getName] is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set one [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set two [[lindex $macros $j] getBBox]
    if {[$one xMin] < [$two xMax] && [$two xMin] < [$one xMax] && [$one yMin] < [$two yMax] && [$two yMin] < [$one yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# SUPPLY PINS
set open_supplies 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$term getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  lappend failures "$open_supplies supply pins are on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid of $net: $message"
  }
}

puts "macros [llength $macros], unconstrained endpoints $unconstrained, unmatched constraints [llength $unmatched],\
  open supply pins $open_supplies"
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "placement checks: pass"
