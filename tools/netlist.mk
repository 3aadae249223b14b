# gate-level checks: netlists written by laypnr, runs in poppy

LAYPNR ?= laypnr

# netlist of a layout database, for runs before the final netlists exist
WRITE_NETLIST = $(LAYPNR) -threads 1 -exit tests/netlist/write_netlist.tcl

# A poppy run keeps close to two cores busy even on one thread, because the compiling parent
# stays beside the simulation, so runs get one thread each and half the budget goes side by side.
NETSIM_THREADS ?= 4
NETSIM_JOBS = $(shell expr $(NETSIM_THREADS) / 2 \| 1)

# one four-state run of a named bench top, compiled and run at once
SIMULATE_RTL_TOP = poppy sim --seed $(SEED) --threads 1 --build-threads 1 --top

# Gate-level runs leave out the cells' specify blocks: the netlists run without delays, apart
# from the clock-to-output delay in the copied cell models.
SIMULATE_NETLIST_TOP = poppy sim -nospecify --seed $(SEED) --threads 1 --build-threads 1 --top
