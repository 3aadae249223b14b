# synthesis: gatesyn, layout: laypnr, equivalence: eqcheck

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

# synthesis script: top, constraints, output folder, black boxes, sources
SYNTHESIZE = THREADS=$(THREADS) $(GATESYN) tools/synth.tcl

# one layout stage: an OpenROAD-command script, run to its end or its first error
LAYOUT = LAYOUT_HOOKS=tools/layout_hooks.tcl $(LAYPNR) -threads $(THREADS) -exit

# equivalence of a placed netlist: the netlist without scan outputs, then the check
EQUIVALENCE_NETLIST = $(LAYPNR) -exit tools/equivalence_netlist.tcl
EQUIVALENCE = THREADS=$(THREADS) sh tools/equivalence.sh

# simulation: compiles and runs the bench at once, in four states
SIMULATE = poppy sim --top sac_tb --seed $(SEED)

# a functional ECO stage, with the layout program's ECO commands
ECO_LAYOUT = ECO_HOOKS=tools/eco_hooks.tcl $(LAYOUT)
