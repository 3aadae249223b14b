# settings of the layout program that OpenROAD does not have

proc layout_settings {} {
  if {$::design eq "sac_top"} {
    # no crosstalk repair: no limit asks for it, and into and over the slices it added 8,741
    # buffers and 22,000 tracks of overflow to the global route of run 07
    set_signoff_parts -noise_cures 0 -block_copies 0
  }
}

# the wiring check, and the routed finish and repair, as the layout program names them
proc wiring_faults {} {
  return [check_wiring]
}

proc close_routing {} {
  finish_route
}

proc repair_extracted_timing {args} {
  repair_routed_timing {*}$args
}
