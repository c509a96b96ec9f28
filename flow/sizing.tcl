# CELL SIZING
# Sizing by steps along the worst paths, used by the ECO on the routed database and by the global route stage.

# A database object's name as the timing engine reads it
proc sta_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# The next stronger cell of the same function and threshold, from the cells that repair may use.
proc stronger {master} {
  global dont_use_cells
  if {![regexp {^(\w+?)x(\d+)(f?)_(ASAP7_\w+)$} $master -> base drive fast flavour]} {
    return ""
  }
  set best ""
  foreach name [lsort -unique [lmap cell [get_lib_cells */${base}x*_$flavour] {get_name $cell}]] {
    if {![regexp "^${base}x(\\d+)(f?)_$flavour\$" $name -> other_drive other_fast]} continue
    set barred 0
    foreach pattern $dont_use_cells {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {$barred} continue
    set rank [expr {$other_drive * 2 + ($other_fast eq "f")}]
    if {$rank > $drive * 2 + ($fast eq "f") && ($best eq "" || $rank < $best_rank)} {
      set best $name
      set best_rank $rank
    }
  }
  return $best
}

proc size_up {inst} {
  set master [stronger [[$inst getMaster] getName]]
  if {$master eq ""} {
    return 0
  }
  replace_cell [get_cells [sta_name $inst]] $master
  return 1
}

# SETUP
# Placement's repair left long wires behind strings of small buffers, which routing made slower than the global routes
# had shown (frame broadcast to lane 0 at -166 ps in run T11). On each path under the margin, the cells from the
# endpoint back are sized up a step at a time while the endpoint gains. Returns the instances sized, in order.
proc size_setup_paths {margin} {
  set sized {}
  # The paths are read out by name first, since a change of the netlist leaves the path objects invalid.
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin] {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(SDF|DFF|ICG|fakeram|lane)} [get_property $cell ref_name]]} continue
      lappend cells [get_full_name $cell]
    }
    lappend ends [list [get_full_name [get_property $path endpoint]] $cells]
  }
  puts "setup endpoints under the margin: [llength $ends]"
  foreach entry $ends {
    lassign $entry end_name cell_names
    set end [get_pins -quiet $end_name]
    if {$end eq ""} continue
    set cells [lmap name $cell_names {
      set cell [get_cells -quiet $name]
      if {$cell eq ""} continue
      set cell
    }]
    set before [get_property $end slack_max]
    set start $before
    foreach cell [lreverse $cells] {
      if {$before >= $margin} break
      set inst [sta::sta_to_db_inst $cell]
      while {$before < $margin} {
        set master [get_property $cell ref_name]
        if {![size_up $inst]} break
        set after [get_property $end slack_max]
        if {$after < $before + 0.5} {
          replace_cell $cell $master
          break
        }
        set before $after
        lappend sized $inst
      }
    }
    if {$before > $start} {
      puts [format "setup at %s: %.1f ps to %.1f ps" $end_name $start $before]
    }
  }
  return $sized
}
