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

![routed top of release 1.1: run 21's layout with ECO 1's 15 new cells in red (run 23)](doc/pictures/top_eco1.png)

## Release 1.1

Release 1.1 adds interrupt event bit 5, doorbell dropped, to IRQ_STATUS and IRQ_ENABLE, so
that software learns of dropped doorbells without polling STAT_DB_DROPPED. It is ECO 1 on
the released top: the 1.0 RTL, bench, flow scripts and configurations stay as they are, the
RTL and bench changes are patches in `eco/`, and `flow/eco1.tcl` replays the netlist diff
of the patched RTL on the top's 1.0 routed database (`flow/README.rst`, Functional ECO). No
port of either level changes, and the slice is the 1.0 slice. `runs/r23_eco1.rst` records
the ECO with its before-and-after table.

| Target | Specification | Measured | From |
|---|---|---|---|
| Sign-off of the ECO | SIGNOFF PASS with the top's locked limits | SIGNOFF PASS, 31 passed (`--release` at b0ca9e6) | `signoff run signoff/sac_top-eco1.toml --release` |
| Frozen from the 1.0 routed top | ports, pins, pin order, outline, every cell's place, clock tree | no change, but the removed gate u_regs._1932_ and the two new clock sinks (listed with their reason) | sign-off frozen |
| Cells added | at most 22 (the diff's 15 and half as much again) | 15 (13 gates, 2 scan flip-flops); 1 removed, 0 moved, 0 resized | sign-off goals |
| Nets rerouted | at most 60 (the diff's 34, 6 for scan and clock, and half as much again) | 42 | sign-off goals |
| Core clock, top | 1.0 GHz, every mode at SS and FF | setup +26.6 ps at SS, hold +8.1 ps at FF in the functional modes and +1.6 ps in the scan modes (the new u_regs.req_wdata[5] to irq_enable[5] path; 1.0 +2.7 ps) | sign-off slack |
| Timing across both levels | every mode at SS and FF | setup +24.7 ps at SS, hold +4.1 ps at FF (shift, capture) | flat-timing |
| Equivalence | the final netlist against the resynthesized netlist and the patched RTL | 13,961 of 13,961 registers and 1,046 of 1,046 outputs proved against each | sign-off equiv, rtl |
| Scan | 16 chains within 5%, new flip-flops in the nearest chain | 2,213 to 2,216 flip-flops (0.14%); all 16 shift on the ECO netlist against the description written from it | chain-lengths, scan-shift |
| Bench | the interrupt steps from the interface text | the regs run's new steps pass on the RTL and on the netlists; each step fails on a wrong RTL | sign-off bench, gatesim |
| The 1.0 targets on the ECO's layout | as for 1.0 | DRC 0 violations (188 windows); drop 1.47% on VDD, 2.437% with the slice at 1.25 times; power 226 mW; MBIST 26 of 26, reset and TAP on the ECO netlist; skew 32.5 ps at SS; SLVT 7.6% and hold buffers 7.27% at the top; views built (51 files) and within 1.4 ps of flat timing | sign-off, eco1-checks, eco1-netlist-checks, eco1-views-timing |

## Targets and results of release 1.0

Release 1.0 is commit 201b0ff. Both levels are routed to GDS in run 21 (RTL of commit
06826db, layouts and flow of commit bc7b285) and signed off in run 22: the figures come from
the sign-off command's `--release` runs of both levels at commit 201b0ff (recorded in
`runs/signoff.csv`; `runs/r22_release.rst` has excerpts), and from the own checks
(`make own-checks`, `make netlist-checks`, `make views-timing`, `make cases`) on the same
layouts. Timing
is at SS (0.63 V, 100 C) and FF with 5% OCV derates, 30 ps setup and 8 ps hold uncertainty,
on extracted wires with propagated clocks. The SRAMs are the kit's fakeram macros, whose
Liberty has one corner, so every figure that passes through an SRAM is an estimate, and so
is the drop, which takes the SRAMs' power from the specification's figures.

| Target | Specification | Measured | From |
|---|---|---|---|
| Core clock, slice | 1.0 GHz, every mode at SS and FF | met in every mode at SS, TT and FF: setup +52.6 ps at SS, hold +10.0 ps at FF | slice sign-off (`--release`, run 22) |
| Core clock, top | 1.0 GHz, every mode at SS and FF | met in every mode at SS, TT and FF: setup +26.6 ps at SS, hold +8.1 ps at FF in the functional modes and +2.7 ps in the scan modes | top sign-off (`--release`, run 22) |
| Timing across both levels | every mode at SS and FF | met in every mode: setup +24.7 ps at SS (func, mbist, jtag), hold +5.2 ps at FF (shift, capture) | flat-timing |
| Scan enable | timed from its port with the tester's 4 ns at 100 MHz | shift mode, which leaves scan_en free, passes at both levels: worst setup +504.4 ps (slice) and +787.6 ps (top) at SS, worst hold +10.0 ps (slice) and +2.7 ps (top) at FF | sign-off shift mode |
| Lookup rate, 1,024 SAs | at least 595 Mpps | 756.2 Mpps | test=workload |
| Hot SA, two SAs alternating in one slice | one per cycle | 1,000 and 1,000 Mpps | test=hot |
| Hit latency without contention | at most 12 cycles | 11 cycles, handshake to handshake | test=workload |
| Slice outline | 54% standard-cell utilization; die at most 12,250 um2 | 54.17% routed (3,440 of 6,350 um2 of the core less the SRAMs); 68.58 x 178.2 um, 12,221 um2 | floorplan-final, sign-off goal |
| Top outline | 1.4:1, wide side north; die at most 92,000 um2 | 355.32 x 253.8 um (1.4000:1), 90,180 um2 | check-floorplan-top, sign-off goal |
| Channels between slices | at most 12 um, no top rows; each slice at most 12 um from the keep-out region | 11.772 um, no rows; 8.396 and 3.12 um to the keep-out | floorplan-final |
| Routing layers | slice to M6, top to M7 | slice M2 to M6, top M2 to M7; no marker in sign-off's routing check at either level | sign-off routing |
| Clock tree | clk sinks of both levels within 60 ps, insertion at most 450 ps at SS | 350.7 to 383.2 ps at SS, skew 32.5 ps | clock-skew |
| SLVT share | at most 28% of cells | slice 0.2%, top 7.6%, whole block 3.4% | cell-mix |
| Hold buffers | under 10% of cell area | slice 3.2%, top 7.3%, whole block 4.9% | cell-mix |
| Scan | 16 chains within 5%, lockup latches at partitions and clocks | 2,213 to 2,215 flip-flops (0.09%); all 16 shift on the final netlists with every cell where the chain description puts it | chain-lengths, scan-shift |
| MBIST | every macro, from the TAP, on each level's final netlist | 26 of 26 on the flat netlist and 24 of 24 on the slice netlist, each fault reported with macro and address at the TAP and over APB | mbist-netlist |
| Static IR drop | 3% per rail at 1.25 x MBIST power (slice 0.6%, top 1.8% at MBIST power) | slice 0.48% (3.38 mV); top 1.47% on VDD (10.3 mV) and 1.31% on VSS (9.2 mV), with each slice's own power drawn through the top's grid; at 1.25 times: 0.604% + 1.833% = 2.438% on VDD and 2.240% on VSS, of 3% | sign-off ir, ir-split |
| Hand-off views | both levels from one commit, the top's models against flat timing | every view built (51 files and two chain descriptions); the top's models within 1.4 ps of flat timing at every port, in every mode at SS and FF | views, views-timing |
| Cells | slice 24,000, top 18,000 (estimates) | slice 17,865, top 46,968 (synthesis, macros and slices aside) | sign-off size |

## Status

Release 1.1 is commit b0ca9e6, and ECO 1 is signed off there:

    SIGNOFF PASS sac_top-eco1: 31 passed; not applicable: antenna, rebuilt, faults

That line is `signoff run signoff/sac_top-eco1.toml --release` at b0ca9e6 on the ECO's
layout as `make eco1` built it from the committed files (run 23); the same run passed at
9228ad4, before three bench steps were added for survivors of a second mutation draw. The
later commits change only documents and records, and every input that the run read has the
same digest at the head of the branch. The slice's levels check read the slice's 1.0 release report.
The own checks and the gate-level checks pass on the ECO's layout and netlist, and
`make eco1-views` builds its hand-off (`runs/r23_eco1.rst`). `make signoff` now builds and
runs the ECO's parts after those of 1.0. Each of those parts ran here as its own target on
this machine's build; the whole target has not been run from a clean checkout since the ECO
was added.

Release 1.0 is commit 201b0ff, and both levels are signed off there:

    SIGNOFF PASS sac_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sac_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both lines are `signoff run signoff/NAME.toml --release` at 201b0ff on run 21's layouts, as
`make slice top` rebuilt them from the committed files (run 22). The top's run is its first
whole run at one commit: drc on 188 of the die's 936 windows with no violation (a second
draw, `--seed 1`, on the same GDS at 3160255 has none either); mutants 28 of 30 (18 of 20 in
control); the record of `runs/signoff.csv` met in all 20 figures. The same release runs
passed at 3160255, which differs only in `signoff/pending`, now empty. The own checks and the
gate-level checks (scan shift through all 16 chains, MBIST on all 26 macros, four-state
reset, the TAP) pass on the same layouts at 201b0ff, and `make views` builds the hand-off;
`runs/r22_release.rst` has the excerpts. Release 1.1 leaves the 1.0 RTL, bench, flow
scripts and configurations as they were, so `make slice top` still rebuilds 1.0.

