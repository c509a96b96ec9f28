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

# SLOW CORNER
source $platform/liberty_suppressions.tcl
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}
foreach block $::env(HARD_BLOCKS) {
  read_liberty build/$block/${block}_slow.lib
}
