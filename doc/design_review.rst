Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Each fault shown by a failing case is fixed in the
specification. The table gives the case, its severity, the fix and the run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 33 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-1
     - Installs of B1 and B2 into one set, two cycles apart, each read the two-way tag word before the other writes it. B2's write erases B1's tag while B1's data stays, and a refetch of B1 reissues its counter.
     - blocker
     - An install rewrites the whole tag word from a merged copy of both ways, and no op reaches the slice's tag SRAMs between the install's read and its write.
     - test=evict, pipeline, pipeline_dr1, pipeline_dr1_data
   * - DR-2
     - A lookup held behind an unresolved lookup keeps its match to a doorbell's fetch slot. The install frees the slot, and the lookup parks on it and waits forever, or replays against another SA's context once the entry is reused.
     - blocker
     - The arrival match is kept current. A lookup parks only on an entry whose install is not issued, and one that matches an issued install is held until the entry or slot is freed.
     - test=race, messages, pipeline, messages_dr2, pipeline_dr2
   * - DR-3
     - With a missing SA A and a cached SA B in one slice, each A waits for the B dispatched a few cycles earlier, and the port runs at about 0.5 lookups per cycle for the whole fetch.
     - major
     - Intake holds a lookup only behind an unresolved lookup of the same SA.
     - test=workload
   * - DR-4
     - Credits taken at dispatch return about nine cycles later, so per-slice response queues need about ten 547-bit entries each, about 22,000 flip-flops. Two entries give about 220 Mpps.
     - major
     - An op is dispatched only with a free merge arrival cycle and an output credit, slices never stall, and one 12-entry FIFO at the east end takes at most one response per cycle. The top's cell count is restated from the first synthesis.
     - test=hot, top placement
   * - DR-5
     - Two SAs of one slice alternating at line rate miss the single update register, so each lookup takes a read slot and a write slot and the pair runs at 500 Mpps.
     - major
     - Two forwarding registers hold lanes 2 and 3 of the last two updated lines.
     - test=hot
   * - DR-6
     - After rst_n alone, read ID 0 of an old fetch is still outstanding and a new miss that reuses ID 0 installs the old context. A half-sent write burst is completed by the next write's data.
     - blocker
     - rst_n is the AXI interface reset and also resets the subordinate. enable resets to 0, clk_reset_seen records the reset, and an unflushed clk reset is specified to discard cached counters.
     - test=reset_clk
   * - DR-7
     - An evicted SA with counter 1000 gets SLVERR on its write while host memory holds 900. The entry is freed, the waiting miss fetches 900, and 900 to 999 are issued again. A read error installs a garbage context.
     - blocker
     - A failed write keeps its entry, raises the interrupt and answers the SA's lookups ERROR with no fetch. A read error answers the parked lookups ERROR and installs nothing.
     - test=slverr, messages, messages_dr7
   * - DR-8
     - presetn alone resets ctx_base in a way that reaches the clk side, and the next write-back goes to the wrong address. A toggle crossing reset on one side makes or loses events, and a synchronous TRST leaves a TAP that can start MBIST on a live chip.
     - blocker
     - ctx_base and enable live in the clk domain, reset by rst_n alone. Handshake flip-flops on both sides are reset by both domains' resets. The TAP has the asynchronous trst_n and is outside the chains, and the MBIST start is a level.
     - test=reset_apb, test=reset_tap
   * - DR-9
     - Software rewrites X and invalidates it while a prefetch of X is in flight. The invalidate finds X absent and completes, and the old fill then installs. MBIST started under traffic leaves valid and dirty bits, and a zeroed line is written back over another SA.
     - major
     - Maintenance waits while an entry or slot matches, holds the SA's lookups and completes after its write response. MBIST starts only with enable clear and the block idle, and clears all cache, park and slot state at its end.
     - test=race, test=mbist, test=regs, messages
   * - DR-10
     - Slice 0 ends west of x = 103 um, and its signals and the west region's, 1,100 to 1,400, must pass above the keep-out, where a 10 um passage has about 640 tracks.
     - blocker
     - A routing-only passage above the keep-out, first sized at 35 um for a band of 75 um. The top's global route overflowed 189,224 times at 75 um and 20,042 times at 100 um (run 03), so the band is at least 100 um high, and the outline is derived from it.
     - top global route
   * - DR-11
     - East of slice 2, three 515-bit response buses and slice 3's signals make about 1,850 signals against about 1,400 tracks, and beside the fill buffer only M6 and a few microns remain.
     - blocker
     - Responses travel east on one chain joined beside each slice, and the band height is checked at the cuts beside each top SRAM.
     - top global route
   * - DR-12
     - Four 77 um slices and three 12 um channels make 344 um against a 340 um die, the band leaves 1.6 um around the fill buffer, and 340/245 is 1.39.
     - minor
     - The outline is derived from the band and the slice row at exactly 1.4:1 on the site grid.
     - top placement
   * - DR-13
     - With the lookup input register west of the keep-out, the arrival match and its wire take about 540 ps of a 540 ps budget, and a second register leaves one spare cycle.
     - minor
     - The lookup input register sits in the band centre beside the tables, and the 570 ps that the port budget leaves covers the wire from the west edge.
     - test=workload, top placement
   * - DR-14
     - A doorbell taken while enable is clear fetches from an unprogrammed ctx_base, and one taken during MBIST installs into macros that the march rewrites, and wrong contexts are served.
     - blocker
     - Doorbells are dropped and counted while enable is clear or MBIST is active, and MBIST starts only with no AXI transaction outstanding.
     - test=race, test=regs, test=reset_clk
   * - DR-15
     - An invalidate of S completes while an earlier queued or unresolved doorbell or lookup of S has still to fetch, and that fetch brings back the old context after software has replaced it.
     - blocker
     - The invalidate waits until every earlier lookup and probe of S has resolved, and doorbells of S are dropped from the command to its completion.
     - test=race, messages
   * - DR-16
     - Five SAs of one set each have parked lookups. After four installs every way is locked, and the fifth install has no victim.
     - major
     - An install waits while its set has four locked or locking lines. Replays never wait and always release their lines.
     - test=evict, pipeline
   * - DR-17
     - Clearing a failed write-back entry, as first planned, discards the only current copy of its counters, and the next fetch reissues them.
     - blocker
     - The software command is a retry that returns failed entries to pending. Only an OKAY response frees an entry.
     - test=slverr, messages
   * - DR-18
     - The top's IR-drop analysis counts only the top's own cells and macros while the slices draw their current through the top's grid, so the top's figure is optimistic.
     - major
     - Each slice instance loads the top's grid with the power of the slice's own run.
     - sign-off ir of run 15, where each slice counts with its 50.9 mW; the top drops 1.40% on VDD and 1.39% on VSS against its 1.8%
   * - DR-19
     - A tag parity error has no defined outcome, so a lookup can hit another SA's line and return its key and counter.
     - major
     - A parity error answers ERROR, raises the interrupt and poisons the set until an invalidate of an SA of that set, or a flush, recovers it.
     - test=directed (a stored bit flip and a flipped read in the tag SRAM model)

