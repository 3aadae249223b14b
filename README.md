# Bilberry-SAC

Bilberry-SAC is the security association context cache of one port of a 400G DPU's
RDMA transmit pipeline. A lookup names a 20-bit SA ID and a frame length, and the
block returns the 512-bit context (key, salt and the transmit counter that forms the
AES-GCM nonce, byte and lifetime counters) while it advances the counters of its
cached copy. Contexts live in a million-entry table in host memory, are fetched over
AXI4 and are written back when a dirty line is evicted. The design is four hardened
slice partitions (`sac_slice`, each a 4-way, 64-set bank with its read-modify-write
path and write-back buffer) and a top (`sac_top`: intake, park table, AXI manager,
fill buffer, response merge, APB registers, TAP and MBIST), in ASAP7 at 1.0 GHz with
26 SRAM macros.

![top after placement](doc/pictures/top_placed.png)

## Targets and results

Layout figures come from run 05 (both levels, RTL of commit 06826db) and bench figures
from the sign-off command's bench check at the same RTL. `runs/` has the table of runs and
their records. Timing is at SS
(0.63 V, 100 C) with 5% OCV derates, 30 ps setup and 8 ps hold uncertainty, with ideal
clocks: no clock tree or routing has been built yet.

| Target | Specification | Measured | From |
|---|---|---|---|
| Core clock, slice | 1.0 GHz | WNS +85.2 ps, TNS 0 after placement | run 05 |
| Core clock, top | 1.0 GHz | WNS +40.2 ps, TNS 0 after placement; -249.2 ps on global-route wires | run 05 |
| Lookup rate, 1,024 SAs | at least 595 Mpps | 756.2 Mpps | test=workload |
| Hot SA, two SAs alternating in one slice | one per cycle | 1,000 and 1,000 Mpps | test=hot |
| Hit latency without contention | at most 12 cycles | 11 cycles, handshake to handshake | test=workload |
| Slice utilization | 54% | 54.0% at floorplan | run 05 |
| Channels between slices | at most 12 um | 11.988 um | run 05 |
| Outline | 1.4:1, wide side north | 389.718 x 278.370 um | run 05 |
| SLVT share | at most 28% of cells | slice 0.3%, top 10.1% | run 05 |
| Cells | slice 24,000, top 18,000 (plan) | slice 17,701, top 47,094 | run 05 |
| Top global route | no overflow | 6,242 overflow | run 05 |
| MBIST | every macro passes | 26 of 26 on RTL; netlists not yet simulated | test=mbist |
| Scan | 16 chains within 5% | stitched after placement; shift not yet simulated | run 05 |
| Hold buffers | under 10% of cell area | not measured (no clock tree) | |
| Every mode at SS and FF | setup and hold met | not run (no routed database) | |
| Static IR drop | 3% per rail | not run | |

## Status

Signed off: nothing. The design is placed at both levels; routing, the clock trees,
GDS and the full sign-off run are the next work.

Closed:
- Specification, interface, integration notes and design review (`doc/`); the review's
  cases and the six cases of a second reading have fixes, and each names its cover.
- Murphi models of the messages and of the slice pipeline with intake (`make model`):
  both pass, six counterexamples to the rules as first written are fixed, and the
  review's DR-1, DR-2 and DR-7 faults fail as they should.
- RTL of both levels at full size, 26 macros, scan ports in the RTL.
- The self-checking testbench: all 11 runs pass in the sign-off command's bench check
  and in the four-state simulator.
- Constraints for every mode of both levels; the sign-off command's early checks pass on
  the placed slice.
- The flow through placement for both levels and a trial global route of the top, with
  layout pictures; the slice's placed netlist is proved equal to its RTL.

Open:
- The top's own logic is about 47,100 cells against the plan's 18,000 (the locked planned
  size is 36,000, and the size check passes); `doc/plan.rst` gives the reason.
- Top global route: 6,242 overflow at the north edge, where AXI pins crowd a channel, and
  -249.2 ps from slice 0's weakly driven response outputs to the first merge register
  (run 05).
- Mutants: the bench catches 17 of 30 drawn mutants at the slice and 22 of 30 (11 of 20
  in control logic) at the top, against 26 and 14 needed (`signoff/pending`); the
  survivors need directed tests.
- No run injects a tag parity error; DR-19 stays open. The top's IR drop with the slices'
  load (DR-18) is not run.
- Not yet built: clock trees, routing, GDS, hand-off views beyond the slice's LEF and
  Liberty, netlist simulations (MBIST, scan shift, four-state reset check) and coverage.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the sign-off command's lock, design, bench and mutation checks on both levels,
the slice through global placement with its floorplan check and the equivalence of its
placed netlist with the RTL, both levels through placement with the top's floorplan
check, and the sign-off command's early constraint checks on both placed levels. It
takes about an hour on 15 cores, most of it in the top's mutation check (22 minutes) and
the early checks. Other targets:

| Target | What it does |
|---|---|
| `make slice`, `make top` | synthesis, floorplan, power grid, scan, placement and slice views |
| `make check-floorplan`, `make check-floorplan-top` | floorplan and scan targets on the placed databases |
| `make equivalence` | placed slice netlist against the RTL |
| `make early` | sign-off constraint checks on both placed levels |
| `make sim TEST=workload` | one bench run in the simulator |
| `make model` | the Murphi models (outside CI; needs the Debian package rumur) |

Build products go to `build/` (set `BUILD=` to move them). Each step depends on a sum
of its sources' content, so a fresh checkout rebuilds only what changed.

## Tools

The project needs the installed sign-off command `signoff` (sign-off is its verdict,
and only SIGNOFF PASS is signed off), the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, KLayout and Verilator. Synthesis, layout, simulation and
equivalence run through the commands in `tools/`; `tools/README.rst` names the
programs, their versions and the step each one runs.

## Documents

- `doc/plan.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/integration.rst`: integration notes
- `doc/design_review.rst`: the review of the plan
- `runs/`: the table of runs and the record of each run that decided something
- `doc/pictures/`: drawn by `flow/picture.py` from run 05's placed DEFs of the top and the slice
