set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]

proc snap {value pitch direction} {
  set steps [expr {$value / $pitch}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [format %.3f [expr {$steps * $pitch}]]
}

proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc place_fixed {name orient x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# LANES
# West to east in name order, pins up against the strip
set lanes [instances_of lane]
if {[llength $lanes] != 4} {
  error "expected 4 lanes, found [llength $lanes]"
}
set x $lane_west
foreach name $lanes {
  place_fixed $name R0 $x $lane_south
  set x [expr {$x + $lane_pitch}]
}
lassign [master_size lane] lane_width lane_height

# STRIP MEMORIES
# Pin edges are vertical and face the logic that uses them: the edge queue faces the port band at the west end, and
# the result buffer faces the result port band at the east end, with the sine table beside it facing the kinematics
# engine. A memory covers M1 to M4 over 42 of the strip's 52 um, so where it stands only M6 is left for the strip's
# east-west wires. In the middle (runs T5 to T8) that column overflowed in global routing, and the same placement
# routed with no overflow once the table stood at the east end.
set strip_south [expr {$lane_south + $lane_height + $strip_gap}]
set strip_middle [expr {($strip_south + $core_north) / 2}]

set queue [instances_of fakeram7_64x256]
set tables [instances_of fakeram7_256x32]
if {[llength $queue] != 1 || [llength $tables] != 2} {
  error "expected one edge queue and two 256x32 memories, found [llength $queue] and [llength $tables]"
}

# The sine table and the result buffer share a master, and the buffer is the one inside the result path.
set buffer [lsearch -inline -glob $tables *result*]
set sine [lsearch -inline -not -exact $tables $buffer]
if {$buffer eq "" || $sine eq ""} {
  error "cannot tell the result buffer from the sine table among $tables"
}

lassign [master_size fakeram7_64x256] queue_width queue_height
place_fixed [lindex $queue 0] R0 [snap [expr {$core_west + $port_band}] 0.054 down] \
  [snap [expr {$strip_middle - $queue_height / 2}] 0.048 down]

lassign [master_size fakeram7_256x32] table_width table_height
set table_south [snap [expr {$strip_middle - $table_height / 2}] 0.048 down]
set buffer_west [snap [expr {$core_east - $port_band - $table_width}] 0.054 down]
place_fixed $buffer MY $buffer_west $table_south
place_fixed $sine R0 [snap [expr {$buffer_west - 2 * $macro_halo - $table_width}] 0.054 down] $table_south
