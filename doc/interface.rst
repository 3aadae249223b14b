Bilberry-SAC interface specification
====================================

sac_top takes lookups and doorbells on its west side and returns contexts on its
east side. It fetches and writes back contexts as an AXI4 manager on its north
side. Software reaches its registers over APB, and the tester reaches MBIST
through an IEEE 1149.1 TAP. The context layout, the host address of each SA and
the counter update are defined in :doc:`plan`.

Ports
-----

=================  ======  =====  ======================================
Interface          Side    Clock  Reset
=================  ======  =====  ======================================
Lookup             west    clk    rst_n
Doorbell           west    clk    rst_n
Context out        east    clk    rst_n
AXI4 manager       north   clk    rst_n
APB                south   pclk   presetn
TAP                south   tck    trst_n
Scan               south   clk    none
clk, rst_n         north
pclk, presetn      south
tck, trst_n        south
=================  ======  =====  ======================================

Lookup
~~~~~~

=============  =====  =====  ===============================================
Port           Dir    Width  Meaning
=============  =====  =====  ===============================================
lkp_valid      in     1      a lookup is offered
lkp_ready      out    1      the block takes the lookup at this edge
lkp_sa         in     20     SA ID
lkp_len        in     14     frame length in bytes, added to byte_count
lkp_tag        in     12     requester's tag, returned on ctx_tag
=============  =====  =====  ===============================================

Doorbell
~~~~~~~~

=============  =====  =====  ===============================================
Port           Dir    Width  Meaning
=============  =====  =====  ===============================================
db_valid       in     1      a doorbell is offered
db_ready       out    1      the block takes the doorbell at this edge
db_sa          in     20     SA ID to prefetch
=============  =====  =====  ===============================================

Context out
~~~~~~~~~~~

=============  =====  =====  ===============================================
Port           Dir    Width  Meaning
=============  =====  =====  ===============================================
ctx_valid      out    1      a response is offered
ctx_ready      in     1      the requester takes the response at this edge
ctx_tag        out    12     lkp_tag of the lookup
ctx_sa         out    20     lkp_sa of the lookup
ctx_status     out    3      status code
ctx_data       out    512    context before the lookup, or zeros for ERROR
=============  =====  =====  ===============================================

AXI4 manager
~~~~~~~~~~~~

