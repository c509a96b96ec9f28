yosys -import

set level $::env(LEVEL)
set out_dir $::env(BUILD_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# The first flavour gives the flops, so registers and clock paths stay on LVT.
set flavours {LVT RVT SLVT}
set cell_libs {}
foreach flavour $flavours {
  foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
    lassign [split $group _] name date
    lappend cell_libs $lib_dir/asap7sc7p5t_${name}_${flavour}_SS_nldm_$date.lib.gz
  }
  lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_[lindex $flavours 0]_SS_nldm_220123.lib

foreach lib $cell_libs {
  read_liberty -lib $lib
}
foreach macro $::env(MACROS) {
  read_liberty -lib $lib_dir/$macro.lib
}

# Flops without a scan twin, and cells the platform keeps out of dense logic. ABC's own buffers stay off SLVT,
# where they took a tenth of all cells and pushed the SLVT share over its limit.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* BUF*_ASAP7_75t_SL}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# ELABORATION
set slang_args [list -D SYNTHESIS --top $level]
foreach block $::env(HARD_BLOCKS) {
  lappend slang_args --blackboxed-module $block
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $level

# GENERIC SYNTHESIS
# State machines keep the RTL's encoding (-nofsm). A recoded state register keeps its RTL name with a new meaning
# for each bit, so the register-by-register proof against the RTL loses it and every register that it feeds.
synth -top $level -flatten -booth -noabc -nofsm -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete {t:$print}
opt -purge

# CLOCK GATES
# Gates from the RTL's wrapper already take scan_en; the inferred ones come tied low and are moved to scan_en so
# that every register shifts in shift mode.
setattr -set rtl_gate 1 t:ICG*
clockgate -pos ICGx2_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 4
yosys cd $level
foreach gate [split [string trim [tee -q -s result.string select -list t:ICGx2_ASAP7_75t_L a:rtl_gate %d]] "\n"] {
  if {$gate eq ""} continue
  connect -port [lindex [split $gate /] end] SE scan_en
}
yosys cd ..

# REGISTER NAMES
# Flops take the names of the register bits they drive, so that timing paths and equivalence points read as the RTL.
splitnets
yosys rename -wire t:*DFF*

# TECHNOLOGY MAPPING
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

set constraints $out_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel

set lib_args {}
foreach lib $cell_libs {
  lappend lib_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D 1000 {*}$lib_args {*}$dont_use_args -constr $constraints

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# HARDENED BLOCKS
# A hardened block is a cell without parameters, so the values that elaboration wrote on its instances are dropped.
foreach block $::env(HARD_BLOCKS) {
  set names {}
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} [tee -q -s result.string dump t:$block]] {
    dict set names $name 1
  }
  foreach name [dict keys $names] {
    setparam -unset $name t:$block
  }
}

# REPORTS AND NETLIST
tee -o $out_dir/1_synth_check.rpt check
tee -o $out_dir/1_synth_stat.rpt stat {*}$lib_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
