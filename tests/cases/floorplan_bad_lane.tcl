# BAD LANE FLOORPLAN
# Applied in memory to the placed lane. Each edit breaks one rule of the floorplan check.

# A west-facing grid memory of the second column turned to face the back of the third
set middle [expr {([lindex $core 0] + [lindex $core 2]) / 2}]
foreach inst $macros {
  lassign [box_of [$inst getBBox]] x0 y0
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] eq "R0" && $x0 < $middle} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation $x0 $y0
    break
  }
}

# The clock pin moved to the south edge
set clock [$block findBTerm clk]
foreach bpin [$clock getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $clock]
odb::dbBox_create $bpin [$tech findLayer M5] 86000 0 86024 500
$bpin setPlacementStatus PLACED

# A buffer dropped against a grid memory
set memory [lindex $macros 0]
lassign [box_of [$memory getBBox]] x0 y0 x1 y1
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {$x1 + 500}] [expr {$y0 + 2700}]
    break
  }
}

# Routing allowed up to M7
set max_routing_layer M7
