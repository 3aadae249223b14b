set platform $env(PLATFORM_DIR)
set design $env(DESIGN)
set results $env(RESULTS)
file mkdir $results
set flow [file dirname [file normalize [info script]]]
source $flow/[string map {sac_ {}} $design].tcl

# Settings, checks and the routed repair that only the layout program in use has come from its
# hooks (tools/), which define layout_settings, wiring_faults, close_routing and
# repair_extracted_timing. Without them the settings are left alone and the rest stops the
# stage that calls it.
if {[info exists env(LAYOUT_HOOKS)]} {
  source $env(LAYOUT_HOOKS)
} else {
  proc layout_settings {} {}
}

# technology, cells and macros
proc read_views {{corners SS}} {
  global platform
  set several [expr {[llength $corners] > 1}]
  if {$several} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set files {}
    foreach vt {RVT LVT SLVT} {
      foreach group {SIMPLE INVBUF AO OA} {
        lappend files [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz] 0]
      }
      lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach macro $::srams {
      lappend files $platform/lib/NLDM/$macro.lib
    }
    foreach block $::blocks {
      lappend files $::env(BLOCK_VIEWS)/${block}_$corner.lib
    }
    foreach file $files {
      if {$several} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }

  # cells kept out of repairs, as in synthesis
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DHLx* DLLx*}
}

proc read_layouts {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::srams {
    read_lef $platform/lef/$macro.lef
  }
  foreach block $::blocks {
    read_lef $::env(BLOCK_VIEWS)/$block.lef
  }
}

proc open_stage {stage {corners SS}} {
  global results
  read_views $corners
  read_db $results/$stage.odb
}

proc save_stage {stage} {
  global results
  write_db $results/$stage.odb
  write_def $results/$stage.def
}

proc core_site {} {
  foreach library [[ord::get_db] getLibs] {
    set site [$library findSite asap7sc7p5t]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no core site"
}

# macros of one master, in name order
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

# The placer's own command moves the macro by the least step that puts its pins on the tracks.
proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# clock ports that reach a clock net through buffers, gates and the clock mux
proc clock_sources {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [$net getName] in $seen} continue
    lappend seen [$net getName]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $::clock_ports} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      foreach input [$inst getITerms] {
        if {![$input isInputSignal]} continue
        if {[string match ICG* [[$inst getMaster] getName]] && [[$input getMTerm] getName] ne "CLK"} continue
        lappend pending [$input getNet]
      }
    }
  }
  return [lsort -unique $found]
}

# constraints
# A query in the constraints that matches nothing stops the flow, because the timer would
# only warn and leave that constraint out.
proc strict_query {query args} {
  set patterns [lindex $args end]
  if {[llength $args] == 0 || [string match -* $patterns] || "-quiet" in $args
      || "-of_objects" in $args || "-filter" in $args} {
    return [::loose_$query {*}$args]
  }
  set found {}
  foreach pattern $patterns {
    set match [::loose_$query {*}[lrange $args 0 end-1] $pattern]
    if {![llength $match]} {
      error "constraint query $query $pattern matches nothing"
    }
    lappend found {*}$match
  }
  return $found
}

proc read_constraints {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::loose_$query
    interp alias {} ::$query {} strict_query $query
  }
  set failed [catch {read_sdc $sdc} message]
  foreach query $queries {
    interp alias {} ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} {
    error $message
  }
  source $::platform/setRC.tcl
}

# The modes hold scan_en (and the slice's bist_active) by case analysis, which leaves their nets
# out of every repair and of port buffering. The layout stages free them, so that each gets a
# port buffer and a buffer tree against its slew limit, and the shift paths get hold repair.
#
# Freed, scan_en kept the functional modes' 400 ps input delay, which at 1 GHz left its tree
# to the top's APB registers 97 ps short (run 16) where the tester gives it 4 ns at 100 MHz
# (shift mode). The stages time it with no outside delay at the core clock instead, which is
# still far tighter than the tester's budget.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}$::core_clock -max 0 [get_ports scan_en]
  set bist_active [get_ports -quiet bist_active]
  if {[llength $bist_active]} {
    unset_case_analysis $bist_active
  }
}

# An endpoint that no constraint reaches stops the flow.
proc check_constraints {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
    error "unconstrained endpoints, unclocked registers or loops"
  }
}

# macros
# Each macro must lie inside the core, on the site grid across and the manufacturing grid up (the
# placer moves it by up to a track so that its pins meet the tracks), in an orientation of the plan,
# fixed, and clear of every other macro and its halo.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set origin [$row getOrigin]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {([$box xMin] - [lindex $origin 0]) % [$site getWidth] || [$box yMin] % $grid} {
      lappend faults "$name is off the placement grid"
    }
    if {[$inst getOrient] ni $::macro_orientations} {
      lappend faults "$name is placed [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "FIXED"} {
      lappend faults "$name is not fixed"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getId] >= [$second getId]} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macros: [join $faults {; }]"
  }
  puts "macros: [llength $macros] placed legally"
}

# supplies
# Every supply pin of every instance must be on VDD or VSS and the grid must reach it.
proc check_supplies {} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins unconnected, such as [lrange $open 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}
