# arguments: the margin in ps, then the result files of both sides for every mode and corner
if {[llength $argv] < 3 || ![string is double -strict [lindex $argv 0]]} {
  error "usage: port_timing_summary.tcl MARGIN_PS RESULT..."
}
set margin [lindex $argv 0]

# results by mode and corner
set results {}
foreach path [lrange $argv 1 end] {
  if {![file isfile $path]} {
    error "no result $path"
  }
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {![regexp {^ports (flat|model) (\S+) (\S+)$} [lindex $lines 0] -> side mode corner]} {
    error "result not understood in $path: [lindex $lines 0]"
  }
  if {![regexp {^latency_free( .*)?$} [lindex $lines 1] -> latency_free]} {
    error "result not understood in $path: [lindex $lines 1]"
  }
  set ports {}
  foreach line [lrange $lines 2 end] {
    if {![regexp {^(\S+) (\S+) (\S+)$} $line -> port setup hold]} {
      error "result not understood in $path: $line"
    }
    foreach value [list $setup $hold] {
      if {$value ne "-" && ![string is double -strict $value]} {
        error "result not understood in $path: $line"
      }
    }
    dict set ports $port [list $setup $hold]
  }
  if {![dict size $ports]} {
    error "no ports in $path"
  }
  dict set results "$mode $corner" $side [list [lsort [string trim $latency_free]] $ports]
}

# the model's slack less the flat slack at every port
set failed {}
puts [format "%-8s %-6s %8s %28s %28s  %s" mode corner compared "setup (model - flat)" "hold (model - flat)" verdict]
dict for {key sides} $results {
  lassign $key mode corner
  foreach side {flat model} {
    if {![dict exists $sides $side]} {
      error "$mode $corner: no $side result"
    }
  }
  lassign [dict get $sides flat] flat_free flat_ports
  lassign [dict get $sides model] model_free model_ports
  if {$flat_free ne $model_free} {
    error "$mode $corner: the sides read different latency-free inputs ($flat_free; $model_free)"
  }
  if {[lsort [dict keys $flat_ports]] ne [lsort [dict keys $model_ports]]} {
    error "$mode $corner: the sides have different ports"
  }
  set faults {}
  set compared 0
  set worst {setup {0 -} hold {0 -}}
  dict for {port flat} $flat_ports {
    set model [dict get $model_ports $port]
    foreach side {setup hold} flat_slack $flat model_slack $model {
      if {$side eq "setup" && $port in $flat_free} continue
      if {($flat_slack eq "-") != ($model_slack eq "-")} {
        lappend faults "$port $side timed on one side only (flat $flat_slack, model $model_slack)"
        continue
      }
      if {$flat_slack eq "-"} continue
      incr compared
      set difference [expr {$model_slack - $flat_slack}]
      if {abs($difference) > abs([lindex [dict get $worst $side] 0])} {
        dict set worst $side [list $difference $port]
      }
      if {abs($difference) > $margin} {
        lappend faults [format "%s %s %+.1f ps (flat %s, model %s)" $port $side $difference $flat_slack $model_slack]
      }
    }
  }
  if {!$compared} {
    error "$mode $corner: no port compared"
  }
  set verdict pass
  if {[llength $faults]} {
    set verdict FAIL
    lappend failed "$mode $corner"
  }
  set columns {}
  foreach side {setup hold} {
    lassign [dict get $worst $side] difference port
    lappend columns [format "%+7.1f ps at %-16s" $difference $port]
  }
  puts [format "%-8s %-6s %8d %28s %28s  %s" $mode $corner $compared {*}$columns $verdict]
  if {[llength $flat_free]} {
    puts "         setup left to the constraints at $flat_free"
  }
  foreach fault [lrange $faults 0 9] {
    puts "         $fault"
  }
  if {[llength $faults] > 10} {
    puts "         and [expr {[llength $faults] - 10}] more"
  }
}
if {[llength $failed]} {
  puts stderr "timing model against flat timing: disagreement beyond $margin ps in [join $failed {, }]"
  exit 1
}
puts "timing model against flat timing: every port within $margin ps"
