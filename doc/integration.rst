Bilberry-SAC integration notes
==============================

Bilberry-SAC is delivered as the hardened block sac_top, which holds four
instances of the hardened block sac_slice. It sits in the RDMA transmit pipeline
of one DPU port. Lookups and doorbells arrive on the west side and contexts
leave on the east side. Host memory is reached through the AXI4 manager port on
the north side, where clk and rst_n enter as well. Software and the chip's test
controller use the APB and TAP ports and the scan ports on the south side. The ports and registers are specified in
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
     jtag_tms is held high, or tck stopped, while trst_n rises.
  2. Write CTX_BASE_LO, CTX_BASE_HI and IRQ_ENABLE, with bit 5 clear.
  3. Write 1 to STATUS bit 1 to clear clk_reset_seen.
  4. Set CTRL.enable.
  5. From release 1.1, write IRQ_STATUS = 0x20 to clear the doorbell-dropped
     event of the doorbells that arrived while enable was clear, and then set
     IRQ_ENABLE bit 5 if the interrupt is wanted.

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
  clears clk_reset_seen. As at bring-up, IRQ_ENABLE bit 5 is set only after
  enable is set and IRQ_STATUS bit 5 is cleared. Lookups accepted before the reset get no response, and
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

Dropped doorbells
  From release 1.1, IRQ_STATUS bit 5 is set in every cycle in which a doorbell
  is dropped, so software that enables it learns of drops without polling
  STAT_DB_DROPPED. On the interrupt, software first clears bit 5 and then reads
  STAT_DB_DROPPED, which wraps, so that a drop after the read sets the bit
  again. Before it returns, it reads IRQ_STATUS back, because apb_irq follows a
  clear only within four pclk cycles.

  Doorbells are dropped for every reason that the interface specification lists
  under "Where requests meet", not only while enable is clear. Some drops come
  in normal traffic, such as those while a slice holds a live write-back entry,
  so software may see the interrupt at any time while it is enabled. Software
  masks bit 5 before it clears enable, writes a command or starts MBIST, and
  clears the bit before it unmasks it.

  Release 1.0 has the same ID and IDCODE. Software tells 1.1 by writing 1 to
  IRQ_ENABLE bit 5 and reading it back. Software written for 1.0 must write 0
  to IRQ_ENABLE bits 31:5, or a drop on 1.1 raises an interrupt that it never
  clears.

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

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register and is clocked by
tck at 50 MHz, asynchronously to clk. It starts MBIST and reads its result, and
has no boundary scan. jtag_tdo changes on the falling edge of tck and is low
outside Shift-IR and Shift-DR, so the chip's TAP controller supplies its output
enable. Data registers shift least significant bit first, and Capture-IR loads
4'b0001.