The data bus is 256 bits wide. Each burst has two beats of 32 bytes (arlen and
awlen 1, arsize and awsize 3'b101, INCR), and the size, length, burst and strobe
outputs are constant.

=============  =====  =====  ===============================================
Port           Dir    Width  Meaning
=============  =====  =====  ===============================================
axi_arvalid    out    1      read address valid
axi_arready    in     1      read address ready
axi_arid       out    6      read ID, the fetch slot (0 to 31)
axi_araddr     out    64     ctx_base + 64 * SA
axi_arlen      out    8      constant 1
axi_arsize     out    3      constant 3'b101
axi_arburst    out    2      constant 2'b01 (INCR)
axi_rvalid     in     1      read data valid
axi_rready     out    1      read data ready
axi_rid        in     6      read ID
axi_rdata      in     256    beat 0 is context bits 255:0, beat 1 is 511:256
axi_rresp      in     2      read response
axi_rlast      in     1      expected on beat 1 of each burst
axi_awvalid    out    1      write address valid
axi_awready    in     1      write address ready
axi_awid       out    6      write ID, 32 + 4 * slice + entry
axi_awaddr     out    64     ctx_base + 64 * SA
axi_awlen      out    8      constant 1
axi_awsize     out    3      constant 3'b101
axi_awburst    out    2      constant 2'b01 (INCR)
axi_wvalid     out    1      write data valid
axi_wready     in     1      write data ready
axi_wdata      out    256    beat 0 is context bits 255:0, beat 1 is 511:256
axi_wstrb      out    32     constant all ones
axi_wlast      out    1      high on beat 1
axi_bvalid     in     1      write response valid
axi_bready     out    1      write response ready
axi_bid        in     6      write ID
axi_bresp      in     2      write response
=============  =====  =====  ===============================================

APB
~~~

=============  =====  =====  ===============================================
Port           Dir    Width  Meaning
=============  =====  =====  ===============================================
apb_psel       in     1      select
apb_penable    in     1      access phase
apb_pwrite     in     1      write when high
apb_paddr      in     12     byte address
apb_pwdata     in     32     write data
apb_prdata     out    32     read data, valid with apb_pready
apb_pready     out    1      access completes at this edge
apb_pslverr    out    1      error, valid with apb_pready
apb_irq        out    1      interrupt, a level in the pclk domain
=============  =====  =====  ===============================================

TAP
~~~

=============  =====  =====  ===============================================
Port           Dir    Width  Meaning
=============  =====  =====  ===============================================
jtag_tms       in     1      test mode select, sampled on the rising edge
jtag_tdi       in     1      test data in, sampled on the rising edge
jtag_tdo       out    1      test data out, changes on the falling edge
=============  =====  =====  ===============================================

Scan
~~~~

=============  =====  =====  ===============================================
Port           Dir    Width  Meaning
=============  =====  =====  ===============================================
scan_in        in     16     chain inputs
scan_out       out    16     chain outputs, no meaning outside scan modes
scan_en        in     1      shift when high, 0 in functional use
scan_mode      in     1      scan modes when high, 0 in functional use
=============  =====  =====  ===============================================

Clocks and resets
~~~~~~~~~~~~~~~~~

=============  =====  =====  ===============================================
Port           Dir    Width  Meaning
=============  =====  =====  ===============================================
clk            in     1      core clock, 1.0 GHz (100 MHz in scan modes)
rst_n          in     1      clk-domain and AXI reset, active low
pclk           in     1      APB clock, 200 MHz, asynchronous to clk
presetn        in     1      pclk-domain reset, active low
tck            in     1      TAP clock, 50 MHz, asynchronous to clk
trst_n         in     1      TAP reset, active low, asynchronous
=============  =====  =====  ===============================================

Handshakes
----------

The lookup, doorbell and context ports use valid and ready. A transfer takes
place at a rising edge of clk at which valid and ready are both high. Once valid
is high, it stays high with a stable payload until the transfer. The requester
keeps this rule on lkp_* and db_*, and the block keeps it on ctx_*. A ready
output of the block does not depend on the valid input in the same cycle, and
ctx_valid does not depend on ctx_ready.

lkp_ready is low while enable is clear, while MBIST is active and while the clk
domain is in reset. Otherwise it can fall in any cycle when the lookup queues
fill, for instance while ctx_ready is held low. db_ready is high whenever the
clk domain is out of reset. A doorbell is a hint and has no response. The block
holds a response on ctx_* for as long as ctx_ready is low and drops none.

Statuses
--------

====  =======  ===============================================  ==================
Code  Name     Condition                                        ctx_data
====  =======  ===============================================  ==================
0     OK       served, counters advanced                        context before
1     EXPIRED  life_left is 0 or tx_counter is all ones,        context as stored
               nothing changed
2     INVALID  flags bit 288 (valid) is clear, nothing changed  context as stored
3     ERROR    the fetch had a read error, the SA has a failed  zeros
               write-back, or its set has a tag parity error
====  =======  ===============================================  ==================

INVALID is checked before EXPIRED. Codes 4 to 7 are not used. An OK response
stores tx_counter + 1, byte_count + lkp_len (modulo 2^64) and life_left - 1.

Order and counters
------------------

For one SA, responses leave in the order in which the lookups were accepted.
Each OK response of an SA carries a tx_counter one greater than the previous OK
response of that SA, starting from the value in host memory at the first fetch.
Responses with other statuses change no counter. This holds across eviction and
refetch, read errors, and failed write-backs followed by a successful retry.
Across SAs the order is free, and the requester matches responses to lookups by
ctx_tag. The block does not check that tags are unique.

A counter value of an SA can be issued a second time only after one of these
events:

* a clk reset, which discards cached contexts, dirty ones included,
* an MBIST run, which discards them in the same way,
* recovery of a set poisoned by a tag parity error, which discards that set,
* a write by software to a cached context in host memory, which the next
  write-back overwrites.

Latency and rate
----------------

Counting the lookup's handshake edge as edge 0, a hit without contention sets
ctx_valid at edge 9 when SA[1:0] is 2 or 3, and at edge 10 when it is 0 or 1,
and the response can be taken at the following edge. The requirement is 12
cycles to the edge at which the response is taken (FIGURE hit_latency_cycles).

Lookups are accepted at up to one per cycle. One SA, or two SAs that alternate
within a slice, are served at one per cycle. Three or more SAs that rotate
within one slice are served at one every two cycles in that slice. Traffic
spread across slices runs at up to the port rate. A lookup for slice 2 or 3 that
follows one for slice 0 or 1 in the next cycle waits a cycle, because both
responses would reach R2 together, so lookups that alternate between the two
pairs run at two in three cycles. The requirement is 595 Mpps (FIGURE
lookup_mpps).

Where requests meet
-------------------

The outcomes below hold at the ports for any interleaving. Where a case is not
listed for two requests of different SAs, their order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two lookups of one SA
     - Answered in acceptance order with consecutive counters, at up to one per cycle.
   * - Lookup of an SA whose fetch is in flight
     - Waits for the fill and is answered after the lookups accepted before it. One fetch is made.
   * - Lookup accepted after the fill's install is issued
     - Answered after the lookups parked on that fetch, from the cache, or from a new fetch if the line was evicted after the last of them.
   * - Fill for an SA that is already cached
     - Not installed. The cached copy is kept.
   * - Lookup of an SA whose dirty line is being written back
     - Misses. Its fetch is issued only after the write response is OKAY, and the counters continue.
   * - Lookup of an SA whose line an install is evicting
     - Served from the line if it reached the slice before the install, and its counter update goes into the write-back. Otherwise it misses and its fetch waits for the write response.
   * - Lookup of an SA with a failed write-back
     - Answered ERROR, in order with the other lookups of the SA, until a retry's CMD write (see Retry and lookups of the failed SA).
   * - Lookups waiting for a write-back that fails
     - Answered ERROR in order.
   * - Install to a set with four lines locked by parked requests
     - Waits until a line is unlocked. A line is locked from its install to its last replay and is not evicted while locked.
   * - Doorbell and lookup of one SA, in either order
     - At most one fetch. The responses carry the same statuses and contexts as without the doorbell.
   * - Doorbell of a cached SA
     - No fetch. Only the LRU state changes.
   * - Doorbell of an SA whose fetch is in flight or which has parked lookups
     - No effect.
   * - Doorbell of an SA whose dirty line is being written back
     - Dropped, with no fetch.
   * - Doorbell that is dropped
     - Counted in STAT_DB_DROPPED and, from release 1.1, sets IRQ_STATUS bit 5, with no other effect. Drops occur while enable is clear, while MBIST is active, while a command holds the SA (any SA during a flush), when the probe queue is full, when no fetch slot is free beyond those that unresolved lookups may need and one more for a lookup released at the same edge, or while the SA's slice holds a live or failed write-back entry. The first four are decided at intake: a doorbell taken at a rising edge of clk is then counted, and sets bit 5, at the second rising edge after it. The others are decided when its probe is dispatched, which has no fixed latency.
   * - Invalidate of S and lookups of S
     - Lookups accepted before the CMD write starts are answered first, from the old context. Lookups accepted after it completes are held and answered after the command, from a new fetch. Lookups in between fall on either side.
   * - Invalidate of S and a prefetch of S in flight
     - The fill is installed first and the invalidate then removes it, so the next lookup fetches again.
   * - Invalidate of a dirty S
     - S is written back, and the command completes after the write response. STATUS.wb_failed shows an error.
   * - Invalidate of S with a failed write-back
     - The command completes. Lookups of S are answered as for a failed write-back.
   * - Flush and any traffic
     - Work accepted before the command finishes first. Lookups accepted later are held until it completes, and doorbells are dropped. It completes when all write-backs are freed or failed, with the cache empty.
   * - Two maintenance commands
     - Invalidate and flush do not overlap. A CMD write of either while a command is busy completes with apb_pslverr and is ignored, so they run in the order of their accepted writes. A CMD write of op 0 has no effect, and while a command is busy it completes with apb_pslverr.
   * - Retry while another command is busy
     - Taken. An invalidate or flush that waits for a failed write-back entry then completes once the repeated write gets OKAY.
   * - Retry and lookups of the failed SA
     - Lookups accepted before the retry's CMD write starts are answered ERROR. Lookups accepted after it completes wait for the repeated write, and are served from one new fetch after its OKAY, or answered ERROR if it fails again. Lookups in between fall on either side.
   * - Command during MBIST
     - The CMD write completes with apb_pslverr and is ignored.
   * - AXI read error on a lookup's fetch
     - The lookups waiting for it are answered ERROR in order. Nothing is installed, the read error interrupt is raised and ERR_SA holds the SA. Later lookups fetch again.
   * - AXI read error on a doorbell's fetch
     - The read error interrupt is raised and ERR_SA holds the SA, with no other effect.
   * - AXI write error
     - The write-back entry is kept as failed, the write error interrupt is raised and ERR_SA holds the SA. While all entries of a slice are failed, misses of that slice wait until a retry succeeds. Misses of other slices are installed and answered as usual.
   * - Tag parity error
     - The lookup is answered ERROR, the parity interrupt is raised and ERR_SA holds an SA of the set. The set answers ERROR until an invalidate of any SA of that set or a flush, which discards the whole set.
   * - MBIST start while enabled or busy
     - Refused, also in the clk cycle in which a CMD write is acted on and in the two after it. MBIST_STATUS shows running 0 and done 0, and the other fields keep their values.
   * - MBIST start while a run is active
     - Ignored.
   * - Enable cleared under traffic
     - No lookup is accepted from then on. Accepted lookups are answered, and fetches and write-backs complete.
   * - ctx_base written
     - Used by reads and writes issued after the write completes. Software changes it only with enable clear after a flush.
   * - W1C of an interrupt bit and a new event of that bit in the same cycle
     - The bit stays set.

ERROR answers have a bound in time. A lookup accepted up to 64 cycles after a
read error or a write error of its SA may be answered ERROR, because it can join
the failing fetch before the slot is released. A lookup is resolved when it
leaves intake's queue, not when it is accepted, so a lookup that is still
unanswered when the failure ends (a retry's CMD write, or the release of the
failed fetch's slot) may be answered ERROR or served from a new fetch. Outside
these windows the outcomes above apply.

AXI4 transactions
-----------------

============  ================  =====================  ===========================
Transaction   ID                Address                Outstanding
============  ================  =====================  ===========================
Fetch         fetch slot, 0-31  ctx_base + 64 * SA     up to 32
Write-back    32 + 4 * slice    ctx_base + 64 * SA     up to 4 * WB_DEPTH (12)
              + entry
============  ================  =====================  ===========================

No two fetches of one SA are outstanding, and no fetch of an SA is issued while
a write of it is outstanding or failed. At most one write of an SA is
outstanding. W beats follow the order of the write addresses and are not
interleaved. Read data of different IDs may return in any order and interleaved,
and write responses in any order. A response other than OKAY (EXOKAY, SLVERR or
DECERR) is an error, and a fetch fails when either beat carries one. Beats are
counted for each ID. A beat whose axi_rlast does not match that count is an
error, and an early axi_rlast ends the burst as failed. The block may hold
axi_rready and axi_bready low in any cycle. Read data with an ID above 31 and
write responses with an ID that the block does not issue are taken and ignored.
Any other response with no outstanding transaction is a protocol error by the
subordinate, and its effect is undefined.

APB registers
-------------

APB accesses take a setup phase and an access phase, which apb_pready can
extend. Registers are 32 bits wide at word-aligned byte addresses. ID and STATUS
are held in the pclk domain, and an access to them completes after one wait
state. An access to any other register crosses into the clk domain and completes
within 8 pclk cycles while the clk domain runs out of reset, counted from the
pclk edge that begins the access phase to the edge at which apb_pready is high. An access to an
unmapped or unaligned address completes after one wait state with apb_pslverr
set and no effect. Writes to read-only registers and fields are ignored without
an error, and CMD reads as zero. Bits that a register does not list read 0, and
writes to them are ignored (CTRL bits 31:1 and CMD_SA bits 31:20, for example). A clk-domain access acts in one clk cycle. A
read returns the register as it stood at the start of that cycle, and a write
changes it at the end. While clk and pclk keep a fixed phase, that cycle lies
the same number of clk cycles after the pclk edge that begins the access phase,
for reads and writes alike.

=======  ===============  ======  ==========  =========================================
Addr     Name             Access  Reset       Fields
=======  ===============  ======  ==========  =========================================
0x000    ID               RO      5AC0_0100   identification
0x004    CTRL             RW      0           bit 0 enable
0x008    CTX_BASE_LO      RW      0           ctx_base[31:0], bits 5:0 read 0
0x00C    CTX_BASE_HI      RW      0           ctx_base[63:32]
0x010    CMD              W       none        bits 1:0 op (0 none, 1 invalidate CMD_SA,
                                              2 flush all, 3 retry failed write-backs)
0x014    CMD_SA           RW      0           bits 19:0 SA to invalidate
0x018    STATUS           RO/W1C  see below   command, reset, MBIST and write-back state
0x01C    IRQ_STATUS       W1C     0           interrupt events
0x020    IRQ_ENABLE       RW      0           the same bits
0x024    ERR_SA           RO      0           bits 19:0 SA of the last error event
0x028    BIST_RESULT      RO      0           MBIST result
0x030    STAT_LOOKUPS     RO      0           lookups accepted, wraps
0x034    STAT_MISSES      RO      0           LOOKUP ops reported as misses, wraps
0x038    STAT_DB_DROPPED  RO      0           clk cycles with a doorbell dropped, wraps
=======  ===============  ======  ==========  =========================================

STAT_MISSES counts lookups that a slice reported as a miss on their first
dispatch. It does not count replays or lookups parked at intake without a slice
op. STAT_DB_DROPPED counts the clk cycles in which a doorbell is dropped. A
doorbell dropped at intake and a probe dropped at its dispatch in the same cycle
count once, so the count is a lower bound on the doorbells dropped.

====  ==============  ======  ===========================================================
Bit   STATUS field    Access  Meaning
====  ==============  ======  ===========================================================
0     cmd_busy        RO      a command is running, set from the completion of its
                              CMD write
1     clk_reset_seen  W1C     set by each clk-domain reset and by presetn
2     mbist_running   RO      MBIST is active
3     mbist_done      RO      done of the MBIST result
4     mbist_fail      RO      fail of the MBIST result
5     wb_failed       RO      at least one write-back entry has failed
====  ==============  ======  ===========================================================

====  ==========================  ============================================
Bit   IRQ_STATUS event            Set when
====  ==========================  ============================================
0     write error                 a write response is not OKAY
1     read error                  a fetch fails
2     tag parity error            an op finds a parity error or a poisoned set
3     command done                a maintenance command completes
4     MBIST done                  an accepted MBIST run ends
5     doorbell dropped            a doorbell is dropped (release 1.1 on)
====  ==========================  ============================================

IRQ_STATUS and IRQ_ENABLE hold bits 5:0 and reset to 0. Bits 31:6 read 0, and
writes to them are ignored. Writing 1 to an IRQ_STATUS bit clears it, and
writing 0 leaves it as it is. An event bit is set at the end of every clk cycle
in which its event occurs, so bit 5 is set in each cycle in which
STAT_DB_DROPPED counts. When an event and the write that clears its bit fall in
the same clk cycle, the event wins and the bit stays set, so a read after the
write shows it. Release 1.0 has bits 4:0 only, and its bit 5 reads 0.

Bit 0 and ERR_SA are set at the second rising edge of clk after the handshake
of a write response that is not OKAY. Bit 1 and ERR_SA are set at the second
rising edge after the handshake of the last beat of a failed read burst while
the fill buffer is idle. While it reads filled slots for their installs, two
cycles for each, the beat waits, and one beat ahead of it may take a cycle more,
so with the other 31 slots filled the bound is the 65th edge.

apb_irq is high when any bit is set in both IRQ_STATUS and IRQ_ENABLE. It is
brought into pclk through a synchronizer and follows a change within four pclk
cycles.

A clk-domain reset (rst_n alone) clears every IRQ_STATUS and IRQ_ENABLE bit, bit
5 included, and apb_irq falls within four pclk cycles of rst rising. Doorbells
are accepted from the first cycle after the reset and are dropped while enable
is clear, so bit 5 is set again by the first of them unless the doorbell inputs
are idle.

An access to a clk-domain register whose access phase begins while the pclk side
sees the clk domain in reset completes after one wait state with apb_pslverr set
and no effect. STATUS still reads normally, with its clk-domain bits at 0. An
access in flight when rst_n falls completes with apb_pslverr set, or without it
if the clk side acted on it before rst rose, in which case a read returns the
register as it stood in the cycle in which it was acted on.
The register holds its reset value afterwards. After rst_n rises, an access
whose access phase begins at the first pclk edge gets apb_pslverr, one that
begins at the second to fourth edge may get it or complete normally, and one
that begins at the fifth edge or later completes normally.

TAP instructions
----------------

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction register.
Capture-IR loads 4'b0001. Data registers shift least significant bit first.
jtag_tdo is low outside Shift-IR and Shift-DR, and the chip's TAP controller
supplies the output enable.

==========  ==============  =====  ================================================
IR          Instruction     DR     Data register
==========  ==============  =====  ================================================
4'b0001     IDCODE          32     32'h15AC_0E6F, selected in Test-Logic-Reset
4'b1111     BYPASS          1      captures 0
4'b1000     MBIST_CTRL      1      start level. Capture-DR loads the level and
                                   Update-DR sets it. A change from 0 to 1 starts
                                   MBIST.
4'b1001     MBIST_STATUS    16     Capture-DR loads the MBIST status below.
                                   Update-DR has no effect.
others      BYPASS          1      captures 0
==========  ==============  =====  ================================================

MBIST result
------------

==========  ============  ===================  ==========================================
Field       MBIST_STATUS  BIST_RESULT          Meaning
==========  ============  ===================  ==========================================
done        bit 0         bit 0                an accepted run has ended
fail        bit 1         bit 1                that run found a failure
running     bit 2         (STATUS bit 2)       a run is active
fail_macro  bits 7:3      bits 8:4             lowest failing macro index in the first
                                               failing cycle
fail_addr   bits 15:8     bits 23:16           address of that read
==========  ============  ===================  ==========================================

An accepted start clears done, fail, fail_macro and fail_addr of BIST_RESULT and
sets running. MBIST_STATUS at the TAP keeps the previous fail_macro and fail_addr
until done is set again, and running falls one tck before done shows there, so a
tester polls for done rather than for running to fall.
At the end of the run running falls, done is set and the MBIST done interrupt
event is raised. fail_macro and fail_addr are valid when done and fail are both
set. A 64-deep macro reports addresses 0 to 63. A refused start clears done and
changes nothing else. A run takes 2,570 clk cycles.

=========  =======================  =============  ======
Index      Unit                     Macro          Depth
=========  =======================  =============  ======
6k         slice k, tag SRAM 0      64x28          64
6k + 1     slice k, tag SRAM 1      64x28          64
6k + 2     slice k, data lane 0     256x128        256
6k + 3     slice k, data lane 1     256x128        256
6k + 4     slice k, data lane 2     256x128        256
6k + 5     slice k, data lane 3     256x128        256
24         top, park SRAM           256x64         256
25         top, fill buffer         64x256         64
=========  =======================  =============  ======

Slice k is u_slice<k> and serves SA[1:0] = k. Index 17, for example, is lane 3
of slice 2.

Resets
------

rst_n, presetn and trst_n can each be asserted alone at any time. The clk-domain
reset rst is high from the second rising edge of clk at which rst_n is sampled
low to the second at which it is sampled high. The pclk-domain reset is formed
from presetn in the same way on pclk.

rst_n
  Clears the cache, parked requests, fetches, write-back entries and the output
  FIFO. Lookups and responses in flight are lost. CTRL, CTX_BASE, CMD_SA,
  IRQ_STATUS, IRQ_ENABLE, ERR_SA, BIST_RESULT and the statistics return to their
  reset values, and clk_reset_seen is set. lkp_ready and db_ready are low while
  rst is high. ctx_valid, axi_arvalid, axi_awvalid, axi_wvalid, axi_rready and
  axi_bready are low from the first rising edge of clk at which rst is high,
  which is at most three cycles after rst_n falls, until the reset ends. APB
  accesses behave as stated above. After the reset, db_ready is high from the
  first cycle, and doorbells are taken and dropped because enable is clear.
  lkp_ready stays low until software sets enable. No AXI transaction is issued
  until a fetch or a write-back is needed.

presetn
  Resets the APB interface and sets clk_reset_seen, because the pclk side cannot
  tell whether the clk domain was reset meanwhile. Traffic, the cache and the
  clk-domain registers are not affected. apb_pready and apb_irq fall at the first
  pclk edge at which the pclk-domain reset is high, and an access can still
  complete at that edge. Until the reset ends they stay low, and no access
  completes. After it, an access in the first pclk cycle
  is served, and apb_irq shows the interrupt state again within four pclk
  cycles. A write in flight when presetn falls may or may not take effect.

trst_n
  Puts the TAP in Test-Logic-Reset with IDCODE selected and the MBIST start
  level at 0, asynchronously. jtag_tdo is low. A running MBIST continues and its
  result is kept. After it, the TAP leaves Test-Logic-Reset at the first rising
  edge of tck with jtag_tms low.