RTL freeze: the RTL is frozen at commit 06826db. A later RTL change needs a reason from a
report, the review or a failing test, and is made as an ECO with its patch in `eco/`.

Sign-off is the installed `signoff` command, and only its SIGNOFF PASS counts as signed off.

Closed:
- Specification, interface, integration notes and design review (`doc/`), with the review
  of the floorplan revision (FR-1 to FR-5) and its covers.
- Murphi models of the messages and of the slice pipeline with intake (`make model`).
- RTL of both levels at full size, 26 macros, scan ports in the RTL.
- The self-checking testbench: 12 runs, which pass in the sign-off bench check on the RTL and
  in its gate-level check on both levels' synthesized and final netlists (release runs);
  coverage 99.3% of lines and 98.7% of branches at the top, 99.5% and 99.3% in the slice;
  mutants 28 of 30 (18 of 20 in control) at the top and 29 of 30 (18 of 20) in the slice.
- The compact outline: the slices on the south edge with their pins north, the band on the
  north edge, the top's SRAMs and control logic in the region above the keep-out, and the
  slice sized for 54% of its routed cells.
- The flow to GDS at both levels, with clock trees, routing, a routed ECO one corner a
  session, fill, GDS merge and the slice's views written one corner a session; the layout
  program's own commands stand as hooks in `tools/`.
