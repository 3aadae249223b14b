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

![routed top of release 1.2 (run 24)](doc/pictures/top_routed.png)

## Release 1.2

Release 1.2 mends eight RTL defects of release 1.1, moves scan_en and scan_mode to the
south edge, corrects two waiver reasons of the top's sign-off configuration and completes
the documents where a reader had to guess. The defects: a retry written while an
invalidate or flush waits left that command busy for ever; a command written during MBIST
was executed; a filled fetch slot with a high number could wait for its install without
bound; a slice whose write-back entries had all failed stopped the installs of every slice;
lookups could not use the last free fetch slots; lkp_ready and db_ready followed the clk
reset one cycle late; presetn alone did not set STATUS.clk_reset_seen; and a clk reset
cleared the held APB read data while the pclk side might be taking it. Each mend has a bench
step that fails on the 1.1 RTL. The mends are too large for an ECO on the routed top, so
both levels are built anew from the committed files (run 24, `runs/r24_release12.rst`).
ECO 1's scripts and patches (`eco/`, `flow/eco1*.tcl`, `signoff/sac_top-eco1.toml`) stay in
the tree outside the build and CI; they run at b0ca9e6.

Timing is at SS (0.63 V, 100 C) and FF with 5% OCV derates, 30 ps setup and 8 ps hold
uncertainty, on extracted wires with propagated clocks. The SRAMs are the kit's fakeram
macros, whose Liberty has one corner, so every figure that passes through an SRAM is an
estimate, and so is the drop, which takes the SRAMs' power from the specification's figures.

| Target | Specification | Measured | From |
|---|---|---|---|
| Core clock, slice | 1.0 GHz, every mode at SS and FF | met in every mode at SS, TT and FF: setup +52.6 ps at SS, hold +10.0 ps at FF | slice sign-off (`--release`, run 24) |
| Core clock, top | 1.0 GHz, every mode at SS and FF | met in every mode at SS, TT and FF: setup +27.7 ps at SS, hold +10.1 ps at FF in the functional modes and +1.2 ps in the scan modes | top sign-off (`--release`, run 24) |
| Timing across both levels | every mode at SS and FF | met in every mode: setup +25.2 ps at SS (func, mbist, jtag), hold +10.1 ps at FF | flat-timing |
| Scan enable | timed from its port with the tester's 4 ns at 100 MHz | shift mode, which leaves scan_en free, passes at both levels: worst setup +504.4 ps (slice) and +461.4 ps (top) at SS, worst hold +10.0 ps (slice) and +1.2 ps (top) at FF | sign-off shift mode |
| Lookup rate, 1,024 SAs | at least 595 Mpps | 756.2 Mpps | test=workload |
| Hot SA, two SAs alternating in one slice | one per cycle | 1,000 and 1,000 Mpps | test=hot |
| Hit latency without contention | at most 12 cycles | 11 cycles, handshake to handshake | test=workload |
| Slice outline | 54% standard-cell utilization; die at most 12,250 um2 | 54.17% routed (3,440 of 6,350 um2 of the core less the SRAMs); 68.58 x 178.2 um, 12,221 um2 | floorplan-final, sign-off goal |
| Top outline | 1.4:1, wide side north; die at most 92,000 um2 | 355.32 x 253.8 um (1.4000:1), 90,180 um2 | check-floorplan-top, sign-off goal |
| Pins | scan south, clk and rst_n north | scan_en and scan_mode on M7 at the south end of the channel between slices 1 and 2; clk and rst_n at the middle of the 740 north pins | check-floorplan-top |
| Channels between slices | at most 12 um, no top rows; each slice at most 12 um from the keep-out region | 11.772 um, no rows; 8.396 and 3.12 um to the keep-out | floorplan-final |
| Routing layers | slice to M6, top to M7 | slice M2 to M6, top M2 to M7; no marker in sign-off's routing check at either level | sign-off routing |
| Clock tree | clk sinks of both levels within 60 ps, insertion at most 450 ps at SS | 335.0 to 372.9 ps at SS, skew 37.9 ps | clock-skew |
| SLVT share | at most 28% of cells | slice 0.2%, top 11.8%, whole block 5.4% | cell-mix |
| Hold buffers | under 10% of cell area | slice 3.2%, top 7.0%, whole block 4.8% | cell-mix |
| Scan | 16 chains within 5%, lockup latches at partitions and clocks | 2,222 to 2,224 flip-flops (0.09%); all 16 shift on the final netlists with every cell where the chain description puts it | chain-lengths, scan-shift |
| MBIST | every macro, from the TAP, on each level's final netlist | 26 of 26 on the flat netlist and 24 of 24 on the slice netlist, each fault reported with macro and address at the TAP and over APB | mbist-netlist |
| Static IR drop | 3% per rail at 1.25 x MBIST power (slice 0.6%, top 1.8% at MBIST power) | slice 0.48% (3.38 mV); top 1.47% on VDD (10.3 mV) and 1.31% on VSS (9.2 mV), with each slice's own power drawn through the top's grid; at 1.25 times: 0.604% + 1.836% = 2.440% on VDD and 2.240% on VSS, of 3% | sign-off ir, ir-split |
| Hand-off views | both levels from one commit, the top's models against flat timing | every view built (51 files and two chain descriptions); the top's models within 1.5 ps of flat timing at every port, in every mode at SS and FF | views, views-timing |
| Cells | slice 24,000, top 18,000 (estimates) | slice 17,865, top 48,376 (synthesis, macros and slices aside); 119,617 in all levels | sign-off size |

