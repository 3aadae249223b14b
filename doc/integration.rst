Bilberry-SAC integration notes
==============================

Bilberry-SAC is delivered as the hardened block sac_top, which holds four
instances of the hardened block sac_slice. It sits in the RDMA transmit pipeline
of one DPU port. Lookups and doorbells arrive on the west side and contexts
leave on the east side. Host memory is reached through the AXI4 manager port on
the north side, and software and the chip's test controller use the APB, TAP and
scan ports on the south side. The ports and registers are specified in
:doc:`interface`, and the design, floorplan and clocking in :doc:`plan`.

The DPU holds two instances, one per port. The instances keep no coherence with
each other and must not serve the same SA. They use either separate context
tables or disjoint SA ranges of one table.

Host memory and the AXI port
----------------------------

The context table holds 2^20 contexts of 64 bytes (64 MiB) at ctx_base, which is
aligned to 64 bytes. Software writes each context into host memory before its SA
is first looked up.

The subordinate must accept 6-bit IDs, up to 32 outstanding reads and 4 x
WB_DEPTH (12) outstanding writes, and bursts of two 32-byte beats. Read data of
different IDs may be interleaved. The block relies on the write response for
ordering. A write response must therefore be given only where a later read of
the same address by this manager returns the written data, and the cache and
buffering attributes of the write path are set to ensure it. The block has no
lock, cache, protection, QoS, region or user signals. The integrator drives them
at the interconnect, with ARLOCK and AWLOCK at 0 (normal access) and the other
attributes as the host memory path requires.

rst_n is also the reset of the AXI interface. AXI has one reset for both ends of
an interface, so the integrator resets the AXI subordinate, and any interconnect
between them, with rst_n. Both ends then forget all outstanding transactions
together. rst_n may be asserted asynchronously, is released synchronously to
clk, and is held low for at least 8 cycles of a running clk.

Software
--------

Bring-up
  1. Release rst_n, presetn and trst_n in any order, with all clocks running.
  2. Write CTX_BASE_LO, CTX_BASE_HI and IRQ_ENABLE.
  3. Write 1 to STATUS bit 1 to clear clk_reset_seen.
  4. Set CTRL.enable.

Planned clk reset
  A clk reset discards cached contexts, dirty ones included, so software flushes
  first:

  1. Stop lookups upstream and clear CTRL.enable.
  2. Write CMD = 2 (flush all) and wait until STATUS.cmd_busy is 0, or for the
     command done interrupt.
  3. If STATUS.wb_failed is set, correct the memory path, write CMD = 3 (retry)
     and wait until STATUS.wb_failed clears. A new write error interrupt means
     that a retry failed again.
  4. Assert rst_n.

After a clk reset
  STATUS.clk_reset_seen reads 1. Software writes CTX_BASE_LO, CTX_BASE_HI,
  IRQ_ENABLE and CTRL.enable again, because a clk reset clears them, and then
  clears clk_reset_seen. Lookups accepted before the reset get no response, and
  the requester must retire their tags. If the reset was not preceded by a
  flush, the host copies of the SAs that were dirty hold old counters. Those SAs
  must be rekeyed, or have their host tx_counter advanced beyond every value
  that may have been issued, before they are looked up again.

After presetn alone
  clk_reset_seen also reads 1. If CTX_BASE_LO and CTX_BASE_HI still hold the
  programmed base, the clk domain was not reset, and software only clears
  clk_reset_seen.

Changing a context
  1. Stop lookups and doorbells of the SA upstream.
  2. Write CMD_SA, then CMD = 1 (invalidate), and wait until STATUS.cmd_busy is
     0. A dirty copy is written back before the command completes.
  3. Check that STATUS.wb_failed is clear.
  4. Write the new context into host memory and resume the SA's traffic.

  A context written into host memory while it is cached is overwritten by the
  next write-back.

