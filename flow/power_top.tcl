source [file join [file dirname [file normalize [info script]]] load.tcl]

open_stage 1_floorplan

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# die grid
# Rails on M1 and M2 and straps on M5 and M6 feed the band. Upright M7 straps cross the slices
# and take their M6 supply pins, and M8 and M9 spread the supply from the bumps over the whole
# die. Nothing below M8 enters the keep-out. Each slice draws its own run's power (51 mW) through
# this grid, and the drop analysis puts a block's current where its supply pins pass its centre,
# so the M6 pins and the M7 straps nearest to that line carry the whole slice. With M7 pairs
# every 10.8 um and one M9 strap a rail every 50 um the top dropped 2.0% on VDD and 2.2% on VSS
# against 1.8%, even with each bump fed over its pad (run 12's grid). M7 pairs every 5.4 um and a
# second M9 strap of each rail under every bump took it to 1.4% on both.
define_pdn_grid -name die -pins $power_pin_layer
add_pdn_stripe -grid die -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid die -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid die -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.08
add_pdn_stripe -grid die -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.62
lassign $m7_straps m7_offset m7_width m7_spacing m7_pitch
add_pdn_stripe -grid die -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid die -layer M8 -width 2.0 -spacing 4.25 -pitch 12.5 -offset 6.25
foreach m9_offset $m9_offsets {
  add_pdn_stripe -grid die -layer M9 -width 2.0 -spacing 23.0 -pitch 50.0 -offset $m9_offset
}
add_pdn_connect -grid die -layers {M1 M2}
add_pdn_connect -grid die -layers {M2 M5}
add_pdn_connect -grid die -layers {M5 M6}
add_pdn_connect -grid die -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid die -layers {M7 M8}
add_pdn_connect -grid die -layers {M8 M9} -cut_pitch 0.114

# slices
# Each slice brings its supply up to level M6 straps, which the die grid's M7 straps cross.
define_pdn_grid -name slices -macro -cells $blocks
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

# band srams
define_pdn_grid -name srams -macro -cells $srams -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
check_supplies

# no M7 strap over a slice's edge, and no grid shape below M7 inside a slice
set edge_straps {}
foreach slice [instances_of sac_slice] {
  set box [$slice getBBox]
  foreach net_name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        set level [[$wire getTechLayer] getRoutingLevel]
        set inside [expr {[$wire xMin] < [$box xMax] && [$wire xMax] > [$box xMin] && [$wire yMin] < [$box yMax] && [$wire yMax] > [$box yMin]}]
        if {$level < 7 && $inside} {
          lappend edge_straps "$net_name on [[$wire getTechLayer] getName] at [ord::dbu_to_microns [$wire xMin]] [ord::dbu_to_microns [$wire yMin]] in [$slice getName]"
        }
        if {$level != 7} continue
        foreach edge [list [$box xMin] [$box xMax]] {
          if {[$wire xMin] < $edge && [$wire xMax] > $edge && [$wire yMin] < [$box yMax] && [$wire yMax] > [$box yMin]} {
            lappend edge_straps "$net_name on M7 at [ord::dbu_to_microns [$wire xMin]] over [$slice getName]"
          }
        }
      }
    }
  }
}
if {[llength $edge_straps]} {
  error "grid shapes over slice edges or inside slices: [lrange [lsort -unique $edge_straps] 0 9]"
}

# bumps
# Each rail's bumps stand 50 um apart over a pair of its M9 straps (VSS at x = 25 + 50i and
# VDD at x = 50 + 50i, 3.5 um to either side), where they cross its M8 straps, in rows 50 um
# apart from the first M8 strap of the rail at or above 12.5 um: VDD at y = 12.5 + 50j and VSS
# at y = 18.75 + 50j. A bump between two M8 straps fed them through 6 um or more of the thin M9
# strap, and the top dropped 4.0% on VDD with bumps at y = 25 + 50j (run 10); on the crossings
# the same layout dropped 1.5%. A bump whose pad reaches into the keep-out is left out, which
# is the VDD bump at (100, 12.5). The pad touches both straps of its pair over its whole
# length, so the drop analysis feeds each strap every 2 um under the pad (bump_feeds.csv).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $keep_out keep_left keep_bottom keep_right keep_top
set half [expr {$bump_pad / 2}]
set bumps [open $results/bumps.csv w]
puts $bumps "net,layer,x_um,y_um,pad_um"
set feeds [open $results/bump_feeds.csv w]
puts $feeds "net,layer,x_um,y_um"
set lost 0
foreach net_name {VDD VSS} {
  set columns {}
  set rows {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      switch [[$wire getTechLayer] getName] {
        M9 {
          lappend columns [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
        }
        M8 {
          lappend rows [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
        }
      }
    }
  }
  set rows [lsort -real -unique $rows]
  set first [lsearch -exact -real -bisect $rows [expr {$bump_pitch / 4 - 1e-6}]]
  set bump_rows [lmap y [lrange $rows [expr {$first + 1}] end] {
    if {abs(fmod($y - [lindex $rows [expr {$first + 1}]], $bump_pitch)) > 1e-3} continue
    set y
  }]
  if {![llength $bump_rows]} {
    error "no M8 strap of $net_name for a bump row"
  }

  # straps that one pad covers
  set pads {}
  foreach x [lsort -real -unique $columns] {
    if {[llength $pads] && $x - [lindex $pads end 0] < $bump_pad} {
      lset pads end [concat [lindex $pads end] $x]
    } else {
      lappend pads [list $x]
    }
  }

  foreach straps $pads {
    set x [expr {([lindex $straps 0] + [lindex $straps end]) / 2}]
    if {[lindex $straps end] - [lindex $straps 0] + 2.0 > $bump_pad} {
      error "$net_name straps at $straps do not fit under one $bump_pad um pad"
    }
    foreach y $bump_rows {
      if {$x + $half > $keep_left && $x - $half < $keep_right && $y + $half > $keep_bottom
          && $y - $half < $keep_top} {
        incr lost
        continue
      }
      puts $bumps [format "%s,M9,%.3f,%.3f,%.1f" $net_name $x $y $bump_pad]
      foreach strap $straps {
        for {set step [expr {$bump_feed_step / 2 - $half}]} {$step < $half} {set step [expr {$step + $bump_feed_step}]} {
          puts $feeds [format "%s,M9,%.3f,%.3f" $net_name $strap [expr {$y + $step}]]
        }
      }
    }
  }
}
close $bumps
close $feeds
puts "bumps: $lost left out in the keep-out"

save_stage 2_power