=======  ============  =======  ===================================================
IR       Instruction   DR bits  Data register
=======  ============  =======  ===================================================
4'b0001  IDCODE        32       32'h15AC_0E6F (version 1, part 16'h5AC0,
                                manufacturer 11'h737), selected in Test-Logic-Reset
4'b1000  MBIST_CTRL    1        start level, which Capture-DR loads and Update-DR
                                sets; a change from 0 to 1 starts MBIST
4'b1001  MBIST_STATUS  16       done (bit 0), fail (bit 1), running (bit 2),
                                fail_macro (bits 7:3) and fail_addr (bits 15:8)
4'b1111  BYPASS        1        captures 0
others   BYPASS        1        captures 0
=======  ============  =======  ===================================================

trst_n, or five rising edges of tck with jtag_tms high, puts the TAP in
Test-Logic-Reset with IDCODE selected and the start level at 0. The state
register leaves reset directly on trst_n, so jtag_tms is held high, or tck
stopped, while trst_n rises. A release near a tck edge with jtag_tms low could
otherwise leave Test-Logic-Reset for a wrong state. Neither stops a
running MBIST or changes its result. The status passes a two-stage synchronizer
on tck, which is held clear in Test-Logic-Reset, and MBIST_STATUS reads the
result again from the fourth tck edge after the TAP leaves that state.

MBIST runs with clk at 1.0 GHz, scan_mode and scan_en at 0 and CTRL.enable
clear, on an idle block. The tester starts and reads it as follows:

1. Load 4'b1000 (MBIST_CTRL) and shift 1. The start level rises at the tck edge
   that leaves Update-DR. A level left at 1 by an earlier run is first written
   to 0.
2. Load 4'b1001 (MBIST_STATUS) and stay at least 120 tck in Run-Test/Idle.
3. Capture and shift the 16 status bits. With done at 1, fail, fail_macro and
   fail_addr give the result. The macro index table is in :doc:`interface`.
4. Load 4'b1000 and shift 0, so that the next run can start.

=====================================================  ======================
Interval                                               Cycles
=====================================================  ======================
start level rises to the clk edge that accepts the     3rd clk edge
run
accept to done                                         2,569 clk
accept to the fall of running                          2,570 clk
done in clk to the first Capture-DR that reads it      4th tck edge
start (edge leaving Update-DR) to the first            132 tck edges
Capture-DR that reads done, at 1.0 GHz and 50 MHz
=====================================================  ======================

In general the first Capture-DR that reads done is at most ceil(2,572 x clk
period / tck period) + 3 tck edges after the start. It is one edge earlier at
some phases when a tck edge falls between 2,571 and 2,572 clk periods after the
start. The IR scan of step 2 and the way to Capture-DR take 13 of the 132 edges,
so 119 tck in Run-Test/Idle are the least, and the 120 of step 2 leave one edge
for the synchronizer. running falls one tck edge before done shows, so one
capture can read both as 0, and a tester that polls waits for done. A start that
is refused, because enable was set or the block was busy, leaves running and
done at 0 and the other fields unchanged, and is repeated once the block is
idle.

The TAP is outside the scan chains and is held in reset in the scan modes (see
Scan). The hand-off carries the TAP's description for the tester as plain
text (``tap_description.txt``), with its ports, registers and fields and the
MBIST sequence.

Scan
----

Full scan has 16 chains, which pass through both levels and cover all flip-flops
except the TAP's. The chains are stitched in placement order after the first
global placement.

==========  ============================================================
Chain k     Path, for k = 0 to 15
==========  ============================================================
in          scan_in[k]
top         a segment of top flip-flops in placement order, ending in a
            lockup latch, with a further lockup latch where it passes
            between clk and pclk flip-flops
slice       chain k mod 4 of slice k/4 (u_slice0 to u_slice3), ending in
            a lockup latch inside the slice
out         scan_out[k]
==========  ============================================================

The four chains of each slice are equal to within one flip-flop, and so are the
16 top segments. All chains are then within 5% of each other. Every stage
inverts the shifted bit, because each QN feeds the next SI, so a chain's output
is true or inverted by the parity of its length. In run 21's netlists the
chains hold 2,213 to 2,215 flip-flops each, 35,425 in all.

The hand-off describes the chains in ``sac_top_chains.txt`` (all 16, through
the slices) and ``sac_slice_chains.txt`` (the slice's four). ``make
chain-descriptions`` writes both from each level's final netlist, tracing each
chain from its scan input through the SI pins: its ports, length, lockup
latches and polarity, and every cell in shift order by segment and clock. The
gate-level shift check loads all 16 chains and finds every cell at its place in
the description.

On the tester, scan_mode is held at 1 in shift and in capture, scan_en is 1 to
shift and 0 to capture, and clk runs at 100 MHz. The pclk domain then runs on
clk through sac_clock_mux, and the reset synchronizers are bypassed, with rst_n
and presetn acting directly. trst_n is held low, which keeps the TAP and the
MBIST start level in reset, because the TAP is outside the chains. Scan inputs
and outputs are timed with 4 ns of external delay at 100 MHz.

Clocks and resets
-----------------

The three clocks are asynchronous to each other. Every crossing between them
passes through a two-stage synchronizer, and the constraints bound the wire to
the first stage by a maximum delay of 1 ns with no hold check.

=======  ===============================  ===================  ===================================
Clock    Period (func, mbist, jtag)       Period (shift,       Domain
                                          capture)
=======  ===============================  ===================  ===================================
clk      1.0 ns                           10.0 ns              everything but the APB registers
                                                               and the TAP, slices included
pclk     5.0 ns                           not a clock          APB registers; on clk through the
                                                               clock mux in the scan modes
tck      20.0 ns                          20.0 ns              TAP
=======  ===============================  ===================  ===================================

Each clock port drives a propagated tree of its own inside the block, and each
slice has its own tree below its clk pin. The timing models give the insertion
delay from each clock port to the registers as clock tree path arcs. In the
functional models of run 21 they read as follows (early to late, at an ideal
edge):

=======  ==================  ==================
Clock    SS                  FF
=======  ==================  ==================
clk      290 to 337 ps       181 to 218 ps
pclk     186 to 213 ps       108 to 125 ps
tck      102 to 111 ps       68 to 74 ps
=======  ==================  ==================

The scan models have no pclk arcs, and their latest clk arc at SS is 342 ps.
The other arcs are those of the functional models.

Each reset is asserted asynchronously and acts alone.

========  ======  ===============================================================
Reset     Clock   Use
========  ======  ===============================================================
rst_n     clk     clk domain and the AXI interface; low for at least 8 cycles
                  of a running clk, released synchronously to clk
presetn   pclk    APB interface and the pclk halves of the crossings; low for
                  at least 4 cycles of pclk while clk runs
trst_n    tck     TAP, asynchronously; held low on the tester
========  ======  ===============================================================

In the functional modes rst_n and presetn are released through a two-stage
synchronizer each. In the scan modes the synchronizers are bypassed, and both
are tester inputs with the 4 ns budget of the other ports. The behaviour of the
ports during and after each reset is given in :doc:`interface`.

Port timing
-----------

Each mode has its own constraints file, which sources shared parts by clock and
interface (clocks, ports, crossings, derates, SRAM views and electrical limits).
Every exception carries its reason in the file.

=======  =======================  ===================  =========================  ================================
Mode     File                     Clocks (ns)          Case analysis              Use
=======  =======================  ===================  =========================  ================================
func     constraints/func.sdc     clk 1, pclk 5,       scan_mode 0, scan_en 0     functional traffic
                                  tck 20
mbist    constraints/mbist.sdc    as func              scan_mode 0, scan_en 0     the march on all 26 macros
jtag     constraints/jtag.sdc     as func              scan_mode 0, scan_en 0     TAP access in functional use
shift    constraints/shift.sdc    clk 10, tck 20       scan_mode 1                scan shift, scan_en timed into
                                                                                  every SE pin
capture  constraints/capture.sdc  clk 10, tck 20       scan_mode 1, scan_en 0     scan capture
=======  =======================  ===================  =========================  ================================

The external delays below are the late ones. Every early delay is 0, so the
block meets hold with data that changes right at the clock edge that the budget
is measured from.

==================================  =====  ================  ===============
Ports                               Clock  func, mbist,      shift, capture
                                           jtag
==================================  =====  ================  ===============
lkp_*, db_*                         clk    400 ps            4 ns
ctx_*                               clk    450 ps            4 ns
axi_*                               clk    550 ps            4 ns
apb_*                               pclk   2.5 ns            4 ns on clk
jtag_tms, jtag_tdi, jtag_tdo        tck    8 ns              4 ns
scan_in, scan_en, scan_mode         clk    400 ps            4 ns
scan_out                            clk    not timed         4 ns
rst_n, presetn                      own    1 ns, no hold     4 ns on clk
trst_n                              tck    1 ns, no hold     1 ns, no hold
==================================  =====  ================  ===============

A budget of 1 ns is a maximum delay from the port to the first synchronizer
stage, without the clock's insertion delay, and the port has no hold check.
Every other budget is an input or output delay on the clock named. Each is
measured from the clock's arrival at the block's register nearest the mean
arrival of that clock, not from the clock port, so the chip launches and
captures the port's data on that register's clock edge. The scan outputs carry
no functional timing, because each is driven by a lockup latch that the tester
reads only while scan_en is high.

Every input is driven by a BUFx4_ASAP7_75t_R, the clock ports too, and every
output carries 5 fF. Setup uncertainty is 30 ps and hold uncertainty 8 ps in
every mode, with 5% OCV derates on cell and wire delays and 10% on the delays of
the four SRAM types, which have typical views only. Timing figures that rest on
the SRAMs are estimates.

The slice is timed in its own modes (func, mbist, shift and capture) on the
top's share of each cycle. Its outputs carry 40 fF, the wire across the top's
band.

=====================================  ===================  ===============
Slice ports                            func, mbist          shift, capture
=====================================  ===================  ===============
rst, op_*, cache_clear, rpt_*, wb_*,   400 ps               4 ns
bist_*, scan_in, scan_en, scan_mode
fill_data                              550 ps, input only   4 ns
rsp_*                                  300 ps, output only  4 ns
scan_out                               not timed            4 ns
=====================================  ===================  ===============

Hand-off views
--------------

``make views`` writes the views of both levels into ``views/sac_slice`` and
``views/sac_top`` of the build folder, from each level's final database, and
the chain descriptions and ``tap_description.txt`` into ``views``. Every
corner's views come from a session of that corner alone, because with several
corners loaded a model takes the slow clock-to-output at the fast corner too.

===================================  =========================================================
File                                 Content
===================================  =========================================================
``LEVEL.gds``                        layout; the top's holds the four slices
``LEVEL.lef``                        abstract
``LEVEL_SS.lib``, ``_TT``, ``_FF``   timing model of the functional modes
``LEVEL_scan_SS.lib``, ...           timing model of the scan modes
``LEVEL.v``                          netlist with the scan chains stitched
``LEVEL_SS.spef``, ``_FF``           extracted parasitics
``LEVEL_MODE_CORNER.sdc``            constraints of each mode, resolved at SS, TT and FF
``sac_top_bumps.csv``                the top's bumps: net, layer, centre (um), pad (um)
``sac_top_chains.txt``, ...          scan chains of each level, in ``views``
``tap_description.txt``              the TAP for the tester, in ``views``
===================================  =========================================================

Layout
  The top's GDS holds the slice as a cell of its own, filled from the slice's
  GDS when the top is streamed, and the stream fails on any other cell without
  a layout. The four SRAM types (fakeram_256x128, fakeram7_64x28,
  fakeram_256x64, fakeram7_64x256) have no layout in the kit. Both files
  reference them without defining them, and the memories' own layouts are
  merged at the chip. In the views of run 21 the top's slice cell holds the
  same 6,181,844 shapes as the slice's own file (counted flat, labels
  included), placed four times.

Abstracts
  The slice's abstract is the one that the top was built on: signal pins on
  M3 and M5 along one edge, supply pins on its M6 straps, and obstructions on
  M1 to M6. Within a micron of the edge the shapes stand as drawn, so the top's
  wires meet the pins and keep their spacing to the slice's own wires, and the
  rest of each layer is closed. The router's wire on a pin is written into the
  pin. The top's abstract is written the same way from the top. Its supply pins
  are its M9 straps, two of each rail every 50 um, with the drawn supply shapes
  near the edge, and every layer up to M9 is closed over the inside, around
  those pins. In run 21 the top's
  abstract is 355.32 x 253.8 um and has 1,482 signal pins.

Timing models
  Each model is written from the level's constraints without port drivers,
  because a driver on the clock port would be counted into every arc. The
  models hold early and late arcs (the early ones in the groups with an
  sdf_cond), the clock tree path arcs, tables over the input edge and the
  output load, pin capacitances and limits. Their setup and hold arcs carry the
  5% derate already, and their clock-to-output arcs do not, so the chip's own
  derate applies to those. Each level has two models at every corner, both
  with the level's name as cell name.

  ==============================  ==========================  ===================
  Model                           Written from                Serves
  ==============================  ==========================  ===================
  ``sac_slice_CORNER.lib``        slice_func.sdc              func, mbist; the
                                                              top's build
  ``sac_slice_scan_CORNER.lib``   slice_shift.sdc             shift, capture
  ``sac_top_CORNER.lib``          func.sdc, on the slice's    func, mbist, jtag
                                  functional models
  ``sac_top_scan_CORNER.lib``     shift.sdc, on the slice's   shift, capture
                                  scan models
  ==============================  ==========================  ===================

  The slice's functional models are those that the top was built and signed
  off on. They hold scan_en at 0 and so have no arcs from it. The scan models
  hold scan_mode at 1 and leave scan_en free, so they time scan_en into every
  SE pin as well as the chains and the functional paths, and serve capture,
  where the tester holds scan_en at 0, too. The top's scan modes also give the
  pclk domain clk and bypass the reset synchronizers, which its functional
  model cannot show. The top's scan model reads the slice's scan models from
  ``sac_slice/scan_views``, copies under the names that the top's flow reads,
  which are for that purpose alone. The slice's scan models take the
  parasitics of the views' own extraction, its functional models those of the
  final stage, with the same rules.

Netlists
  The netlists are those of the final stage, with the chains stitched, the
  physical cells (taps, fill and decaps) and the SRAMs and slices as instances.
  Flat timing and gate-level simulation read both, the top's sac_slice
  instances linking to the slice's netlist.

Parasitics
  The parasitics are extracted from each level's final database. The kit has
  one set of extraction rules, so the SS and FF files hold the same parasitics.
  The top's file holds the top's nets only: for flat timing the slice's file is
  read once under each instance (``read_spef -path u_slice0`` and so on).

Constraints
  Each mode's constraints are written as a session read them on the final
  layout, so each port budget names the register that it is measured from.
  That register is the one nearest the mean arrival at the corner of the
  session, and it differs between corners, so every corner has a file of its
  own. Unlike the models, the written constraints carry the port drivers and
  loads, as sign-off reads them.

Timing models against flat timing
---------------------------------

``make views-timing`` holds the top's timing models to a flat timing of both
netlists with their parasitics, at every port of the top, in every mode at SS
and FF. The model side places the model in a wrapper with the top's ports. Both
sides read the mode's constraints without port drivers, as the models were
written, and with each port budget measured from the clock's edge at the clock
port, because the register that the constraints name exists only on the flat
side. The worst setup and the worst hold slack of every port are then compared.
A port that is timed on one side only fails, and so does any difference of more
than 5 ps.

The margin of 5 ps is the hold slack that the top's routed ECO aims at on every
endpoint, against 15 ps of setup. A model within 5 ps of the layout cannot turn
a port that the layout meets with that margin into a miss, nor hide a miss of
the layout that is larger than it. The model's own error is expected to be far
smaller: the wire of each port is inside the model's arcs, both sides see the
same edges and loads, and only the interpolation in the model's tables and the
spread of the 5 fF port load along the port's wire remain. Both sides report to
0.1 ps.

The inputs that the constraints bound by a maximum delay without the clock's
insertion delay (the resets) are noted by both sides, and their setup is not
compared: a model's setup arc has the insertion delay taken off, so the model
reads their setup better than flat timing by about that delay. In run 21's
views the difference is 290 ps for rst_n, 183 ps for presetn and 97 ps for
trst_n at SS. Their 1 ns budget is applied from the constraints.

========  ======  ========================  ==========================  =======
Mode      Corner  Setup, model - flat       Hold, model - flat          Verdict
========  ======  ========================  ==========================  =======
func      SS      -0.9 ps (apb_prdata[3])   -0.6 ps (ctx_data[58])      pass
func      FF      -0.6 ps (ctx_data[87])    -0.3 ps (axi_araddr[32])    pass
mbist     SS, FF  as func                   as func                     pass
jtag      SS, FF  as func                   as func                     pass
shift     SS      -1.4 ps (apb_prdata[31])  -1.1 ps (scan_out[15])      pass
shift     FF      -0.9 ps (scan_out[10])    -0.5 ps (scan_out[1])       pass
capture   SS, FF  as shift                  as shift                    pass
========  ======  ========================  ==========================  =======

The figures are those of run 21's views. A top scan model written on the
slice's functional models has no arcs from scan_en into the slices, and reads
the setup of scan_en in shift at SS 447.6 ps better than the flat timing, which
reaches the slices' SE pins. That model is written at SS only. On the slice's
scan models the two sides read scan_en within 0.1 ps of each other at SS and
FF.

With the BUFx4_ASAP7_75t_R driver of the constraints, the models read some
inputs later than the flat timing, because a driver sees the model's input pin
as one capacitance, where the layout's wire shields part of it. Hold at those
inputs then reads better on the model than in the layout. The size of this
difference was not measured on run 21's views, so the chip should time hold at
the AXI read and lookup inputs flat.

``make views-cases`` shows the check failing: it makes every delay table of
ctx_valid in the SS model 50 ps later, and the check must then fail at
ctx_valid (run 21: setup -52.7 ps, hold +47.5 ps). It also writes the top's
scan model at SS on the slice's functional models, and the check must then fail
at scan_en in shift.

Outline and pins
----------------

The top is 355.32 x 253.8 um. The four slices stand in a row along the south
edge, placed MX so that their pins face north into the top, slice 0 west of the
keep-out and slices 1 to 3 east of it. The band of the top's logic runs along
the north edge. The region above the keep-out, between slices 0 and 1, holds
the TAP, the APB registers, the MBIST controller, the reset synchronizers, the
clock mux and the top's two SRAMs.

================================  =====  ==================================================
Ports                             Edge   Place
================================  =====  ==================================================
lkp_*, db_*                       west   along the band, M4 and M6
ctx_*                             east   along the band, M4 and M6
axi_*, clk, rst_n                 north  M7, with clk and rst_n at the middle
apb_*, jtag_*, pclk, presetn,     south  between slice 0 and the keep-out, M3 and M5
tck, trst_n
scan_in[k], scan_out[k],          south  M7 under slice s, with double spacing
k = 4s to 4s+3
scan_en, scan_mode                south  M7, in the channel between slices 1 and 2
================================  =====  ==================================================

The scan wires cross their slice on M7, the only layer free over it. The
figures in this document are those of run 21, on this outline.

Power and drop
--------------

The top's supply pins are its M9 straps, and power reaches the block through
bumps on them. Each rail's bumps stand 50 um apart, each with a 10 um pad over
a pair of M9 straps of its rail where they cross an M8 strap of the same rail,
and no bump's pad reaches into the keep-out. ``sac_top_bumps.csv`` lists every
bump, 69 in run 21 (34 on VDD, 35 on VSS). Inside the top, pairs of M7 straps
every 5.4 um join the slices' M6 supply pins and feed the rows of the band.

The static drop limit is 3% of the supply per rail at 1.25 times the MBIST
power with all macros active, which is 2.4% at the MBIST power itself. The
block takes all of it: 1.8% in the top, from the bumps to the slice pins and the
band's cells, and 0.6% inside each slice, from its M6 pins. Both shares are
measured with every bump held at the nominal supply, so the chip must hold each
bump there. Any drop in the package, the bumps or the chip's grid above them is
outside the block's share.

=====================  ===============  =====
Figure (run 21)        Value            Limit
=====================  ===============  =====
top drop, VDD          1.47% (10.3 mV)  1.8%
top drop, VSS          1.31% (9.2 mV)   1.8%
slice drop, each rail  0.48% (3.38 mV)  0.6%
power, MBIST           not measured
=====================  ===============  =====

The top's drop is sign-off's figure on run 21's layouts, with each slice drawing
its own run's power through the top's grid and the 69 bumps of this outline. The
MBIST power of the top was not read from a finished sign-off report of run 21.

Keep-out
--------

The thermal keep-out is 40 x 40 um on the south edge of the top, from x = 80 to
120 um. The top has no cells or rows there, routing obstructions on M1 to M7 and
no grid shape below M8, and no bump's pad reaches into it. The top's M8 and M9
straps pass over it. In the top's abstract the keep-out lies inside the closed
layers like the rest of the block, so the chip routes nothing through it. The
floorplan around it is described in :doc:`plan`.

Build targets
-------------

===============================  ===============================================
Target                           Result
===============================  ===============================================
make slice                       the slice to GDS, and its LEF and Liberty views
make top                         the top to GDS, on the slice's views
make views                       the hand-off views of both levels, with the
                                 chain descriptions and the TAP description
make chain-descriptions          the chain descriptions of both levels, from
                                 the final netlists
make views-timing                the top's timing models against flat timing at
                                 its ports
make views-cases                 the same check on a model with one arc made
                                 late and on a scan model without the slices'
                                 scan_en arcs, where it must fail
make cases                       every check of the project on its bad cases
make signoff                     both levels to GDS, the sign-off command on
                                 each, the project's own checks, the hand-off
                                 views and their timing check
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
make equivalence                 the slice netlist after global placement
                                 against the RTL
make early                       the early constraint checks of both placed
                                 levels
make check, make faults          the protocol models' passing runs and their
(in model/murphi)                counterexamples
===============================  ===============================================
