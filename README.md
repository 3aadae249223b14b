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

![routed top](doc/pictures/top_routed.png)

## Targets and results

Both levels are routed to GDS in run 15 (RTL of commit 06826db, layout and flow of commit
b3d45fb). The figures come from the sign-off command's full run on each level of run 15,
recorded in `runs/signoff.csv`, and from `make own-checks` and `make netlist-checks` on the
same layouts. Timing is at SS (0.63 V, 100 C) and FF with 5% OCV derates, 30 ps setup and 8 ps
hold uncertainty, on extracted wires with propagated clocks. The SRAMs are the kit's fakeram
macros, whose Liberty has one corner, so every figure that passes through an SRAM is an
estimate, and so is the drop, which takes the SRAMs' power from the specification's figures.

| Target | Specification | Measured | From |
|---|---|---|---|
| Core clock, slice | 1.0 GHz, every mode at SS and FF | met in every mode at SS, TT and FF: setup +53.0 ps at SS, hold +9.4 ps at FF; skew 21.6 ps | slice sign-off |
| Core clock, top | 1.0 GHz, every mode at SS and FF | met in every mode at SS, TT and FF: setup +26.0 ps at SS, hold +9.9 ps at FF | top sign-off |
| Timing across both levels | every mode at SS and FF | met in every mode: setup +7.2 ps at SS (func, mbist, jtag), hold +10.1 ps at FF | flat-timing |
| Lookup rate, 1,024 SAs | at least 595 Mpps | 756.2 Mpps | test=workload |
| Hot SA, two SAs alternating in one slice | one per cycle | 1,000 and 1,000 Mpps | test=hot |
| Hit latency without contention | at most 12 cycles | 11 cycles, handshake to handshake | test=workload |
| Slice utilization | 54% | 54% at the floorplan, 56.6% after placement, 60.4% routed | floorplan-final |
| Channels between slices | at most 12 um | 11.718 um | check-floorplan-top |
| Outline | 1.4:1, wide side north | 419.958 x 299.970 um | check-floorplan-top |
| Routing layers | slice to M6, top to M7 | slice M2 to M6, top M2 to M7; no marker in sign-off's routing check at either level | sign-off routing |
| SLVT share | at most 28% of cells | slice 0.5%, top 10.1%, whole block 4.8% | cell-mix |
| Hold buffers | under 10% of cell area | slice 2.3%, top 6.5%, whole block 4.1% | cell-mix |
| Scan | 16 chains within 5%, lockup latches at partitions and clocks | 2,213 to 2,215 flip-flops (0.09%); 2,471 shift cycles pass on the final netlists | chain-lengths, scan-shift |
| MBIST | every macro, from the TAP, on each level's final netlist | 26 of 26 on the flat netlist and 24 of 24 on the slice netlist, each fault reported with macro and address | mbist-netlist |
| Static IR drop | 3% per rail at 1.25 x MBIST power (slice 0.6%, top 1.8% at MBIST power) | slice 0.48% (3.39 mV); top 1.40% on VDD (9.8 mV) and 1.39% on VSS (9.7 mV), with each slice's own power (50.9 mW) drawn through the top's grid; at 1.25 times, 2.36% on VDD and 2.34% on VSS for both levels, with the one bump lost to the keep-out | sign-off ir, ir-split |
| Cells | slice 24,000, top 18,000 (estimates) | slice 17,865, top 48,704 (synthesis) | sign-off size |

## Status

Signed off: the slice. `signoff run signoff/sac_slice.toml` gives SIGNOFF PASS (27 checks
passed) on run 15's slice, whose layout is that of runs 09 to 13, rebuilt byte for byte.

