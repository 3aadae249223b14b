Bilberry-SAC design specification
==================================

Bilberry-SAC caches security association (SA) contexts for one port of the DPU's
RDMA transmit pipeline. A lookup names a 20-bit SA ID and a frame length. The
block returns the full 512-bit context with the transmit counter that the frame
must use as its nonce, and advances the counters of the cached copy. Contexts
are fetched from a table of one million entries in host memory over AXI4 and are
written back when a dirty line is evicted. The design is implemented in ASAP7 at
1.0 GHz as four hardened slice partitions and a top, with 26 SRAM macros.

Contexts and host memory
------------------------

A context is 512 bits wide and is held as four 128-bit lanes. Lane k holds bits
128k+127 to 128k.

=========  ==========  ====  ===================================
Bits       Field       Lane  Use
=========  ==========  ====  ===================================
255:0      key         0, 1  AES-GCM key
287:256    salt        2     nonce salt
319:288    flags       2     bit 288 is valid, the rest are kept
383:320    tx_counter  2     transmit counter (nonce count)
447:384    byte_count  3     bytes sent under this SA
511:448    life_left   3     frames left before the SA expires
=========  ==========  ====  ===================================

The context of SA s is stored at host address ctx_base + 64 * s, as two 256-bit
beats. Beat 0 carries bits 255:0 and beat 1 carries bits 511:256. Bits 5:0 of
ctx_base are taken as zero. The SA ID is split into slice = SA[1:0], set =
SA[7:2] and tag = SA[19:8].

A served lookup returns the context as it was before the lookup and stores
tx_counter + 1, byte_count + length (64 bits, modulo 2^64) and life_left - 1. A
lookup whose context is not valid, or has life_left equal to zero, or
tx_counter equal to all ones, changes nothing. The all-ones counter value is
therefore never issued and the counter cannot wrap. The counter gives each
nonce its temporal uniqueness, as in counter mode encryption (A Survey on
Security and Privacy of Emerging Non-Volatile Memory, section 2.1). No counter
value of an SA may therefore be returned twice. The status codes are listed in
:doc:`interface`.

A dirty context is written back before the same SA is read from host memory
again. The write must be acknowledged with an AXI write response of OKAY before
that read is issued. This follows the persist ordering of Non-Volatile Memory
Renaming for Safe Batteryless Computing, section 2.2.

Levels and units
----------------

==========  =======================  ===========  ===========  ==========================
Level       Instances                Cells        Flip-flops   Macros
==========  =======================  ===========  ===========  ==========================
sac_slice   u_slice0 to u_slice3     17,700 each  5,383 each   4 fakeram_256x128,
                                                               2 fakeram7_64x28
sac_top     one, holding the slices  47,100 own   14,000 own   1 fakeram_256x64,
                                                               1 fakeram7_64x256
==========  =======================  ===========  ===========  ==========================

The cell counts are those of synthesis (runs 03 and 04), about 64,800 unique cells
and about 118,000 in the block. The plan first sized the slice at 24,000 cells and the
top's own logic at 18,000, and both are restated from synthesis. The slice holds
little state, because the contexts live in its SRAMs and its logic is the
pipeline and the write-back entries. The top holds the 12-entry output FIFO of
547-bit words, the arrival match (56 comparators of 20 bits, once for lookups
and once for doorbells), the 256-bit free-row bitmap of the park SRAM and the
per-slice queues.

The slice is hardened once and instantiated four times with no parameter
override. WB_DEPTH (write-back entries per slice, from 1 to 3, default 3) is
its only sizing parameter. Depth 3 was chosen because it comes nearest the planned
slice size (run 01).

Each slice serves the SAs whose SA[1:0] equals its index.

================  ============================================================
Slice unit        Contents
================  ============================================================
sac_slice_tag     Two 64x28 tag SRAMs. Each word holds two ways of 14 bits
                  (a 12-bit tag and two parity bits). Valid, dirty and lock
                  bits of each line, 3-bit pseudo-LRU state and a poison bit
                  of each set are flip-flops.
sac_slice_data    Four 256x128 data SRAMs. SRAM k holds lane k of all lines
                  at address {set, way}.
sac_slice_rmw     Counter update and the two forwarding registers, which hold
                  lanes 2 and 3 of the last two updated lines.
sac_slice_wb      WB_DEPTH write-back entries, each holding a whole context and
                  its SA until the AXI write response.
sac_slice_ctl     The op pipeline, which does not stall, and the outcome report.
================  ============================================================

================  ============================================================
Top unit          Contents
================  ============================================================
sac_intake        Lookup and doorbell input registers, per-slice lookup
                  queues, probe, replay and install queues, the maintenance
                  sequencer, the arrival match, the models of each slice's
                  SRAM ports, the merge reservation, output credits and the
                  single dispatch point for slice ops.
sac_park          24 park entries, 32 fetch slots and the 256x64 park SRAM,
                  which holds parked requests as linked lists.
sac_axi           The AXI4 manager (reads and write-backs).
sac_fill          The 64x256 fill buffer (row {slot, beat}) and the 256-bit
                  fill bus to the slices.
sac_merge         The response chain along the band and the output FIFO.
sac_regs          APB registers in the pclk domain.
sac_tap           The IEEE 1149.1 TAP, on tck with the asynchronous trst_n.
sac_mbist         The March C- controller in the clk domain.
Wrappers          sac_sram_256x128, sac_sram_64x28, sac_sram_256x64 and
                  sac_sram_64x256 (each with its BIST collar), sac_clock_gate,
                  sac_clock_mux, sac_sync and sac_reset_sync.
================  ============================================================

The slice boundary carries these groups. Each slice input goes into a register
inside the slice, and each output leaves from a register or a small multiplexer
after one.

==============  =====================================  ==================================
Group           Signals                                Timing
==============  =====================================  ==================================
Op              op_valid (one per slice), op_kind,     registered into P0 at edge t
                op_set, op_tag, op_len, op_ctag,
                op_ref, op_lock, op_unlock (54 bits
                shared)
Fill            fill_data[255:0], shared by all        for an INSTALL registered into P0
                slices                                 at edge t, beat 0 (context bits
                                                       255:0) is sampled at edge t+3 and
                                                       beat 1 at edge t+4
Report          rpt_* (64 bits)                        valid two cycles after the op
                                                       enters P0
Response        rsp_valid, rsp_ctag, rsp_sa_high,
                rsp_status, rsp_data (546 bits)