Write errors
  The write error interrupt is raised and ERR_SA names the SA, whose lookups are
  answered ERROR. The entry keeps the only current copy of the counters, so
  there is no command that discards it. After correcting the memory path,
  software writes CMD = 3 (retry), which is taken even while an invalidate or
  flush is busy. The entry is freed only by an OKAY response.

Read errors
  The read error interrupt is raised and ERR_SA names the SA. The lookups that
  waited for the fetch were answered ERROR, and the next lookup fetches again.
  No action is needed.

Tag parity errors
  The parity interrupt is raised and ERR_SA names an SA of the poisoned set,
  which answers ERROR. Writing CMD_SA = ERR_SA and CMD = 1 recovers the set. The
  dirty contexts of that set (all SAs with the same SA[7:0]) are lost, so the
  SAs of that set that were in use must be rekeyed or have their host counters
  advanced.

MBIST in a running system
  MBIST overwrites all macros and clears the cache without write-back, so
  software clears CTRL.enable and flushes first. The tester then starts MBIST
  through the TAP. A refused start reads back as running 0 and done 0, and is
  repeated once the block is idle. A failed write-back entry keeps the block
  from being idle, and MBIST is refused until a retry succeeds. After the run
  software sets CTRL.enable again. The result can also be read from BIST_RESULT.

TAP
---

The TAP is reset by trst_n or by five rising edges of tck with jtag_tms high.
IDCODE (32'h15AC_0E6F) is then selected. MBIST runs with scan_mode at 0 and clk
at 1.0 GHz, and is started and read as follows:

1. Load the instruction 4'b1000 (MBIST_CTRL), shift 0 and pass Update-DR, then
   shift 1 and pass Update-DR. The change from 0 to 1 starts the run.
2. Load 4'b1001 (MBIST_STATUS) and capture and shift its 16 bits until done (bit
   0) is 1. A run takes about 2,580 cycles of clk, 2.6 us or about 130 cycles of
   tck. If running (bit 2) and done both stay 0, the start was refused because
   enable was set or the block was not idle.
3. Read fail (bit 1), fail_macro (bits 7:3) and fail_addr (bits 15:8). The macro
   index table is in :doc:`interface`.
4. Return MBIST_CTRL to 0 before the next run.

Scan
----

Full scan has 16 chains, which pass through both levels and cover all flip-flops
except the TAP's. The chains are stitched in placement order after the first
global placement.

==========  ============================================================
Chain k     Path, for k = 0 to 15
==========  ============================================================
in          scan_in[k] on the south edge, east of the fill buffer
top         a segment of top flip-flops in placement order, ending in a
            lockup latch, with a further lockup latch where it passes
            between clk and pclk flip-flops
slice       chain k mod 4 of slice k/4 (u_slice0 to u_slice3), ending in
            a lockup latch inside the slice
out         scan_out[k] on the south edge
==========  ============================================================

The four chains of each slice are equal to within one flip-flop, and so are the
16 top segments. All chains are then within 5% of each other. The flow writes a
description of each chain (ports, length and flip-flop order) with the hand-off
views.

On the tester, scan_mode is held at 1 in shift and in capture, scan_en is 1 to
shift and 0 to capture, and clk runs at 100 MHz. The pclk domain then runs on
clk through sac_clock_mux, and the reset synchronizers are bypassed, with rst_n
and presetn acting directly. trst_n is held low, which keeps the TAP and the
MBIST start level in reset, because the TAP is outside the chains. Scan inputs
and outputs are timed with 4 ns of external delay at 100 MHz.

Clocks and constraints
----------------------

clk, pclk and tck are asynchronous to each other. Each mode has its own
constraints file. The files source shared parts by clock and interface (clocks,
ports, crossings, derates, SRAM views and electrical limits), and the slice has
files of the same kind under slice_*.sdc.

=======  =======================  ===================  =======================  ================================
Mode     File                     Clocks (ns)          Case analysis            Use
=======  =======================  ===================  =======================  ================================
func     constraints/func.sdc     clk 1, pclk 5,       scan_mode 0, scan_en 0   functional traffic
                                  tck 20