Rows DR-14 to DR-19 come from a second reading of the plan as first fixed. A
cover is a testbench run (test=...), a run of the protocol models (make check or
make faults in model/murphi), or a flow run. A fault run of the models restores
the failing case and must stop on it. A row marked open has no cover yet. The
tag SRAM model of the bench takes a stored bit flip (+sram_upset) and a flipped
read (+sram_glitch), which test=directed uses for DR-19; the protocol models leave
parity out.

Floorplan revision
------------------

The first full pass (run 15) left the west 120 um of the top without cells. The
plan's floorplan was then revised: the slices stand along the south edge with
their pins north, the band runs along the north edge, and the region above the
keep-out holds the TAP, APB registers, MBIST controller, reset synchronizers and
clock mux. The revision was read by working the cases below.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 33 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - FR-1
     - With the slices on the north edge and the row from the west edge, the 35 um passage above the keep-out has about 1,840 usable tracks against about 1,400 signals of slice 0 and the west region, 471 or more of slice 1's pins and 164 or more AXI wires. It needs 48 um, and the die about 99,000 um2.
     - blocker
     - The slices stand on the south edge, placed MX with their pins north, and the band runs along the north edge.
     - the top's global route and detailed route in runs 17 to 21 (records r17 to r21)
   * - FR-2
     - A slice sized at 54% of run 13's routed cells comes out wider than the window, because a wider slice needs less repair, and a first goal of 12,400 um2 allowed 52%.
     - major
     - The slice's goal is 12,250 um2. The slice is sized for 54% of its routed cells, with the routed growth measured on the last run, and its grid is mended at the ends of the logic rows first.
     - floorplan-final and sign-off's die_area_um2 goal on run 21: 54.17% routed, 12,221 um2
   * - FR-3
     - Slice 0 west of the keep-out and slice 1 east of it stand about 52 um apart, which a check of neighbouring slices fails at 12 um. Reading any gap with a few cells as no channel would relax the limit.
     - major
     - The region above the keep-out is a placement region of the top. A channel is a strip between neighbouring slices with no top rows, at most 12 um, and each slice's gap to the keep-out is at most 12 um.
     - check-floorplan-top and floorplan-final measure the channels, both gaps and the cells in the region; a top with slice 1 moved 10 um east fails (floorplan-cases)
   * - FR-4
     - Scaling run 15's drop by the bump count (95 to 69) gives 1.93% against 1.8%, yet the slices draw 204 of 225 mW under unchanged bumps. The remedy first named, wider M8 and M9 straps, is not available, since both are at their widest.
     - minor
     - The drop is read with the sign-off analysis on the new floorplan. Margin, if needed, comes from denser M8 straps or further M9 pairs.
     - sign-off ir of run 21: the top drops 1.47% on VDD and 1.31% on VSS against its 1.8%, with the slices' own power and the 69 bumps of the new outline
   * - FR-5
     - With the slices on the south edge, a scan input in a channel runs about 178 um before its first buffer, and a scan output beside the keep-out is 340 to 410 um from slice 3's pins.
     - minor
     - The scan pins of chains 4s to 4s+3 stand on M7 under slice s with double spacing, their buffers in the first band row above the pin. APB, TAP, pclk and tck pins stand in the strip west of the keep-out beside rows for their buffers. clk, rst_n, scan_en and scan_mode enter at the band's centre on the north edge.
     - sign-off electrical and shift-mode timing on run 21, scan-shift