## Status

Release 1.2 is the head of this branch, and both levels are signed off at commit 8bc72cc:

    SIGNOFF PASS sac_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sac_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both lines are `signoff run signoff/NAME.toml --release` at 8bc72cc on run 24's layouts, as
`make slice top` built them from the committed files. The top's run: drc on 188 of the
die's 936 windows with no violation; mutants 28 of 30 (18 of 20 in control); the record of
`runs/signoff.csv` (written by a `--record` run of the same layout, 02ec62e) met in all 22
items; levels read the slice's release report of the same commit. The later commits change
only documents and records, and no input of either run. The own checks and the gate-level
checks (scan shift through all 16 chains, MBIST on all 26 macros, four-state reset, the
TAP) pass on the same layouts at 8bc72cc, `make cases` sees each own check fail on its bad
input, and `make views` builds the hand-off; `runs/r24_release12.rst` has the excerpts.

Release 1.1 is commit b0ca9e6: ECO 1 (interrupt event bit 5, doorbell dropped) on the 1.0
routed top, signed off there with `signoff run signoff/sac_top-eco1.toml --release`
(SIGNOFF PASS, 31 passed; run 23, `runs/r23_eco1.rst`). Release 1.0 is commit 201b0ff, where
both levels are signed off (SIGNOFF PASS, 29 and 30 passed; run 22, `runs/r22_release.rst`).
`make slice top` now builds release 1.2; the earlier releases build at their own commits.

RTL freeze: the RTL of release 1.2 is frozen at commit 8c08017. A later RTL change
needs a reason from a report, the review or a failing test.

Sign-off is the installed `signoff` command, and only its SIGNOFF PASS counts as signed off.

Closed:
- Specification, interface, integration notes and design review (`doc/`), with the review
  of the floorplan revision (FR-1 to FR-5) and its covers.
- Murphi models of the messages and of the slice pipeline with intake (`make model`).
- RTL of both levels at full size, 26 macros, scan ports in the RTL.
- The self-checking testbench: 12 runs, which pass in the sign-off bench check on the RTL and
  in its gate-level check on both levels' synthesized and final netlists (release runs);
  coverage 99.4% of lines and 98.7% of branches at the top, 99.5% and 99.3% in the slice;
  mutants 28 of 30 (18 of 20 in control) at the top and 29 of 30 (18 of 20 in control) in the slice.
- The compact outline: the slices on the south edge with their pins north, the band on the
  north edge, the top's SRAMs and control logic in the region above the keep-out, and the
  slice sized for 54% of its routed cells.
- The flow to GDS at both levels, with clock trees, routing, a routed ECO one corner a
  session, fill, GDS merge and the slice's views written one corner a session; the layout
  program's own commands stand as hooks in `tools/`.
- Sign-off of both levels of release 1.2 (`--release` at 8bc72cc), and the own
  checks: flat timing in every mode at SS and FF, clock skew and insertion across both
  levels, chain lengths, scan shift through all 16 chains against the chain descriptions,
  the TAP sequence, four-state reset check, MBIST with a fault in each macro on the final
  netlists, SLVT share, hold-buffer area, channels, gaps and keep-out, pin sides, and the
  routed slice's utilization; each own check fails on its bad input (`make cases`).
- The hand-off views of both levels, the chain and TAP descriptions for the tester, and the
  top's timing models checked against flat timing.
- The IR split at 1.25 times the MBIST power (`make ir-split`), on the release reports.
- Release 1.2: the eight RTL mends with their bench steps, scan_en and scan_mode on the south
  edge, the two waiver reasons, and the documents.

Open: nothing; `signoff/pending` is empty.

Weaknesses found and not mended:
- The slice's 54% is measured over its core less the SRAMs, as the plan first set it. Over
  the core less the SRAMs and their 1.08 um halos the routed slice fills 60.0%, and 54% on
  that measure would need a die of about 12,860 um2, above the slice's goal of 12,250 um2.