mbist    constraints/mbist.sdc    as func              scan_mode 0, scan_en 0   the march on all 26 macros
jtag     constraints/jtag.sdc     as func              scan_mode 0, scan_en 0   TAP access in functional use
shift    constraints/shift.sdc    clk 10, tck 20       scan_mode 1, scan_en 1   scan shift
capture  constraints/capture.sdc  clk 10, tck 20       scan_mode 1, scan_en 0   scan capture
=======  =======================  ===================  =======================  ================================

=======================  =========  ====================================
Ports                    Side       External delay (func, mbist, jtag)
=======================  =========  ====================================
lkp_*, db_*              west       400 ps
ctx_*                    east       450 ps
axi_*                    north      550 ps
apb_*                    south      2.5 ns on pclk
jtag_*                   south      8 ns on tck
=======================  =========  ====================================

In shift and capture each port has 4 ns of external delay. Setup uncertainty is
30 ps and hold uncertainty 8 ps in all modes, with 5% OCV derates. The crossings
between clk, pclk and tck pass through two-stage synchronizers and are bounded
by a maximum delay of 1 ns with no hold check, and the reset inputs likewise.
Each exception carries its reason in the file.

Hardened slice views
--------------------

The slice is built once and its views serve all four instances, with no
parameter override. Its LEF abstract and its Liberty models at SS, TT and FF
are written after its detailed placement (make slice), and the top is
synthesized and placed on them.

==============  ==============================================================
View            Use at the top
==============  ==============================================================
LEF abstract    Outline, pins on the south edge (M3 and M5), obstructions on
                M1 to M6 and power pins on M6. The top places the four
                instances R0 in a row along its north edge and routes over
                them on M7 only.
Liberty         Timing models at SS, TT and FF, written from the placed slice
                with the slice constraints and without port drivers. The top
                times its side of each slice path against them. The slice
                constraints take 400 ps of external delay for ops, reports,
                write-back and MBIST ports, 550 ps for fill_data and 300 ps
                for responses, and the top must meet them.
Netlist, SPEF   Flat timing across the hierarchy, with the parasitics of each
                slice read under its instance path, and gate-level simulation.
Power           The power from the MBIST run of the slice is to load each
                instance in the IR-drop analysis of the top, because the
                slices draw their current through the top grid. The slice
                keeps 0.6% of the drop and the top 1.8%.
GDS             Merged into the GDS of the top.
==============  ==============================================================

Build targets
-------------

===============================  ===============================================
Target                           Result
===============================  ===============================================
make slice                       the slice through detailed placement, and its
                                 LEF and Liberty views
make top                         the top through detailed placement, on the
                                 slice views
make ci                          the sign-off command's lock, design and bench
                                 checks on both levels, the slice through
                                 global placement with its floorplan check and
                                 equivalence, the top through detailed
                                 placement with its floorplan check, and the
                                 early constraint checks of both levels
make check-floorplan             the floorplan and scan check of the slice
                                 after global placement
make check-floorplan-top         the floorplan and scan check of the top after
                                 detailed placement
make equivalence                 the slice netlist after global placement against
                                 the RTL
make early                       the early constraint checks of both placed
                                 levels
make check, make faults          the protocol models' passing runs and their
(in model/murphi)                counterexamples
===============================  ===============================================

The hand-off views (GDS, routed netlist and SPEF of each level) are not built
yet. The hand-off is to contain the following.

=========  ==================================================================
View       Content
=========  ==================================================================
GDS        sac_slice, and sac_top with the four slices merged
LEF        abstracts of sac_slice and sac_top
Liberty    timing models of sac_slice at SS, TT and FF and of sac_top at SS and FF
Netlist    Verilog netlists with the scan chains stitched
SPEF       extracted parasitics of each level at SS and FF
SDC        the constraints of each mode, for each level
=========  ==================================================================

Timing figures that rest on the SRAMs are estimates, because all four SRAM types
have typical timing views only.