Write-back      wb_pending, wb_live, wb_failed,        A read request taken at edge e
                the read, issue, response and          gives wb_rd_data and wb_rd_sa_high
                retry requests, wb_rd_data[255:0],     from edge e, for one cycle.
                wb_rd_sa_high                          wb_live is high from the edge that
                                                       takes the entry (t+2) until it is
                                                       freed, a failed entry included.
                                                       wb_pending is high while the entry
                                                       is PENDING, from t+5 until the
                                                       write is issued and again after a
                                                       retry, and wb_failed while it is
                                                       FAILED.
Cache clear     cache_clear, at the end of MBIST
MBIST           the broadcast bus in and               bist_fail rises five clk edges
                bist_fail[5:0] out                     after a compared read is on the
                                                       slice's MBIST bus, for all six
                                                       macros
Scan            scan_in[3:0], scan_out[3:0],
                scan_en, scan_mode
==============  =====================================  ==================================

Hit path and rates
------------------

Edges are counted from the lookup handshake (edge 0). The hit path has no stall
and no arbitration.

=====  ============================  ===========================================
Edge   Unit                          Register
=====  ============================  ===========================================
0      sac_intake, band centre       lookup input register
1      sac_intake                    lookup queue entry, with arrival match
2      sac_intake                    intake op register, drives all slices
3      slice                         P0, slice input register
4      slice                         P1, tag read
5      slice                         P2, outcome
6      slice                         P3, data read
7      slice                         P4, update
8      slice                         P5, response register
9      sac_merge                     R1 beside slice 1 (slices 0 and 1), or
                                     R2 at the east end (slices 2 and 3)
10     sac_merge                     R2 (slices 0 and 1)
=====  ============================  ===========================================

R2 is the head of the output FIFO, so ctx_valid is set at edge 9 for slices 2
and 3 and at edge 10 for slices 0 and 1, and the response can be taken at the
following edge. The requirement of 12 cycles leaves one cycle for a repeater
stage that the floorplan may need.

The data SRAMs are single-ported. Lanes 0 and 1 are only read by lookups. Lanes
2 and 3 are read and written. A lookup that reads its counters from the SRAM
therefore takes a read slot and a write slot, and a slice does one such
read-modify-write every two cycles. A lookup of an SA that was dispatched to the
same slice one or two cycles earlier takes lanes 2 and 3 from a forwarding
register and needs only the write slot. One hot SA, or two SAs that alternate in
one slice, can therefore be served every cycle. The lookup port limits the
block to one lookup per cycle (1,000 Mpps). Responses of slices 0 and 1 reach R2
eight cycles after dispatch and those of slices 2 and 3 seven, one arrival per
cycle, so a lookup for slice 2 or 3 in the cycle after one for slice 0 or 1
waits a cycle. Lookups in the fixed slice order 0, 2, 1, 3 run at two in three
cycles, and in the order 0, 1, 2, 3 at four in five. The requirement is 595
Mpps.

Slice pipeline
--------------

An op is registered into P0 at edge t. The slice does not stall, and each op
reports once, in dispatch order.

=====  =====  ================================================================
Edge   Stage  Action
=====  =====  ================================================================
t      P0     op registered
t+1    P1     both tag SRAMs read at op_set. Valid, dirty, lock, LRU and
              poison flops are read, and hit way, victim way, parity and the
              write-back match are computed in this cycle.
t+2    P2     outcome registered, rpt_* valid. Flop state is updated and an
              install writes its tag word at this edge.
t+3    P3     data SRAMs read at {set, way}
t+4    P4     update register holds the old context, the status and the new
              lanes 2 and 3. A victim is captured into its write-back entry.
t+5    P5     lanes 2 and 3 written (any status of a hit, unchanged values
              when nothing was served). An install writes all four lanes.
              rsp_* valid.
=====  =====  ================================================================

============================  ===================  ===================  ===================
Op                            Tag SRAMs            Lanes 0 and 1        Lanes 2 and 3
============================  ===================  ===================  ===================
LOOKUP, REPLAY                read t+1             read t+3             read t+3, write t+5
LOOKUP, REPLAY, forwarded     read t+1             read t+3             write t+5
INSTALL                       read t+1, write t+2  read t+3, write t+5  read t+3, write t+5
INVAL, FLUSH                  read t+1             read t+3             read t+3
PROBE                         read t+1
ERROR_REPLAY                  reserved t+1
============================  ===================  ===================  ===================

Each lane group and the tag SRAM pair is a single port, with one read or one
write at an edge. Intake keeps an exact model of this table for each slice and
dispatches no op that would use a port twice at one edge. In cycle t+3 an op
that reads lanes 2 and 3 takes them from P4 or P5 when that line was updated
there by a LOOKUP or REPLAY hit, and from the SRAM otherwise. This applies to
the victim read of an install and to INVAL and FLUSH as well. A write-back
therefore always carries the latest counters.

The tag word of a set holds two ways and has no write mask. An install therefore
rewrites the whole word from a merged copy of both ways. Because the install
uses the tag port at t+1 and t+2, no op of that slice can read a tag between the
install's read and its write.

====  ============  ===========================================================
Kind  Op            Slice action
====  ============  ===========================================================
0     LOOKUP        A hit responds and updates, and sets the line's dirty
                    bit whatever its status, so an EXPIRED or INVALID line is
                    written back unchanged when it is evicted. A miss is
                    reported with the request and the write-back match,
                    without a response, also when the matching write-back
                    entry has failed.
1     REPLAY        A parked lookup after its install, handled as LOOKUP. The
                    last replay of a park entry carries op_unlock, which
                    clears the lock bit of the line it hits.
2     PROBE         A doorbell prefetch. A hit touches the LRU state. A miss is
                    reported with the write-back match.
3     INSTALL       A fill. If the SA is present, nothing is written and the
                    report says dropped (the hit line is locked when op_lock
                    is set). Otherwise the victim is the first invalid way,
                    else the way that a tree of three LRU bits points to.
                    Bit 0 chooses ways 2 and 3 over 0 and 1, bit 1 way 1 over
                    way 0 and bit 2 way 3 over way 2, and a half or a way
                    that is locked is passed over. A hit or an install points
                    the bits away from its way. Tag and all
                    lanes are written, valid is set, dirty is cleared and lock
                    takes op_lock. A dirty victim moves to a free write-back
                    entry.
4     INVAL         Invalidate one SA. A hit clears valid and moves a dirty
                    line to a write-back entry.
5     FLUSH         Flush the line (op_set, op_tag[1:0]). A valid dirty line
                    moves to a write-back entry. Valid, dirty and lock are
                    cleared.
6     ERROR_REPLAY  Respond ERROR with zero data, tag state untouched.
                    op_unlock acts as for REPLAY.
====  ============  ===========================================================

The slice never answers a miss. A lookup or replay that misses on a failed
write-back entry is reported as an ordinary miss with its write-back match, and
the top answers it ERROR in order with the other requests of its SA (rules 7 and
11 below). An answer from the slice would overtake earlier lookups of the same
SA whose reports are still on their way.

