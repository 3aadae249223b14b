source [file join [file dirname [file normalize [info script]]] .. .. flow load.tcl]

read_views
read_db $env(DATABASE)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $env(OUTPUT)
puts "netlist: $env(OUTPUT)"
