# environment: that of flat_load.tcl and RESULT
source [file join [file dirname [file normalize [info script]]] flat_load.tcl]

set sdc [input_file SDC]
set mode [file rootname [file tail $sdc]]
read_parasitics
read_mode $sdc
check_constraints

# worst paths
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1

# setup and hold figures in ps
set figures {}
foreach {side delay} {setup max hold min} {
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  if {![string is double -strict $worst] || abs($worst) > 1e6} {
    error "$mode $corner: no $side paths timed (worst slack $worst)"
  }
  lappend figures [format "%s_wns_ps %.1f %s_tns_ps %.1f" $side $worst $side $total]
}
set line "flat $mode $corner [join $figures { }]"
puts $line
set channel [open [setting RESULT] w]
puts $channel $line
close $channel
