#!/usr/bin/env tclsh
lassign $argv sdc_file bad_file

set channel [open $sdc_file]
set lines [split [read $channel] \n]
close $channel

# FIRST CLOCK REMOVED
set index [lsearch -regexp $lines {^create_clock }]
if {$index < 0} {
  puts stderr "no create_clock in $sdc_file"
  exit 1
}
puts "removed: [lindex $lines $index]"
set lines [lreplace $lines $index $index]

set channel [open $bad_file w]
puts -nonewline $channel [join $lines \n]
close $channel
