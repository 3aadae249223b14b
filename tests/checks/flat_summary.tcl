# arguments: the result files of every mode and corner
if {![llength $argv]} {
  error "usage: flat_summary.tcl RESULT..."
}
set failed {}
puts [format "%-10s %-6s %12s %12s %12s %12s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach path $argv {
  if {![file isfile $path]} {
    error "no result $path"
  }
  set channel [open $path]
  set line [string trim [read $channel]]
  close $channel
  if {![regexp {^flat (\S+) (\S+) setup_wns_ps (\S+) setup_tns_ps (\S+) hold_wns_ps (\S+) hold_tns_ps (\S+)$} \
        $line -> mode corner setup_wns setup_tns hold_wns hold_tns]} {
    error "result not understood in $path: $line"
  }
  foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
    if {![string is double -strict $value]} {
      error "result not understood in $path: $line"
    }
  }
  set verdict pass
  if {$setup_wns < 0 || $hold_wns < 0} {
    set verdict FAIL
    lappend failed "$mode $corner"
  }
  puts [format "%-10s %-6s %9.1f ps %9.1f ps %9.1f ps %9.1f ps  %s" $mode $corner $setup_wns $setup_tns \
    $hold_wns $hold_tns $verdict]
}
if {[llength $failed]} {
  puts stderr "flat timing: negative slack in [join $failed {, }]"
  exit 1
}