- Sign-off of both levels (`--release` at 201b0ff), and the own checks:
  flat timing in every mode at SS and FF, clock skew and insertion across both levels, chain lengths, scan shift through all 16 chains
  against the chain descriptions, the TAP sequence, four-state reset check, MBIST with a fault
  in each macro on the final netlists, SLVT share, hold-buffer area, channels, gaps and
  keep-out, and the routed slice's utilization; each own check fails on its bad input
  (`make cases`).
- The hand-off views of both levels, the chain and TAP descriptions for the tester, and the
  top's timing models checked against flat timing.
- The IR split at 1.25 times the MBIST power (`make ir-split`), on the release reports.
- The five DRC markers outside the stock rules that run 21's unfinished top run showed lay in
  the margins of their windows, where a window's file cuts a via stack or a wire from what
  joins it; none touched its own window, and both draws of run 22 have no violation
  (`runs/r22_release.rst`, which also gives the figures of a clip check that stood until
  bf2e7db and was removed later, since sign-off's DRC is the project's only DRC check).
- ECO 1 (release 1.1): the doorbell-drop interrupt from the interface text, its review
  (ER-1 to ER-11 in `doc/design_review.rst`), the patches, the netlist diff and its replay
  on the 1.0 routed top, sign-off with a [frozen] table and goals from the diff, the bench
  steps with each step seen to fail on a wrong RTL, the own and gate-level checks, the views
  and CI's lock, design and bench checks of the ECO.

