source [file join [file dirname [file normalize [info script]]] load.tcl]

# constraints of one mode at one corner, resolved against the final layout
# The port budgets name the register nearest the mean clock arrival as their reference, which
# each corner chooses for itself, so every corner gets a file of its own.
set corner $env(CORNER)
read_views $corner
read_db $results/final.odb
read_spef $results/final.spef

set ::clock_tree_built 1
foreach file $env(SDC) {
  read_constraints $file
}
set_propagated_clock [all_clocks]
check_constraints
report_worst_slack -max
report_worst_slack -min

file mkdir [file dirname $env(OUTPUT)]
write_sdc $env(OUTPUT)
