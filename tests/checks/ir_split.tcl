# arguments: slice report.json, top report.json, top DEF, bump list
package require json

set scale 1.25
set total_limit 3.0
set shares {sac_slice 0.6 sac_top 1.8}
set bump_pitch 50.0
set bump_offsets {VSS 25.0 VDD 50.0}
set keep_out {80.0 0.0 120.0 40.0}

if {[llength $argv] != 4} {
  error "usage: ir_split.tcl SLICE_REPORT TOP_REPORT TOP_DEF BUMPS"
}
lassign $argv slice_report top_report top_def bump_list

proc contents {path} {
  if {![file isfile $path]} {
    error "no file $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# drops of each level at the MBIST power
set drops {}
set rails {}
foreach {design path} [list sac_slice $slice_report sac_top $top_report] {
  set report [json::json2dict [contents $path]]
  # a variant of the level's configuration, such as an ECO's, is a report of that level
  if {![dict exists $report name] || ([dict get $report name] ne $design && ![string match $design-* [dict get $report name]])} {
    error "$path is not a report of $design"
  }
  if {![dict exists $report figures ir_drop_pct]} {
    error "$path has no ir_drop_pct figure"
  }
  set value [dict get $report figures ir_drop_pct]
  if {![string is double -strict $value] || $value < 0} {
    error "$path: ir_drop_pct is $value"
  }
  dict set drops $design $value

  # The figure is the worse rail. The drop of each rail stands at the head of its item's text.
  if {[dict exists $report checks ir items]} {
    foreach item [dict get $report checks ir items] {
      if {![regexp {^drop/(\S+)$} [dict get $item name] -> net]} continue
      if {![regexp {^([0-9.eE+-]+) %} [dict get $item text] -> rail]} {
        error "$path: drop of $net not understood: [dict get $item text]"
      }
      dict set rails $net $design $rail
    }
  }
}

set failed 0
set slice_scaled [expr {$scale * [dict get $drops sac_slice]}]
set top_scaled [expr {$scale * [dict get $drops sac_top]}]
set sum [expr {$slice_scaled + $top_scaled}]
puts [format "%-10s %12s %14s %14s" level "at MBIST" "at 1.25 times" "share of 3%"]
foreach design {sac_slice sac_top} {
  set share [expr {$scale * [dict get $shares $design]}]
  set scaled [expr {$scale * [dict get $drops $design]}]
  puts [format "%-10s %11.3f%% %13.3f%% %13.3f%%  %s" $design [dict get $drops $design] $scaled $share \
    [expr {$scaled <= $share ? "within" : "over"}]]
}
puts [format "%-10s %11.3f%% %13.3f%% %13.3f%%  %s" sum [expr {$sum / $scale}] $sum $total_limit \
  [expr {$sum <= $total_limit ? "pass" : "FAIL"}]]
if {$sum > $total_limit} {
  incr failed
}
dict for {net levels} $rails {
  if {![dict exists $levels sac_slice] || ![dict exists $levels sac_top]} {
    puts "rail $net: drop given by one level only"
    continue
  }
  set rail_sum [expr {$scale * ([dict get $levels sac_slice] + [dict get $levels sac_top])}]
  puts [format "rail %-5s %.3f%% + %.3f%% at MBIST, %.3f%% at 1.25 times  %s" $net [dict get $levels sac_slice] \
    [dict get $levels sac_top] $rail_sum [expr {$rail_sum <= $total_limit ? "pass" : "FAIL"}]]
  if {$rail_sum > $total_limit} {
    incr failed
  }
}

# bumps lost to the keep-out
if {![regexp {DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} [contents $top_def] -> x0 y0 x1 y1]
    || ![regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} [contents $top_def] -> dbu]} {
  error "no die area in $top_def"
}
set width [expr {double($x1 - $x0) / $dbu}]
set height [expr {double($y1 - $y0) / $dbu}]
lassign $keep_out keep_left keep_bottom keep_right keep_top

# A bump is lost when its pad reaches into the keep-out.
proc in_keep_out {x y pad} {
  global keep_left keep_bottom keep_right keep_top
  set half [expr {$pad / 2.0}]
  expr {$x + $half > $keep_left && $x - $half < $keep_right && $y + $half > $keep_bottom
    && $y - $half < $keep_top}
}

set listed 0
set inside {}
set pads {}
foreach line [lrange [split [string trim [contents $bump_list]] \n] 1 end] {
  if {![regexp {^(\w+),(\w+),([0-9.]+),([0-9.]+),([0-9.]+)$} $line -> net layer x y pad]} {
    error "bump line not understood: $line"
  }
  incr listed
  dict set pads $pad 1
  if {[in_keep_out $x $y $pad]} {
    lappend inside "$net ($x, $y)"
  }
}
if {[dict size $pads] != 1} {
  error "bump list: pads of [join [dict keys $pads] {, }] um, not one size"
}
set pad [lindex [dict keys $pads] 0]

set grid 0
set lost {}
dict for {net offset} $bump_offsets {
  for {set x $offset} {$x < $width} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$bump_pitch / 2}]} {$y < $height} {set y [expr {$y + $bump_pitch}]} {
      incr grid
      if {[in_keep_out $x $y $pad]} {
        lappend lost "$net ($x, $y)"
      }
    }
  }
}
puts [format "bumps: %d on the 50 um grid of the %.3f x %.3f um die, %d with a %.1f um pad lost to the keep-out: %s" \
  $grid $width $height [llength $lost] $pad [join $lost {, }]]
puts "bump list: $listed bumps, [llength $inside] in the keep-out"
if {[llength $inside] || $listed != $grid - [llength $lost]} {
  puts "FAIL bump list does not match the grid less the keep-out"
  incr failed
}

if {$failed} {
  puts stderr "ir split: $failed limits missed"
  exit 1
}
