set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
foreach block $::env(HARD_BLOCKS) {
  read_lef build/$block/$block.lef
}

# TIMING LIBRARIES
# Placement works at the slow corner. The clock tree and routing stages repair at the slow and fast corners together
# (LIB_CORNERS), and the lane's views are written one corner a session (LIB_CORNER).
set corners SS
if {[info exists ::env(LIB_CORNERS)]} {
  set corners $::env(LIB_CORNERS)
} elseif {[info exists ::env(LIB_CORNER)]} {
  set corners $::env(LIB_CORNER)
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
source $platform/liberty_suppressions.tcl
set view_names {SS slow TT typical FF fast}
foreach corner $corners {
  set corner_args {}
  if {[llength $corners] > 1} {
    set corner_args [list -corner $corner]
  }
  set files {}
  foreach flavour {LVT RVT SLVT} {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $group _] name date
      lappend files $lib_dir/asap7sc7p5t_${name}_${flavour}_${corner}_nldm_$date.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }

  # The memories have one typical view, which stands for every corner.
  foreach macro $::env(MACROS) {
    lappend files $lib_dir/$macro.lib
  }
  foreach block $::env(HARD_BLOCKS) {
    lappend files build/$block/${block}_[dict get $view_names $corner].lib
  }
  foreach file $files {
    read_liberty {*}$corner_args $file
  }
  dict set liberty_files $corner $files
}

# CELL CHOICES
# Flops without a scan twin, the platform's weak cells, and SLVT buffers, which repair would spend freely.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* BUF*_ASAP7_75t_SL}

# The RVT delay cells, which the weak-cell pattern above bars, are freed for hold repair alone, where one of them
# stands in for a chain of BUFx2. HB4xp67 is left out, because three of them on an input path missed setup at SS.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}
