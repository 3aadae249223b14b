# environment: DESIGN, RESULTS, DATABASE, CORNER, OUTPUT (netlist and parasitics without suffix),
# PLATFORM_DIR, and BLOCK_VIEWS for the top
source [file join [file dirname [file normalize [info script]]] .. .. flow load.tcl]

foreach name {DATABASE CORNER OUTPUT} {
  if {![info exists env($name)] || $env($name) eq ""} {
    error "$name is not set"
  }
}
if {![file exists $env(DATABASE)]} {
  error "no database $env(DATABASE)"
}

# Before routing there is no extraction, so the timing views of a placed level carry the
# placement estimate. The estimate takes the layer values of the platform for either corner.
read_views $env(CORNER)
read_db $env(DATABASE)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement -spef_file $env(OUTPUT)_$env(CORNER).spef
if {$env(CORNER) eq "SS"} {
  write_verilog $env(OUTPUT).v
}