- The flow's stages time scan_en at the core clock with no outside delay, far tighter than
  the tester's 4 ns at 100 MHz that sign-off's shift mode applies; its tree is repaired harder
  than it needs.
- The top's worst hold is +1.2 ps at FF in the scan modes, from the presetn port into the
  pclk reset synchronizer's first flip-flop; it was left unrepaired (1.0's worst in those
  modes: +2.7 ps).
- Four survivors of the top's mutation draw (2, 25, 97, 110) and three of the slice's (24,
  101, 103) are argued equivalent at the ports in `doc/plan.rst` (Verification) by reading
  the RTL and the check's mutated netlist; no formal tool has checked the arguments.
- lkp_ready and db_ready are no longer registered at the port: each is gated with, or is,
  the synchronized clk reset, so that both follow rst at the same edge as the registers
  behind them.
- The bench's reference model accepts ERROR for a lookup of an SA with a failed write-back
  until 16 cycles after the repeated write's OKAY, looser than the interface specification,
  where lookups accepted after the retry's CMD write completes wait and are served; its comment
  still gives a clearing delay at the OKAY as the reason, which the RTL does not have. No bench
  step holds a repeated write while lookups wait. A simulator run outside the bench (not
  committed; seeds 1 to 20) held one for 400 cycles with four lookups waiting, and sent a
  lookup in every cycle from the CMD write's completion to 40 cycles after the OKAY: each was
  answered OK from one fetch, and with the repeated write failing again the four were ERROR.
- The interface specification's bound on the error interrupt while the fill buffer reads
  for installs (the 65th edge) was derived by reading the RTL; no bench step stalls the read
  path to reach it.
- The top's views are checked against flat timing, but its abstract was not tried in a chip
  route, and no LVS was run from the views.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutation checks on both
levels beside the layout steps: the slice through global placement with its floorplan check
and the equivalence of its placed netlist with the RTL, and the top through placement on the
placed slice's views with its floorplan check. The sign-off command's early constraint checks
of both placed levels then run side by side. On a fresh clone of commit 02ec62e, with HOME unset, `.ci/run` passed all 9
steps in 837 s (14 min) on the 15-core build machine of run 24, beside a sign-off run at
three jobs.
Other targets:

| Target | What it does |
|---|---|
| `make slice`, `make top` | each level from synthesis to GDS; the slice's LEF and Liberty views |
| `make pictures` | pictures of both routed levels in `build/pictures` |
| `make signoff` | both levels to GDS, the sign-off command on each, the own checks, the gate-level checks and the hand-off views of both |
| `make own-checks` | flat timing, clock skew, chain lengths, final floorplan, cell mix, IR split |
| `make netlist-checks` | scan shift against the chain descriptions, the TAP sequence, unknown outputs after reset and MBIST on the final netlists |
| `make views`, `make views-timing` | the hand-off of both levels, and the top's timing models against flat timing |
| `make cases` | every own check on a bad input, where it must fail |
| `make check-floorplan`, `make check-floorplan-top` | floorplan and scan targets on placed databases |
| `make equivalence` | placed slice netlist against the RTL |
| `make early` | sign-off constraint checks on both placed levels |
| `make sim TEST=workload` | one bench run in the simulator |
| `make model` | the Murphi models (outside CI; needs the Debian package rumur) |

Build products go to `build/` (set `BUILD=` to move them), and the hand-off goes to
`build/views/`: for each level its GDS (the top's with the slices merged), LEF, Liberty at
SS, TT and FF (the top's and the slice's also for the scan modes), netlist with the chains
stitched, SPEF at SS and FF, and the constraints of every mode at every corner; the chain
descriptions of both levels and the TAP description for the tester. `doc/integration.rst`
describes each view. Each step depends on a sum of its sources' content, so a fresh checkout
rebuilds only what changed.

## Tools

The project needs the installed sign-off command `signoff` (sign-off is its verdict,
and only SIGNOFF PASS is signed off), the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, KLayout and Verilator. Synthesis, layout, simulation and
equivalence run through the commands in `tools/`; `tools/README.rst` names the
programs, their versions and the step each one runs.

## Documents

- `doc/plan.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/integration.rst`: integration notes and the hand-off views, with the chain and TAP descriptions
- `doc/tap_description.txt`: the TAP for the tester
- `doc/design_review.rst`: the review of the plan and of the floorplan revision
- `flow/README.rst`: the layout flow and the derivation of both floorplans
- `runs/`: the table of runs and the record of each run that decided something
- `doc/pictures/`: drawn by `flow/picture.py` (`make pictures`) from run 24's final DEFs,
  and from ECO 1's at b0ca9e6
- `eco/`: the RTL and bench patches of ECO 1, which run at b0ca9e6
