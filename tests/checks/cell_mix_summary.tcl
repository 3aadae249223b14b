# arguments: the figure files of the slice and the top
set slvt_limit 0.28
set hold_limit 0.10

if {[llength $argv] != 2} {
  error "usage: cell_mix_summary.tcl SLICE_FIGURES TOP_FIGURES"
}
set levels {}
foreach path $argv {
  if {![file isfile $path]} {
    error "no figures $path"
  }
  set channel [open $path]
  lassign [read $channel] design figures
  close $channel
  dict set levels $design $figures
}
foreach design {sac_slice sac_top} {
  if {![dict exists $levels $design]} {
    error "no figures of $design"
  }
}

# The block counts the top's own cells and each slice copy.
set copies [dict get $levels sac_top slices]
if {$copies != 4} {
  error "the top holds $copies slices, not 4"
}
set block {}
foreach key {cells SL cell_area hold_area hold_buffers} {
  dict set block $key [expr {[dict get $levels sac_top $key] + $copies * [dict get $levels sac_slice $key]}]
}
dict set levels "block ($copies slices)" $block

set failed {}
puts [format "%-20s %8s %8s %7s %11s %8s %10s %7s" level cells SLVT share "area um2" "hold" "hold um2" share]
dict for {level figures} $levels {
  set slvt [expr {double([dict get $figures SL]) / [dict get $figures cells]}]
  set hold [expr {[dict get $figures hold_area] / [dict get $figures cell_area]}]
  set verdict pass
  if {$slvt > $slvt_limit || $hold >= $hold_limit} {
    set verdict FAIL
    lappend failed $level
  }
  puts [format "%-20s %8d %8d %6.1f%% %11.1f %8d %10.1f %6.2f%%  %s" $level [dict get $figures cells] \
    [dict get $figures SL] [expr {100 * $slvt}] [dict get $figures cell_area] [dict get $figures hold_buffers] \
    [dict get $figures hold_area] [expr {100 * $hold}] $verdict]
}
puts [format "limits: SLVT at most %.0f%% of cells, hold buffers under %.0f%% of cell area" \
  [expr {100 * $slvt_limit}] [expr {100 * $hold_limit}]]
if {[llength $failed]} {
  puts stderr "cell mix over a limit: [join $failed {, }]"
  exit 1
}
