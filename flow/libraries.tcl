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
# The flow works at the slow corner. Views of the lane for other corners are written in sessions of their own.
set corner SS
if {[info exists ::env(LIB_CORNER)]} {
  set corner $::env(LIB_CORNER)
}
source $platform/liberty_suppressions.tcl
foreach flavour {LVT RVT SLVT} {
  foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
    lassign [split $group _] name date
    read_liberty $lib_dir/asap7sc7p5t_${name}_${flavour}_${corner}_nldm_$date.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}
foreach block $::env(HARD_BLOCKS) {
  read_liberty build/$block/${block}_slow.lib
}