The top is routed to GDS and passes every sign-off check but one in its full run of run 15:
timing in every mode at SS, TT and FF, electrical limits, power, the drop (1.40% and 1.39%
against the top's 1.8%), routing with no marker, LVS, equivalence with synthesis and with the
RTL, crossings, gate-level runs, coverage and mutants. The DRC deck, run on 261 of the die's
1,302 windows as sign-off draws them, found two V4 spacing markers at the slices' south edges
(`V4.S.1-2-3`, 33 nm): the top drops a V4 via onto a slice pin within 30 nm of the slice's
own V4, which the slice's abstract does not show. The top is therefore not signed off, and
the miss stands in `signoff/pending`.

RTL freeze: the RTL is frozen at commit 06826db, and the testbench that reaches the coverage
and mutation bars at commit 4ac7136. A later RTL change needs a reason from a report, the
review or a failing test.

Closed:
- Specification, interface, integration notes and design review (`doc/`); every review case
  has its fix and cover, DR-18 by the top's drop analysis with each slice's own power.
- Murphi models of the messages and of the slice pipeline with intake (`make model`).
- RTL of both levels at full size, 26 macros, scan ports in the RTL.
- The self-checking testbench: 12 runs, which pass in the sign-off bench check on the RTL and
  on both levels' synthesized and final netlists, and in the four-state simulator; coverage
  98.5% of lines and 98.0% of branches at the top, 99.5% and 99.3% in the slice; mutants 26
  of 30 (15 of 20 in control) at the top and 28 of 30 (18 of 20) in the slice.
- The flow to GDS at both levels, with clock trees, routing, a routed ECO one corner a
  session, fill, GDS merge and the slice's views written one corner a session.
- The slice's sign-off. At the top: timing in every mode at SS, TT and FF, electrical
  limits, power and drop, routing, LVS, equivalence with synthesis and with the RTL,
  crossings, gate-level runs, coverage, mutants, clocks, SDC, constraints and exceptions
  (run 15).
- Own checks: flat timing in every mode at SS and FF, clock skew, chain lengths, scan shift
  through all 16 chains, four-state reset check, MBIST with a fault in each macro on the final
  netlists, SLVT share, hold-buffer area, channels and keep-out, and the IR split of both
  levels with the bump lost to the keep-out.

Open (each stands in `signoff/pending` with its figure):
- Top DRC: two V4 spacing markers (33 nm) where the top's V4 vias land on the slices' M5
  pins next to the slices' own V4 vias, at (224.12, 121.86) and (358.72, 121.91), in the 261
  windows that sign-off's sample drew. They came with run 13's abstract, whose pins may be
  reached anywhere along the slice's wire on them; the next step is the slice's cut shapes near
  its edge in the abstract, or no V4 on the pins inside the slice's outline.
- Slice utilization 60.4% after repair, against 54% at the floorplan and the own check's
  allowance of 57%. A slice sized for its routed area (68.1 um wide, run 13) came to 53.4%,
  with more setup slack, but its drop rose to 0.63% against the slice's 0.6%.

Weaknesses found and not yet mended:
- The slice's grid is weak at the west and east ends of the logic column's rows, which stop
  a halo short of the data SRAMs about 5 um from the nearest M5 strap. The slice of runs 09 to
  15 drops 0.48%, but a placement that put the SRAMs' BUFx12f clock buffers there dropped
  0.71% (run 14); an M5 strap at each end of those rows would remove it.
- The top's flow reports setup with both corners loaded in its final stage, and there it read
  -21.6 ps on scan_en paths into SE pins, which no sign-off mode times (scan_en is held by case
  analysis in every mode); the ECO's sessions, one corner each, and sign-off read the top as
  met.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutation checks on both
levels, the slice through global placement with its floorplan check and the equivalence of
its placed netlist with the RTL, the top through placement on the placed slice's views with
its floorplan check, and the sign-off command's early constraint checks on both placed
levels. Other targets:

| Target | What it does |
|---|---|
| `make slice`, `make top` | each level from synthesis to GDS; the slice's LEF and Liberty views |
| `make signoff` | both levels to GDS, the sign-off command on each, then the own checks |
| `make own-checks` | flat timing, clock skew, chain lengths, final floorplan, cell mix, IR split |
| `make netlist-checks` | scan shift, unknown outputs after reset and MBIST on the final netlists |
| `make check-floorplan`, `make check-floorplan-top` | floorplan and scan targets on placed databases |
| `make equivalence` | placed slice netlist against the RTL |
| `make early` | sign-off constraint checks on both placed levels |
| `make sim TEST=workload` | one bench run in the simulator |
| `make model` | the Murphi models (outside CI; needs the Debian package rumur) |

Build products go to `build/` (set `BUILD=` to move them), and the hand-off views of each
level are in `build/LEVEL/`: `final.gds`, `final.def`, `final.v`, `final.spef`, the SDC
files of `constraints/`, and for the slice `sac_slice.lef` and `sac_slice_{SS,TT,FF}.lib`.
Each step depends on a sum of its sources' content, so a fresh checkout rebuilds only what
changed.

## Tools

The project needs the installed sign-off command `signoff` (sign-off is its verdict,
and only SIGNOFF PASS is signed off), the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, KLayout and Verilator. Synthesis, layout, simulation and
equivalence run through the commands in `tools/`; `tools/README.rst` names the
programs, their versions and the step each one runs.

## Documents

- `doc/plan.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/integration.rst`: integration notes, with the chain and TAP descriptions
- `doc/design_review.rst`: the review of the plan
- `flow/README.rst`: the layout flow and the derivation of both floorplans
- `runs/`: the table of runs and the record of each run that decided something
- `doc/pictures/`: drawn by `flow/picture.py` from run 15's final DEFs
