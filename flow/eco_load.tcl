# The functional ECO commands come from the layout program's hooks (tools/), which define
# netlist_patch and eco_route. Without them an ECO stage stops at its first use of either.
if {[info exists env(ECO_HOOKS)]} {
  source $env(ECO_HOOKS)
} else {
  proc netlist_patch {args} {
    error "netlist_patch needs the layout program's ECO hooks"
  }
  proc eco_route {args} {
    error "eco_route needs the layout program's ECO hooks"
  }
}
