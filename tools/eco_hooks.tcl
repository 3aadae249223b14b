# functional ECO commands of the layout program, which OpenROAD does not have

# Changes the loaded design until its registers, blocks and output ports get the signals of
# the given netlist, keeping every cell that still serves.
proc netlist_patch {netlist} {
  return [update_netlist $netlist]
}

# The first call opens an incremental session on a routed design. After the edits, a call with
# -detailed places the changed cells, routes the changed nets and closes the session.
proc eco_route {args} {
  return [follow_edits {*}$args]
}