Release 1.1
-----------

The doorbell-drop interrupt of release 1.1 (IRQ_STATUS and IRQ_ENABLE bit 5) was
read in the plan, the interface specification and the integration notes by
working the cases below, after its RTL patch and first layout and before its
sign-off. No fault needed a change of the RTL or the layout. Rows ER-4 to ER-6
found faults in the 1.0 text that the new steps rest on.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 33 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - ER-1
     - A handler that reads STAT_DB_DROPPED in cycle r and clears bit 5 in cycle w loses a drop in a cycle between them: the count includes it and no bit is left set.
     - major
     - Software clears bit 5 first and then reads the count.
     - integration notes (Dropped doorbells)
   * - ER-2
     - Bring-up writes IRQ_ENABLE with bit 5 before enable is set, and doorbells dropped meanwhile hold apb_irq high; the same after every clk reset.
     - minor
     - Bit 5 is enabled only after enable is set and the bit is cleared, at bring-up and after a clk reset.
     - integration notes (Bring-up, After a clk reset)
   * - ER-3
     - With enable set, a doorbell of an SA whose slice holds a live write-back entry is dropped in normal traffic, which the notes did not list.
     - minor
     - The notes refer to every drop cause of the interface and mask bit 5 around enable, commands and MBIST.
     - integration notes (Dropped doorbells)
   * - ER-4
     - A doorbell dropped at intake and a probe dropped at its dispatch in one cycle count once in STAT_DB_DROPPED, where the text said each dropped doorbell is counted.
     - major
     - STAT_DB_DROPPED is specified as the count of clk cycles with a drop, a lower bound on the drops.
     - interface (APB registers); test=regs counts single drops
   * - ER-5
     - An access that the clk side acts on between rst_n falling and rst rising completes without apb_pslverr and reads 0, where the text promised apb_pslverr.
     - minor
     - Both outcomes are specified.
     - interface (APB registers)
   * - ER-6
     - An access phase at the second pclk edge after rst_n rises can complete normally, where the text promised apb_pslverr within two pclk cycles, and the third and fourth edges were not specified.
     - minor
     - The first edge gives apb_pslverr, the second to fourth either outcome, the fifth on a normal completion.
     - interface (APB registers); test=regs (an access at the first edge, twice)
   * - ER-7
     - No document gave the cycle of a drop, so a bench could find the cycle of a W1C's drop only by trial.
     - minor
     - The interface gives the drop at intake two edges after the doorbell is taken; the bench finds the access's cycle with reads first.
     - test=regs (drop in the cycle of the W1C)
   * - ER-8
     - The outcome table said a dropped doorbell has no effect but the count.
     - minor
     - It names bit 5 from release 1.1.
     - interface (Where requests meet)
   * - ER-9
     - 1.0 software that wrote all ones to IRQ_ENABLE gets an interrupt on 1.1 that it never clears, and ID and IDCODE do not tell the releases apart.
     - minor
     - The notes tell 1.1 by a read-back of IRQ_ENABLE bit 5 and ask 1.0 software to write 0 to bits 31:5.
     - integration notes (Dropped doorbells)
   * - ER-10
     - A handler that returns when its clearing write completes can be entered again with IRQ_STATUS at 0, since apb_irq follows within four pclk cycles.
     - minor
     - The handler reads IRQ_STATUS back before it returns.
     - integration notes (Dropped doorbells)
   * - ER-11
     - The plan named the interface document by its file.
     - minor
     - It cites the interface specification and its section.
     - plan (Registers and interrupts)

The same-cycle rule for all six bits, bits 31:6, both reset values, a drop while
rst is high, presetn alone with bit 5 set, the apb_irq bounds, a read racing a
drop and the ECO's scope (no new port or crossing) were worked through with no
fault found.