Intake and dispatch
-------------------

All ops enter the slices through the intake op register, at most one op per
cycle for the whole block. Intake holds these queues:

* a lookup queue of four entries for each slice, in arrival order,
* a probe queue of four entries for doorbells,
* a replay queue and an install queue,
* the maintenance sequencer, which issues one op at a time.

An op is released only when its slice can carry it without a stall. The
conditions are the SRAM port model above, a free write-back entry for each
INSTALL, INVAL and FLUSH (counting those dispatched and not yet reported), and
for each LOOKUP, REPLAY and ERROR_REPLAY a free arrival cycle at R2 and an
output credit. A LOOKUP also needs enough free park rows, park entries and fetch
slots for all unresolved lookups to be parked. Those counts are reserved at
dispatch and released at the report.

Responses of slices 0 and 1 reach R2 eight cycles after the intake op register
(edge d) and those of slices 2 and 3 seven cycles after it. Intake keeps a
bitmap of reserved R2 arrival cycles, so responses reach the output FIFO at most
one per cycle and the merge needs no arbitration. The output FIFO has 12 entries
including R2. Intake starts with 12 credits, takes one at each responding
dispatch and gets it back when a context leaves the port, or at the report of a
lookup that missed without a response. The credit loop is about ten cycles, so
12 entries keep a hot SA at one lookup per cycle.

A doorbell is accepted whenever the clk domain is out of reset. It is dropped
and counted when enable is clear, while MBIST is active, when a maintenance
command holds its SA (every SA during a flush), or when the probe queue is full.
A doorbell of an SA that is already cached becomes a probe that hits and only
touches the LRU state.

Replays come first, then the ERROR_REPLAY answers of failed fetch slots, then
installs, then lookups, then probes, then maintenance ops. Failed slots have a
head of their own, because an install that waits for a write-back entry or a
locked set must not hold back their answers until a retry has cleared the
failure. The install head passes over filled slots of a slice that has no free
write-back entry, so only that slice's installs wait. Filled and failed slots,
fetch requests, replay starts and the park entries that need a slot are each
taken in round-robin order of slot or entry. Intake takes the first op in this
order that its port check allows, so an op that the check stops does not hold
back the others. Among the four lookup
queues, intake takes the next queue in round-robin order whose head can be
dispatched in that cycle. A probe or maintenance op that has been passed over
for 32 cycles in a row is dispatched ahead of lookups (still after replays and
installs). This keeps steady lookup traffic from starving doorbells and
maintenance commands.

Misses, parking and ordering
----------------------------

The rules below keep each SA's lookups in order and keep a fetch from overtaking
a write-back of the same SA.

1. Each outstanding fetch belongs to one of 32 fetch slots. A slot holds the SA,
   its state and its AXI read ID. Slot states are WAIT_WB, FETCH, FLIGHT, FILLED
   and FAILED.
2. On arrival each lookup is compared with all 24 park entries and all 32 fetch
   slots. The result is stored with its queue entry and is kept current as
   entries and slots change.
3. At the head of its queue, a lookup that matches a park entry whose install is
   not issued is parked at intake (appended to the entry's list, with no slice
   op), once no earlier lookup of the same SA is unresolved. A lookup is
   unresolved from its dispatch until its report is processed. Each unresolved
   lookup reserves a park row for its possible miss, and a lookup is parked at
   intake only while the used rows and the reserved rows together leave one row
   free.
4. A lookup that matches a park entry or slot whose install has been issued is
   held until that entry or slot is freed, and is then dispatched.
5. A lookup of an SA held by maintenance waits until the command completes.
6. Any other lookup is dispatched as LOOKUP. This includes a lookup that matches
   nothing while an earlier lookup of the same SA is unresolved, and a lookup
   that matches a slot without an entry whose install is not issued. Its miss
   report joins the entry or slot in order.
7. A LOOKUP or REPLAY miss report joins the park entry of its SA, or the slot of
   its SA (allocating an entry linked to it), or allocates a new slot and entry.
   A miss that matches a live or failed write-back entry puts its new slot in
   WAIT_WB. The slot fetches once that entry is freed. If the entry has failed or
   fails later, the slot becomes FAILED (rule 11).
8. A PROBE miss report does nothing when a slot or entry already matches its SA.
   It is dropped and counted, with no fetch, while its slice holds any live or
   failed write-back entry, whether or not that entry is of its SA, because a
   prefetch never waits on a write-back. Otherwise it allocates a slot without
   an entry, but only
   while more slots are free than are reserved by unresolved lookups plus one
   for a lookup that may be dispatched at the same edge, so a lone doorbell
   never takes the last free slot. It is dropped and counted when no such
   slot is free.
9. A FILLED slot queues an INSTALL, with op_lock set and op_ref naming the entry
   when the slot has one. The slot is freed when the install's report is
   processed. If the slot then has an entry, its requests are replayed in order.
   The last replay carries op_unlock when the line was locked, and frees the
   entry at its report. A replay that misses is handled as a lookup miss.
10. An INSTALL waits while its set already has four lines that are locked or
    being locked (park entries with issued installs in that set).
11. A FAILED slot (read error, or a write-back entry of its SA that has failed)
    answers its entry's requests with ERROR_REPLAY in order, installs nothing
    and is freed.

