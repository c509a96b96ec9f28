set ::env(LIB_CORNERS) "SS"
source flow/libraries.tcl

read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef

set sdc_file $::env(SDC_FILE)
set failures {}

# SOURCED FILES
set channel [open $sdc_file]
set text [read $channel]
close $channel
foreach line [regexp -all -line -inline {^\s*source\M.*$} $text] {
  lappend failures "the file sources another: $line"
}

# CONSTRAINTS THAT MATCH NOTHING
# A query that finds nothing is only a warning of read_sdc, so its messages are searched.
sta::redirect_string_begin
set sdc_failed [catch {read_sdc $sdc_file} sdc_error]
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {$sdc_failed} {
  lappend failures "read_sdc stops: $sdc_error"
}
set unmatched [regexp -all -line -inline {^\[WARNING STA-\d+\].* not found\.$} $sdc_messages]
foreach message [lsort -unique $unmatched] {
  lappend failures "constraint matches nothing: $message"
}

# SETUP CHECKS
# check_setup must find exactly what it found with the committed SDC in the session that wrote the file.
set channel [open $::env(SDC_LOG)]
set written [read $channel]
close $channel
sta::redirect_string_begin
check_setup -verbose
set setup_messages [sta::redirect_string_end]
puts -nonewline $setup_messages
set found [regexp -all -line -inline {^Warning: .*$} $setup_messages]
set expected [lmap line [regexp -all -line -inline {^check_setup .*$} $written] {string range $line 12 end}]
foreach line $found {
  if {$line ni $expected} {
    lappend failures "check_setup: $line"
  }
}
foreach line $expected {
  if {$line ni $found} {
    lappend failures "check_setup with the committed SDC only: $line"
  }
}

# WORST SLACK
# The written file must time the level exactly as the committed one did, at the ports too, where the delays count
# from the reference register.
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
foreach {side check} {max setup min hold} {
  foreach {paths scope} [list {} all [list -from [all_inputs]] inputs [list -to [all_outputs]] outputs] {
    set worst [lindex [find_timing_paths -path_delay $side {*}$paths] 0]
    set slack none
    if {$worst ne ""} {
      set slack [format %.3f [get_property $worst slack]]
    }
    puts "worst $check slack $scope $slack"
    if {![regexp -line "^worst $check slack $scope (\\S+)$" $written -> expected]} {
      lappend failures "no worst $check slack of $scope in $::env(SDC_LOG)"
    } elseif {$slack ne $expected} {
      lappend failures "worst $check slack of $scope $slack, with the committed SDC $expected"
    }
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "[file tail $sdc_file]: pass"
