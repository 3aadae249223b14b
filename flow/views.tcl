source [file join [file dirname [file normalize [info script]]] load.tcl]

# hand-off views of one level at one corner, from its final database: the parasitics, a timing
# model and the abstract, each written where the make target names it
set corner $env(CORNER)
read_views $corner
read_db $results/final.odb

# parasitics
# The platform's layer values stop at M7, and the extraction would guess M8 and M9 from their
# sizes, so they take the resistance of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set rules $platform/rcx_patterns.rules
if {$env(SPEF) ne ""} {
  extract_parasitics -ext_model_file $rules
  write_spef $env(SPEF)
  read_spef $env(SPEF)
} else {
  extract_parasitics -for_timing -ext_model_file $rules
}

# timing model
# The constraints are read without port drivers, as for the slice's own views, so that the
# clock port's driver is not counted into every arc.
if {$env(LIBERTY) ne ""} {
  set port_drivers 0
  set ::clock_tree_built 1
  read_constraints $env(LIBERTY_SDC)
  set_propagated_clock [all_clocks]
  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name [file rootname [file tail $env(LIBERTY)]] $env(LIBERTY)
}

# abstract, once
# It is written as the slice's is: shapes within a micron of the edge as drawn, the rest of each
# busy layer closed, and pin_metal.py then joins the wires on each pin into the pin.
if {$env(ABSTRACT) ne ""} {
  write_abstract_lef -edge_detail 1.0 -bloat_factor 0 $env(ABSTRACT)
}