The park SRAM row holds {kind[1:0], sa[19:0], len[13:0], ctag[11:0], next[7:0],
8'b0}. Each entry owns one reserved empty row as its tail. An append is then a
single write of the new request with a newly reserved next row. At most 232
requests are parked at once (256 rows less 24 tails).

Write-back
----------

A write-back entry is FREE, PENDING (data captured, write not issued), ISSUED or
FAILED. An eviction takes the lowest free entry at edge t+2, where misses start
to see it, and its data is captured at t+4. sac_axi issues pending entries as
AXI writes of two beats with AWID 32 + {slice, entry} to ctx_base + 64 * SA,
reading the data from the slice over the shared write-back read bus. Pending
entries of all slices are taken in round-robin order. An OKAY write response
frees the entry. Any other response marks it FAILED, raises the write error
interrupt and keeps the data. While an entry is failed, the top answers lookups
of its SA with ERROR and issues no fetch of it. The retry command moves all
failed entries back to PENDING, and only a later OKAY frees an entry. Lookups of
its SA accepted after the retry's CMD write wait for the repeated write, as for
any pending entry.

Because a fetch of an SA waits for the write response of its entry, the host
copy that the fetch reads is always the one written back.

Maintenance
-----------

Commands come from sac_regs, one at a time. A retry is taken even while another
command is busy, because an invalidate or a flush can wait for a write-back
entry that only a successful retry frees. Any other command written while one is
busy, and any command written while MBIST runs, is refused at the APB port with
apb_pslverr.

Invalidate SA s
  From the command on, new lookups of s are held and doorbells of s are dropped
  and counted. The command waits until every lookup and probe of s that was
  queued before it has been dispatched and resolved and no park entry or slot
  matches s. It then dispatches INVAL. If the report shows an eviction, it waits
  until that entry is freed or failed. It then completes.

Flush all
  The same as invalidate for all SAs. All new lookups are held and all doorbells
  are dropped. After the earlier work has drained, FLUSH is dispatched for each
  slice, set and way (1,024 ops), and the command completes when all write-back
  entries are free or failed.

Retry failed write-backs
  wb_retry is pulsed to all slices and the command completes.

Registers and interrupts
------------------------

sac_regs holds ID and STATUS in the pclk domain and every other register in the
clk domain, reached through a request toggle, a held request and an
acknowledge toggle, each through its two-flop synchronizer. The clk side acts
on a request in one cycle. IRQ_STATUS collects single-cycle events of the clk
domain, and a write of 1 clears a bit unless its event occurs in the same cycle.
The interrupt is registered in clk, high while any bit is set in both IRQ_STATUS
and IRQ_ENABLE, and brought into pclk through a synchronizer as apb_irq.

Release 1.1 adds event bit 5, doorbell dropped, as an ECO on the 1.0 layout. Its
event is the drop pulse of sac_intake that STAT_DB_DROPPED counts, so the change
stays inside the top's clk domain, with no new port or crossing, and the slice
is untouched. The interface specification (APB registers) gives the bits that a
bench sees.

Tag parity
----------

Each 14-bit way holds tag[11:0], bit 12 (XOR of tag bits 10, 8, 6, 4, 2, 0) and
bit 13 (XOR of tag bits 11, 9, 7, 5, 3, 1). A parity error in any valid way of
the set that an op reads poisons the set. Every op on a poisoned set, or that
finds a parity error, reports it, INVAL and FLUSH included, which raises the
parity interrupt (IRQ_STATUS bit 2) and records the op's SA. The invalidate or
flush that recovers a set therefore raises the interrupt too. On a poisoned set, LOOKUP and REPLAY are answered ERROR,
PROBE does nothing and INSTALL writes nothing and reports dropped. INVAL of any
SA of that set, or FLUSH of any of its lines, recovers the set. It clears valid,
dirty and lock of all four ways and the poison bit, with no write-back, so the
dirty contexts of that set are lost.

MBIST
-----

sac_mbist runs March C- on all 26 macros at once at 1.0 GHz: up(w0), up(r0,w1),
up(r1,w0), down(r0,w1), down(r1,w0), up(r0), over addresses 0 to 255 with solid
backgrounds. A collar ignores addresses at or above its depth. A run takes
10 x 256 + 10 = 2,570 cycles: done is set 2,569 cycles after the start is
accepted, and running falls one cycle later (tap-sequence on the RTL).

The controller drives a registered broadcast bus (active, chip enable, write
enable, address, data, compare, expected). Each slice, and sac_park and sac_fill
at the top, registers the bus once at its boundary. Each collar registers it
once more and compares the read data in the following cycle. The unit registers
its fail bits once more at its boundary and the controller registers all 26, so
all fail bits have the same latency. The controller delays its address by that
latency and records the first failing cycle's lowest failing macro index and its
address. The run always completes. While MBIST is active the collars own the
macros and the functional logic is idle.

MBIST is started by a rising edge of the TAP's start level, synchronized into
clk. It is accepted only when enable is clear and the block is idle (nothing
queued, in flight, parked or fetching, no AXI transaction outstanding, no
live write-back entry and no command written or running). Otherwise the start is refused. A start level that is
already high when a clk reset ends does not start a run, because the edge
detector looks only after its synchronizer has refilled. A start edge during a
run is ignored. At the end the controller pulses mbist_clear, which clears all
valid, dirty, lock and poison bits, park entries, fetch slots and queues. Dirty
lines are not counted as work, and MBIST discards them in the same way as a clk
reset. The result format and the macro index are given in :doc:`interface`.

Scan
----

Full scan has 16 chains and covers all flip-flops except the TAP's, which have
the asynchronous trst_n reset. Chain k runs from scan_in[k] through a top
segment in placement order, then through chain k mod 4 of slice k/4 (integer
division), to scan_out[k]. Each slice chain ends in a lockup latch inside the
slice, and each top segment ends in a lockup latch inside the top. A lockup
latch also sits where a top segment passes between the clk and pclk flip-flops.
The four chains of a slice are balanced to one flip-flop and the 16 top segments
likewise. All chains are then equal to within two flip-flops, well inside the 5%
limit. Scan flip-flops are swapped in after the floorplan and stitched after the
first global placement. The RTL ties scan_out low.

Clocks, resets and modes
------------------------

=====  =====  ================================  ===================================
Clock  Port   Period                            Domain
=====  =====  ================================  ===================================
clk    clk    1.0 ns, 10.0 ns in scan modes     everything except sac_regs and
                                                sac_tap
pclk   pclk   5.0 ns, asynchronous              sac_regs
tck    tck    20.0 ns, asynchronous             sac_tap
=====  =====  ================================  ===================================

=======  =======================  ============================  =======================
Mode     Constraints              Clocks                        Held by case analysis
=======  =======================  ============================  =======================
func     constraints/func.sdc     clk 1.0, pclk 5.0, tck 20.0   scan_mode 0, scan_en 0
mbist    constraints/mbist.sdc    as func                       scan_mode 0, scan_en 0
jtag     constraints/jtag.sdc     as func                       scan_mode 0, scan_en 0
shift    constraints/shift.sdc    clk 10.0, tck 20.0            scan_mode 1
capture  constraints/capture.sdc  clk 10.0, tck 20.0            scan_mode 1, scan_en 0
=======  =======================  ============================  =======================

Shift leaves scan_en free, so its tree is timed from the port into every SE
pin with the tester's 4 ns budget: the tester changes scan_en between the last
shift edge and the capture edge. The functional paths are timed there too, at
the tester's clock.

The collar select is a register of the MBIST controller and cannot be held by
case analysis. The mbist mode therefore times the same paths as func and differs
in use, with the collars driving all 26 macros at once. The TAP keeps tck in the
scan modes and stays outside the chains.

clk enters on the north edge at the band's centre. The clock tree of the top
drives the flip-flops in the band and the clk pin of each slice on its north
side. Each slice has a tree of its own, whose insertion delay is part of the
slice timing view, and the top tree balances the band flip-flops against it.
pclk and tck enter west of the keep-out and drive only the APB registers and
the TAP.

Each tree is built to a skew of 30 ps, and the top's tree meets each slice's
clk pin at the slice's own insertion, so the clk sinks of both levels together
(flip-flops and SRAM clock pins, lockup latches and clock gates aside) may
spread by 60 ps at most. Their insertion is at most 450 ps at SS, under half a
period, so that the chip's tree meets the block's clk pin like any other sink
and a mismatch between blocks stays a hold question within one cycle. The APB
registers are sinks of pclk in the functional modes, and of clk through the
clock mux in the scan modes, where the tester's 10 ns period leaves the
difference of their tree (about 190 ps) to hold repair.

In scan modes sac_clock_mux gives the pclk domain the clk port, and the reset
synchronizers are bypassed (rst follows rst_n). Setup uncertainty is 30 ps and
hold uncertainty 8 ps in all modes, with 5% OCV derates. Timing closes at SS,
0.63 V, 100 C for setup and hold, and at FF for hold.

The port budgets come from the requirements. The first or last flip-flop of each
top port sits in the band with only wire and buffers to the pin. lkp_ready is
its register gated with rst, and db_ready is the inverse of rst, so that both
follow rst at the same edge as the input registers behind them.

=======================  =========  ======================  ==============================
Interface                Side       External delay          Left inside (1.0 ns, 30 ps)
=======================  =========  ======================  ==============================
Lookup, doorbell         west       400 ps                  570 ps to the band centre
Context out              east       450 ps                  520 ps
AXI4                     north      550 ps                  420 ps across a slice on M7
APB                      south      2.5 ns of 5.0 ns        2.47 ns
TAP                      south      8 ns of 20 ns           11.97 ns in, 1.97 ns for TDO
Scan                     south      4 ns of 10 ns           5.97 ns
=======================  =========  ======================  ==============================

The slice has no budgets of its own. Its constraints give each port the top's
share of the cycle, which is the clock to output of the top register, the
repeated wire from the band and the capturing setup:

=========================================  =====================================
Slice ports                                External delay
=========================================  =====================================
op, report, write-back, MBIST, rst         400 ps
fill_data                                  550 ps, driven by the fill buffer's
                                           read data without a register
rsp_* (to the merge register beside it)    300 ps
=========================================  =====================================

All four SRAM types have typical timing views only. The macro delays take a 10%
derate, and timing figures that rest on them are estimates. The SRAM power
figures below are the requirements' values, not measured ones.

Every flip-flop outside the TAP has a synchronous reset or none, because no
ASAP7 scan flip-flop has an asynchronous reset. Each domain has a separate reset
input and a two-stage synchronizer, and the slices take the synchronized clk
reset as rst. Crossings are request and acknowledge handshakes through sac_sync.
Their toggles and synchronizers are reset by both domains' synchronized resets.
The held request in pclk and the held answer in clk have no reset, so that a
reset of one domain never changes them while the other may be taking them. The MBIST start from the TAP is a level. MBIST status reaches the TAP as
a synchronized done and running level, and the other fields are stable while
done is set.

Each reset acts alone as follows. The port behaviour during and after each one
is given in :doc:`interface`.

rst_n (clk domain and AXI interface)
  rst_n must be low for at least 8 cycles of a running clk. It clears the cache
  state (valid, dirty, lock, poison and LRU bits), the write-back entries, the
  park table and free bitmap, the fetch slots, all queues, the merge FIFO, the
  credits (to 12), the MBIST controller and its result, and the clk-domain
  registers (enable and ctx_base to 0). Cached contexts are discarded, dirty
  ones included. The pclk side records the reset in clk_reset_seen. The TAP is
  not affected.

presetn (pclk domain)
  presetn must be low for at least 4 cycles of pclk while clk runs. It resets
  the APB interface and the pclk halves of the crossings, and it sets
  clk_reset_seen, because the pclk side cannot tell whether the clk domain was
  reset while the pclk side was itself in reset. The clk-domain registers, the
  cache and all traffic are not affected.

trst_n (tck domain)
  trst_n resets the TAP asynchronously to Test-Logic-Reset with IDCODE selected
  and the MBIST start level at 0. A running MBIST continues and its result stays
  readable. The clk and pclk domains are not affected.

rst_n is also the reset of the AXI interface. AXI has one reset for both ends of
an interface, so the integrator resets the AXI subordinate with rst_n and both
ends forget all outstanding transactions. Without this, a read that was
outstanding at the reset could complete into a reused read ID and install an old
context. The AXI valid and ready outputs come from registers reset by the
synchronized reset. They fall within three clk cycles after rst_n falls and stay
low until after rst_n rises. The subordinate is held in reset by the same rst_n
during those cycles and ignores them. rst_n must be released synchronously to
clk, as AXI requires of its reset.

Floorplan
---------

The die is a 1.4:1 rectangle with the wide side north. The four slices stand in
a row along the south edge, placed MX so that the pins on each slice's own south
edge face north, and the band of the top runs along the north edge over them.
Slice 0 stands west of the thermal keep-out and slices 1 to 3 east of it, with
two channels between slices 1, 2 and 3. The floorplan scripts derive the outline
from the synthesized netlists, and the figures below are those of run 21.

Slice
  The data SRAMs (fakeram_256x128, 16.72 x 84.00 um, signal pins on the west
  edge) stand in two columns on the west and east edges, and their pins face a
  central logic column. The west column is therefore mirrored (MY). Lanes 0 and
  1 are at the north end and lanes 2 and 3, which hold the counters, at the
  south end nearest the update logic and the pins. Both tag SRAMs
  (fakeram7_64x28, 14.63 x 6.00 um) stand one above the other at the centre of
  the logic column, halfway up, because they are read at one address and feed
  one compare. The height is two data SRAMs and a strip of about 5.1 um at each
  edge, 178.20 um (660 rows). The width gives 54% standard-cell utilization on
  the routed slice, over the core less the SRAMs. The synthesized cells take
  3,059.9 um2 with flip-flops counted at the area of their scan versions, and
  repair, the clock tree and hold buffers add about 12% by the end of routing,
  so the routed cells need 6,347 um2 at 54%, and the macros take 5,793.5 um2.
  The core is then 12,144 um2 and 68.148 um wide (1,262 sites). The rows stop
  0.216 um short of the west and east edges, so the slice is 68.58 x 178.2 um
  (12,221 um2, against a goal of 12,250 um2). The slice of runs 17 to 21 routed at
  54.17%.
  Signals route on M2 to M6. The 1,246 ports sit on the south edge, one to
  every second track of M3 or M5: on every track the router left spacing
  faults among the pins.

Slice row
  Slice 0 stands at x = 3.024 um, the first multiple of 0.432 um (the common
  step of the sites and of the M3 and M5 tracks of the slices' pins) past a
  2.7 um margin, and ends 8.396 um west of the keep-out. Slice 1 stands at
  123.12 um, the first such multiple past the keep-out's east side and a 2.7 um
  margin, 3.12 um from it. Slices 1 to 3 repeat every 80.352 um, so the two
  channels are 11.772 um wide. A channel is a strip between neighbouring slices
  that holds no rows of the top, and is at most 12 um wide. Each slice's gap to
  the keep-out is at most 12 um, so the gap that holds the keep-out is at most
  64 um.

Die
  The row needs 123.12 um, three slices, two channels and an east margin of at
  least 2.7 um, 352.6 um. The die is a whole number of units of 0.378 x 0.27 um
  (1.4 times the row height by the row height), 940 units, 355.32 x 253.8 um
  (90,180 um2, against a goal of 92,000 um2), which leaves a band of 75.6 um and
  an east margin of 2.916 um. The slices stand at x = 3.024, 123.12, 203.472
  and 283.824 um.

Keep-out
  The keep-out is 40 x 40 um on the south edge from x = 80 to 120 um. It has
  routing obstructions on M1 to M7, a placement blockage, no rows and no bump.

======================  ========================================================
Region                  Contents
======================  ========================================================
band, west end          lookup and doorbell input registers (west pins)
band, centre            intake, park table, fetch slots, AXI manager, under the
                        AXI pins
band, along the slices  the merge chain, joined beside each slice below it
band, east end          output FIFO and context output registers (east pins)
above the keep-out      park SRAM and fill buffer against slice 1, with their
                        logic, the TAP, APB registers, MBIST controller, reset
                        synchronizers and clock mux; the strip west of the
                        keep-out for the buffers of the APB and TAP pins
======================  ========================================================

The region above the keep-out, between slices 0 and 1, is part of the top's
placement area and no channel. The park SRAM (16.72 x 42.00 um) stands on the
keep-out's halo against slice 1's west side, and the fill buffer (33.25 x 46.80
um) above it, both R0 with their pins facing west into the region's logic; the
region's upper 46 um stays in rows. Hung from the north edge at the die's
centre, the two SRAMs took 42 to 47 um of the 75.6 um band just where its
east-west buses pass, and the top's global route overflowed 70,284 times (run
17). With the fill buffer at the top of the region, the region's logic reached
the band through a 16 um neck beside it, which overflowed 2,690 times (run 18).
Responses travel east on one chain and are joined beside each slice, rather than
as four buses side by side.

=================================  ======  ============================================
Pins                               Side    Placement
=================================  ======  ============================================
Lookup, doorbell                   west    within the band's height, M4 and M6
Context out                        east    within the band's height, M4 and M6
AXI4, clk, rst_n                   north   M7, one stretch of 740 pins at 0.128 um,
                                           centred on the die, none within 0.3 um of
                                           an M7 strap pair; clk and rst_n at the
                                           middle
APB, TAP, pclk, tck and resets     south   between slice 0 and the keep-out, M3 and M5
scan_en, scan_mode                 south   M7, in the channel between slices 1 and 2
scan_in, scan_out of chains        south   M7 under slice s, three tracks apart, with
4s to 4s+3                                 double spacing on M7
=================================  ======  ============================================

The AXI pins land on the band, so no AXI wire crosses a slice. The slices route
only to M6, so each scan wire crosses its slice on M7, straight up its own track
to a buffer in the band's first row. The top routes signals on M2 to M7.

A row of slices east of the keep-out along the north edge (run 15) left the west
120 um of a 419.958 x 299.97 um die without cells, and a row from the west edge
along the north edge needs a passage above the keep-out that overflowed at
global route (runs 03 and 06). Both are dropped (design review FR-1).

Power grid and IR drop
----------------------

Power reaches the top from bumps through M9 (vertical) and M8 (horizontal)
straps. Each bump has a 10 um pad over a pair of M9 straps of its rail, 7 um
apart, and stands where they cross an M8 strap of the same rail: VSS at
x = 25 + 50i um and y = 18.75 + 50j um, VDD at x = 50 + 50i um and
y = 12.5 + 50j um, so the bumps of each rail are 50 um apart. A bump whose pad
reaches into the keep-out is left out, which is the VDD bump at (100, 12.5).

Each slice has its own grid of M1 and M2 rails, M5 straps at a 5.4 um pitch
(1.8 um over the tag SRAMs) and M6 straps at 2.7 um, and its power pins are its
M6 straps. The top joins them with pairs of M7 straps every 5.4 um over the
whole die, which also feed the rows of the band.

The static drop limit is 3% per rail at 1.25 times the MBIST power with all
macros active. Static drop scales with current, so the limit is 2.4% at the
MBIST power itself. It is shared as 0.6% inside the slice (from its M6 pins) and
1.8% at the top (from the bumps to the slice pins and the band's cells). The
drops of the two levels add, which is why the limit is shared. The MBIST run
(test=mbist) is the power workload, with 5 mW added to each 256x128, 4 mW to the
64x256, 3 mW to the 256x64 and 1 mW to each 64x28. The macros alone draw 22 mW
in each slice and 7 mW at the top, 95 mW in all. The IR-drop analysis of the top
loads each slice instance with the power from the run of the slice itself,
because the slice current flows through the grid of the top.

Verification
------------

The self-checking top-level testbench is written from the specification by an
engineer other than the author of the RTL. Its scoreboard holds a model of host
memory and checks every response, counter uniqueness and per-SA order against
the reference model in model/. The reference model takes the lookups of each SA
in acceptance order and gives the expected status and context. The run is
chosen with +test=NAME.

======================  ==========================================================
Run                     Content
======================  ==========================================================
test=workload           A warm-up over 1,024 SAs that fill the cache (four per set
                        of each slice), steady lookups over them, and 32 hits
                        without contention, each within 12 cycles. Prints FIGURE
                        lookup_mpps and FIGURE hit_latency_cycles, and gives the
                        activity for power.
test=mbist              MBIST from the TAP on all 26 macros, all passing, with the
                        result at the TAP, in BIST_RESULT and STATUS and as the
                        MBIST done interrupt, followed by lookups. The power
                        workload.
test=hot                One hot SA at one lookup per cycle (FIGURE hot_sa_mpps,
                        at least 950 Mpps), the same with ctx_ready random and
                        alternating, two SAs of one slice alternating (FIGURE
                        alternating_mpps, at least 595 Mpps), three SAs mixed
                        in one slice, and one hot SA in each slice. From
                        release 1.1 it ends with a replay miss without a spare
                        fetch slot at park entry 19.
test=evict              Random misses and dirty evictions with doorbells and slow,
                        interleaved AXI responses, four dirty lines of one set
                        with five newcomers and lookups of the victims, and a
                        flush with host memory compared after it. From release
                        1.1 it ends with lookups whose tag has bit 11 set, in
                        each slice, and from release 1.2 with 32 SAs of one set
                        missing at one lookup per cycle with random AXI
                        latencies, each lookup pending at a fill of its SA
                        answered within 1,000 cycles of it.
test=race               Doorbells with enable clear, doorbells and lookups at
                        every offset around the fetch, doorbells of cached SAs,
                        invalidate racing a prefetch after host memory was
                        rewritten, invalidate of a dirty and of a clean line,
                        misses beyond the park entries, rows and fetch slots
                        with doorbells competing for the slots, a doorbell and
                        two lookups arriving together with few free slots, and
                        a flush with lookups arriving. From release 1.2 it has
                        lookup misses into the last fetch slot and the last park
                        entry.
test=slverr             Read errors on both beats, on the last beat and on a
                        prefetch, a failing write-back of a dirty line with its
                        ERROR answers, STATUS, interrupt, ERR_SA and retry,
                        failing write-backs under traffic with retries, lookups
                        of one SA across its failing write-back, doorbells while
                        a write-back is outstanding and while it fails, and a
                        retry written while an invalidate waits on failed
                        write-backs. From release 1.1 it has read errors on beat
                        1 alone and on beat 0 alone, each with its interrupt and
                        ERR_SA. From release 1.2 it also has a slice 3 miss
                        answered at once while every write-back entry of slice 2
                        is failed, and a retry written while an invalidate, and
                        then a flush, waits for a held fetch, and it ends with
                        read errors of SAs 55555 and AAAAA, with ERR_SA checked
                        after each.
test=reset_clk          rst_n alone in mid-traffic, with an APB access during the
                        reset and a lookup and a doorbell waiting at the ports
                        when it ends, and from release 1.2 lkp_ready and
                        db_ready checked at every edge around rst, and rst_n
                        falling across a read of a clk-domain register in
                        0.25 ns steps.
test=reset_apb          presetn alone in mid-traffic, cutting one APB access and
                        holding another across the reset, and from release 1.2
                        STATUS after presetn alone for 4 and 11 pclk cycles.
test=reset_tap          trst_n alone inside a TAP shift in mid-traffic, with
                        IDCODE from the first tck edge after it.
test=regs               The APB register map, unmapped addresses, the statistics
                        counters, doorbells with enable clear, a command while
                        another is busy, the command done interrupt, the TAP
                        instructions and an MBIST start refused while enabled.
                        From release 1.1 it goes on, after a flush and a clk
                        reset, with IRQ_STATUS bit 5 (also alone as
                        test=irq_drop): a dropped doorbell sets it, apb_irq with
                        it masked and enabled, W1C and the unused bits 31:6, a
                        drop in the cycle of the W1C write (the write's cycle
                        found by reads first), and rst_n alone in traffic, with
                        an access in the first pclk cycle after it and doorbells
                        dropped after it. From release 1.2 it has CMD writes of
                        ops 1 to 3 while MBIST runs, and MBIST starts against a
                        CMD write at every clk cycle around it.
test=bistfault          MBIST with one read bit of a macro inverted at one
                        address, chosen by +sram_fault (part of the instance
                        path, such as u_slice3) and +sram_fault_addr, checking
                        the failing macro index and address at the TAP and in
                        BIST_RESULT. The netlist checks compare both readbacks
                        with the macro and address that they inject.
======================  ==========================================================

test=directed flips a stored bit and a read of the tag SRAM model for the parity
cases, and from release 1.2 checks the pseudo-LRU victim in six sets after four
orders of hits. The bench runs on the RTL and, in sign-off's gate-level check, on both
levels' final netlists. MBIST with a fault in each macro, the TAP sequence and a
shift through every chain run on the final netlists too (make netlist-checks).

Surviving mutants
  Sign-off's mutation check of the release 1.2 RTL and bench left three
  survivors of 30 at the top and two of 20 in its control draw. Top 19 is caught
  by a step added to test=slverr, which passes on the RTL and fails on the
  mutant. The other four change nothing that the plan allows to be seen at the
  ports, for the reasons given. These reasons were found by reading the RTL and
  the mutated netlist of the check, and no formal tool has checked them. The
  slice's own check of the release 1.2 bench left two and two. Slice 30 is
  caught by a step added to test=directed, and the others are answered as shown
  (slice 15 is from the check of run 15).

==========  ============================  =============================================
Survivor    Mutation                      Outcome
==========  ============================  =============================================
top 19      ERR_SA bit 6 of an AXI error  caught, test=slverr (read errors of SAs 55555
            stuck at 0                    and AAAAA, ERR_SA after each)
top 2       pick_any_head stuck at 1      equivalent: n_ref changes only for a probe or
            for n_ref                     an empty op, and every reader of it is gated
                                          off for both
top 110     FREE test of the SA write of  equivalent at the top: intake dispatches no
            slice 1's write-back entry 0  op that may evict while the slice has no free
            stuck at 1                    entry, so the entry written is always free
top 97      slot 6 taken for the op in    differs only for a one-cycle clear, by the
            stage 4 while clear is high   argument below
top 25      write-back entry of park      equivalent at the ports, by the argument
            entry 23 never written        below
slice 30    LRU bit 1 of set 56 inverted  caught, test=directed (the pseudo-LRU victim
            at every update               in six sets)
slice 15    way 3 unlocked stuck at 1     caught, test=directed (a locked way passed
                                          over while its replays wait)
slice 24    p1_ref bit 3 stuck at 1       reaches only rpt_ref, which the top never
                                          reads
slice 101   p1_valid stuck at 1 in        reaches only rpt_parity while rpt_valid is
            poisoned                      low, which the top never reads
slice 103   ~poisoned inverted in p2_hit  reaches only rpt_hit of a FLUSH, which the top
                                          never reads
==========  ============================  =============================================

Top 97 adds one write to the slot table. At an edge where clear is high, slot 6
takes the allocation of the op in stage 4 after the clear has written it free,
and goes to WAIT_WB or FETCH. Every other write of the table is still gated by
clear, and the same edge clears the window and entry_need_slot, so nothing
allocates a slot at the next edge and clear frees slot 6 again. The mutant
therefore differs only when clear is high for one cycle. rst_n is low for 8
cycles at least, so rst is never that short. mbist_clear is a one-cycle pulse,
but it comes at the end of an MBIST run. The run starts only with the block
idle, and while it is active no lookup, doorbell or command is taken, so no op
is in the window when the pulse comes.

Top 25 changes only the write-back entry that park entry 23 keeps for a
refetch (entry_wb_entry). It is read once: when a replay of entry 23 has
missed with no fetch slot spare and the miss report named a live write-back
entry of the SA (entry_wb_valid), and a slot frees later. That needs a replay
miss on entry 23 while the SA's own line is dirty in the write-back buffer.

* A replay misses only where the install was not locked, which is only the
  case of a lookup that joins a prefetch's slot after the install was issued
  (test=hot, park entries 10 and 19). Every other entry exists before its
  install, which therefore locks the line until the last replay.
* From release 1.2 a lookup may take the last free park entry and the last
  free fetch slot. Intake dispatches a lookup only if, on the cycle before,
  free park entries exceeded unresolved lookups, or exceeded them by more than
  one when a lookup was dispatched at that edge (lookup_room). Free entries
  minus unresolved lookups therefore never falls below zero: a dispatch lowers
  it by one, a new entry and its report leave it as it is, and hits, appends
  and released entries raise it. Entry 23 is taken only when it is the last
  one free, so its own lookup is then the only one unresolved. The entry
  starts with that one lookup, and later lookups of the SA are held while its
  install is issued (entry_hold).
* So entry 23, when its replay can miss, holds one lookup, and nothing has
  written the line between the prefetch's install and that replay. The line
  is clean, its eviction writes nothing back, and a prefetch is never made
  while the slice holds a live or failed write-back entry. The miss report
  cannot name a write-back entry of the SA, entry_wb_valid of entry 23 stays
  0, and the mutated value is never used.

The argument was made by reading sac_intake.v (lookup_room, unresolved_count)
and sac_park.v (entry_free_count, new_entry, entry_hold, the slot table), and
re-checked against the admission rule of release 1.2, under which it still
holds. Counters in a copy of the RTL saw entry 23 taken 37 times in the 12
runs, each time with one lookup unresolved, and no replay miss that named a
write-back entry. They are evidence, not a proof. A bench step that tried to
reach the case would fail its own reach check, so none was added.

Two Murphi models check the rules for misses, parking, write-back and ordering.
They run under Rumur, whose C is compiled with -O2 -mcx16, with make check
(the passing runs) and make faults (the counterexamples) in model/murphi. Every
run has a limit of five minutes, and a model that would run longer is cut down.

sac_messages
  The messages between the units as atomic steps (lookup, doorbell probe, the
  slice ops, miss and outcome reports, AXI read and write with their
  responses, eviction, software invalidate and retry), for two SAs that share
  one set of one way. The slice answers ops and reports them in order, while
  AXI responses complete in any order. Host memory serves a read with what it
  holds at that moment. A report, response or state change that the tables do
  not expect stops the run. It leaves out victim choice and LRU, flush, MBIST,
  resets, tag parity, the INVALID status, the byte and lifetime counters, the
  credits and the merge. It lets any ready op go first, which covers every
  release order.

sac_pipeline
  Intake and one slice cycle by cycle: the lookup queue with the arrival match,
  the probe register, the op register with the port model and the forwarding
  decision, the park entries and fetch slots, stages P0 to P5 with the
  read-merge-write of the tag word, forwarding from P4 and P5, and write-back
  entries allocated at P2 and captured at P4. It leaves out maintenance, read
  and write errors, ERROR_REPLAY, parity, the merge and the credits, and the
  fill bus timing.

=================  ===============  =============================================
Run                Model            Size
=================  ===============  =============================================
messages           sac_messages     2 SAs, 2 fetch slots, 2 park entries sharing
                                    2 rows, 1 write-back entry, counter 0 to 2,
                                    2 outstanding lookups, read and write errors,
                                    with liveness
messages_wide      sac_messages     as messages with 3 outstanding lookups,
                                    without liveness
pipeline           sac_pipeline     3 SAs in one set of two ways, 2 fetch slots,
                                    2 park entries sharing 2 rows, 1 write-back
                                    entry, counter 0 to 1, 2 outstanding lookups,
                                    1 doorbell, with liveness
pipeline_counter   sac_pipeline     as pipeline with counter 0 to 2 and no
                                    doorbell, without liveness
=================  ===============  =============================================

Both models check that no counter value of an SA is returned twice and that the
served values are consecutive, that each SA's responses follow its lookup
order, that no fetch of an SA is in flight while a write-back entry holds it,
and that no state is a deadlock. The message model also checks that a completed
invalidate leaves host memory with the latest counter unless the write-back
failed. The pipeline model also checks that no SRAM group is used twice at one
edge and that a hit returns the context of its own SA.

Each rule below was changed after a counterexample in the models. A constant of
the model restores the rule as first written, and make faults must stop on the
counterexample again. The bench run in the last column holds the same case.

=====================  =====================================  ============================  ===========
Fault run              Counterexample to the rule as written  Rule now                      Bench
=====================  =====================================  ============================  ===========
messages_park_rows     A2 is parked in the last free row      Parking at intake leaves the  test=race
                       while B1 is unresolved, and B1's miss  rows reserved by unresolved
                       finds no row.                          lookups (rule 3).
messages_probe_wb      A probe miss allocates a slot that     A probe miss that matches a   test=slverr
                       fetches A while its failed             write-back entry is dropped
                       write-back entry still holds it.       (rule 8).
messages_slice_error   The slice answers a miss on a failed   The miss is reported, and     test=slverr
                       entry with ERROR ahead of an earlier   the top answers it in order
                       lookup of the same SA.                 (rule 7).
messages_probe_slot    A probe takes the only slot while a    A probe takes a slot only     test=race
                       lookup is unresolved, and the          while more are free than are
                       lookup's miss finds none.              reserved (rule 8).
messages_retry_busy    An invalidate waits for a failed       A retry is taken while        test=slverr
                       entry, and the retry that would free   another command is busy.
                       it is refused while the command is
                       busy. Deadlock.
pipeline_probe_edge    A probe report and a lookup released   The probe's check counts the  test=race
                       at the same edge both count one spare  lookup released at the same
                       slot.                                  edge.
=====================  =====================================  ============================  ===========

The faults of the design review are kept as switches of the models (FAULT_DR1,
FAULT_DR2, FAULT_DR7), run by make faults as well.

=====================  ===========================================  =========
Fault run              Switch                                       Review
=====================  ===========================================  =========
pipeline_dr1           no op is kept off the install's tag write    DR-1
                       edge
pipeline_dr1_data      as pipeline_dr1, with the tag port check     DR-1
                       off, so the wrong line is returned
pipeline_dr2           the arrival match kept as taken at arrival   DR-2
messages_dr2           the arrival match kept as taken at arrival   DR-2
messages_dr7           a write error frees the write-back entry     DR-7
=====================  ===========================================  =========