Open: nothing; `signoff/pending` is empty.

Weaknesses found and not mended:
- The slice's 54% is measured over its core less the SRAMs, as the plan first set it. Over
  the core less the SRAMs and their 1.08 um halos the routed slice fills 60.0%, and 54% on
  that measure would need a die of about 12,860 um2, above the slice's goal of 12,250 um2.
- The flow's stages time scan_en at the core clock with no outside delay, far tighter than
  the tester's 4 ns at 100 MHz that sign-off's shift mode applies; its tree is repaired harder
  than it needs.
- Survivor 24 of the top's mutation draw (park entry 23's write-back entry never written)
  is caught by no run. `doc/plan.rst` (Verification) argues it equivalent at the ports: the
  entry is read only after a replay miss on entry 23 while the SA's line is dirty, and the
  intake's dispatch rule leaves entry 23 with one lookup and a clean line whenever its replay
  can miss. The argument was made by reading the RTL; no formal tool has checked it. The
  other three survivors of the top (2, 98, 110) and the slice's (24, 101, 103) change
  nothing that the plan allows to be seen; the reasons are in the same section.
- The top's views are checked against flat timing, but its abstract was not tried in a chip
  route, and no LVS was run from the views; the same holds for the ECO's views.
- ECO 1's new path from the APB write data to irq_enable[5] holds by +1.6 ps at FF in the
  scan modes (1.0's worst there: +2.7 ps), and was left unrepaired.
- No wrong RTL made the ECO's step 5 "no effect" checks fail: a clk-side mutant that acts on
  an access despite the error after a clk reset passes, because the pclk side already
  refuses such accesses. The sign-off mutation draw put no mutant into the new logic.
- A second mutation draw for review (`--seed 1`) on the ECO's RTL caught 21 of 30 mutants
  (70%, against the 85% that the sign-off draw must reach) and 15 of 20 in control, all
  survivors in 1.0 logic. Steps added to three runs in the ECO's bench catch four of them,
  which takes the draw to 24 of 30 (80%) and 16 of 20; four more are argued equivalent by
  reading the RTL, and five are left: two need park-table sequences that no run builds, and
  three a fault in a macro that no run injects (`runs/r23_eco1.rst`).

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutation checks on both
levels of 1.0, and its lock, design and bench checks of ECO 1 on the patched copy, beside the
layout steps: the slice through global placement with its floorplan check
and the equivalence of its placed netlist with the RTL, and the top through placement on the
placed slice's views with its floorplan check. The sign-off command's early constraint checks
of both placed levels then run side by side. On a fresh clone of commit b0ca9e6, with an
empty HOME, `.ci/run` passed all 10 steps in 695 s (11.6 min) on the 15-core build machine
of run 23, beside gate-level checks on 6 of its cores (650 s at 5801d17, before the bench
steps of the second mutation draw); at 201b0ff, before the ECO's step, it passed 9 steps in
793 s.
Other targets:

| Target | What it does |
|---|---|
| `make slice`, `make top` | each level from synthesis to GDS; the slice's LEF and Liberty views |
| `make signoff` | both levels of 1.0 and ECO 1 to GDS, the sign-off command on each, the own checks, the gate-level checks and the hand-off views of both |
| `make eco1` | ECO 1 from its patches to GDS in `build/eco1`, on the top's 1.0 routed database |
| `make eco1-checks`, `make eco1-netlist-checks` | the own and gate-level checks on the ECO's layout, netlist and RTL |
| `make eco1-views`, `make eco1-views-timing` | the ECO's hand-off in `build/eco1/views`, and its timing models against flat timing |
| `make eco1-pictures` | the ECO's layout pictures, its new cells in red |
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
- `doc/pictures/`: drawn by `flow/picture.py` from run 21's final DEFs, and from ECO 1's
  (`make eco1-pictures`)
- `eco/`: the RTL and bench patches of ECO 1
