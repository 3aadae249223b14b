Run 24: release 1.2, a new layout of both levels
================================================

Release 1.2 mends eight RTL defects of release 1.1, moves scan_en and scan_mode to the
south edge and corrects two waiver reasons of the top's sign-off configuration. The mends
change the park table's pickers, the intake's admission and ready logic and the register
file, 1,374 more cells in synthesis, which is too much to replay on the routed database as
ECO 1 was. Both levels are therefore built anew from the committed files, at 8 threads: the
slice with ``make slice`` (1.5 minutes) and the top with ``make top`` at 00413a6, whose RTL
is the release's (26 minutes). The slice's RTL, constraints and flow are those of 1.1, and
its sign-off figures equal 1.0's (17,865 cells, setup +52.6 ps, hold +10.0 ps), though its
picture is not run 21's byte for byte. Its bench is the top's, which changed, so it is
signed off again too. ECO 1's scripts and patches stay in ``eco/`` and ``flow/``, outside
the build and CI; they run at b0ca9e6.

RTL mends
---------

Each mend has a bench step in one of the 12 runs that fails on the release 1.1 RTL and
passes after it. The failing lines below are those runs on the 1.1 RTL.

==  ===================================  ===================================  ==============
No  Cause                                Mend                                 Step
==  ===================================  ===================================  ==============
1   every cmd_valid, a retry's too,      only an invalidate or flush marks    slverr
    marked queued lookups as work        earlier work (cmd_drain)
    before the command, so lookups
    held for a busy command were
    waited for
2   the CMD refusal had no MBIST term,   mbist_running refuses a CMD write,   regs
    and a start's idle check is a        and a command on its way
    registered copy of the command       (cmd_pending) refuses a start
    state
3   every waiting-request choice of the  round-robin from a registered mask   evict
    park table took the lowest index     above the last one taken, in the
                                         install, failure and fetch heads,
                                         the replay start and the slot for a
                                         replay miss
4   one install head, released only      filled slots of a slice with no      slverr
    with a free write-back entry in its  free entry are passed over, and a
    slice                                head whose slice lost its last free
                                         entry goes back to FILLED
5   lookup_room kept a margin of two     the margin applies only after a      race
    slots and one entry beyond the       lookup dispatch at that edge
    unresolved lookups
6   lkp_ready and db_ready were          lkp_ready is its register gated      reset_clk
    registers cleared by rst, one edge   with rst, db_ready is the inverse
    late at both ends                    of rst
7   presetn cleared clk_reset_seen       presetn sets it                      reset_apb
8   the held read data and error were    no reset on them, loaded only by a   reset_clk
    cleared by rst while pclk may take   request acted on; the held request
    them                                 fields in pclk likewise
==  ===================================  ===================================  ==============

::

   1  BENCH FAIL no response for 4000 cycles with 4 lookups outstanding
   2  CMD write of op 2 while MBIST runs completed without apb_pslverr
      MBIST start 7 ns after the access phase of a CMD write of op 2: MBIST ran, the write
      completed without apb_pslverr, command done event, MBIST done event, ...
   3  BENCH FAIL lookup of SA 02210 accepted at cycle 11165 unanswered 1001 cycles after the
      fill of its fetch at cycle 11197
   4  BENCH FAIL the slice 3 miss was still unanswered 1000 cycles after it was queued, with
      slice 2's write-back entries failed
   5  a lookup miss with one fetch slot free left 31 reads outstanding
      25 lookup misses of distinct SAs have 23 reads outstanding, expected 24
   6  lkp_ready 1, db_ready 1 at edge 3 after rst_n fell, where rst is high
   7  STATUS after presetn low for 4 pclk cycles: register 018 reads 00000000, expected 00000002
   8  read with rst_n falling 7.75 ns after its access phase began: no apb_pslverr, data
      00000000, register c35a0027

Notes on the mends:

* 3: with the round-robin choices, the longest wait from a fill to the answer of the oldest
  lookup of that SA in the evict step is 381 to 393 cycles at seed 1, under 470 over 12
  seeds, against the step's bound of 1,000. The evict run grew from 11,241 to 22,395 cycles.
  The free entry, free slot and free row choices still take the lowest index, since they
  choose resources, not waiting requests.
* 4: a head held by the four-locked-lines check keeps its place, because only replays, which
  never wait for an install, end that wait.
* 5: a monitor in a scratch copy of the RTL (not committed) watched all 12 runs and seeds 2 to
  5 of race, hot, slverr and reset_clk: free slots and free park entries never fell below the
  unresolved lookups, and all 32 slots were seen in use.
* 6: lkp_ready and db_ready are no longer registers at the port. Their paths run from the
  reset synchronizer's second flip-flop through the bypass gate and the reset's buffer tree;
  sign-off's port budgets hold (below).
* 2: the bench did not reproduce the write-back to SA 0x0F122 that the defect's report
  describes. Its flush on the 1.1 RTL stalled at its first dirty line and was cleared when
  MBIST ended. The step checks what the interface specification asks for (apb_pslverr, no
  command, no AXI transaction, host memory intact after the run) and fails on 1.1 at the
  first of these.
* 8: the same cause stood in the other direction: the pclk reset cleared req_index,
  req_write and req_wdata while clk might act on them. At 1.0 GHz and 200 MHz the clk side
  acts within 4 ns of the request and the reset clears them no sooner than 5 ns after it, so
  no step can show it at the specified clocks; those fields now have no reset either.

Layout
------

The top was first built on the 1.1 RTL with the new pin script, to see the south scan pins
alone: the floorplan check passed (scan_en and scan_mode on M7 at y = 0.1 um, x = 195.728 and
195.920 um, inside the 11.8 um channel between u_slice1 and u_slice2), and the case that puts
them back north failed it as it must (``make pin-case``). Its flow setup was +17.3 ps at SS,
on the chain from its exit lockup latch into u_slice1's scan_in[3]. Builds after each merge of the mends gave +16.5 ps (intake, worst path
into u_intake.lookup_room, the new admission multiplexer) and +13.7 ps (park, with the
round-robin pickers), and the final RTL +25.2 ps.

The final top build took 26 minutes, 18 more than the others, because the limits ECO's
detailed route fought a crowded spot at the north mouth of the channel between slices 0
and 1 (x = 71 to 74 um, y = 177 um), where repair had added 28 buffers:

::

   Violations left: 2 Short on M3.
     1 at ( 71.86 177.19 ) - ( 71.87 177.25 ): more nets than tracks
     1 at ( 73.44 177.74 ) - ( 73.46 177.79 ): more nets than tracks

The next ECO stage's route cleared both (``8_eco_SS_drc.rpt`` empty), and the final layout
has no router marker. The spot is the one that run 21's record names as the router's
tightest area (east of slice 0's north-east corner). The top's global route ended with 5,775
tracks of overflow (run 21: 3,041), its tightest area (74.1, 176.7) to (76.4, 179.0) um at
145% of what detailed routing can fill (run 21: 118%), and 1.1% of the die above 100%; the
most on any gcell edge was still 8 tracks on M2 and 5 on M3. The mends add 1,374 cells
(48,376 in synthesis against 1.1's 47,002), most of them in the park table's round-robin
pickers. Detailed routing mended all of the overflow.

==================  =========  ========  ========  ==========  =====
Level, stage        Cells      WNS ps    Hold ps   Overflow    DRC
==================  =========  ========  ========  ==========  =====
slice, flow final   17,865     +47.5     +10.8     89          0
top, route          48,376     +25.8     +10.2     5,775       0
top, flow final     48,376     +25.2     +10.1     n/a         0
==================  =========  ========  ========  ==========  =====

(Cells are synthesis counts, macros and slices aside.)


Sign-off
--------

A ``--record`` run of the top at 02ec62e (6 jobs, 57 minutes) passed every check but
levels, which read a slice report of earlier RTL, and wrote the top's rows of
``runs/signoff.csv``. A first slice ``--release`` run and a first top ``--release`` run,
before the LRU step (below), are not counted; the top's was stopped 15 minutes in.

======================  ==========  ===================================  ===========
Run                     Commit      Verdict                              Wall, jobs
======================  ==========  ===================================  ===========
top ``--record``        02ec62e     SIGNOFF FAIL (levels), record        57 min, 6
slice ``--release``     4028a81     SIGNOFF PASS, 29, not counted        22 min, 3
slice ``--release``     8bc72cc     SIGNOFF PASS, 29 passed              15 min, 4
top ``--release``       8bc72cc     SIGNOFF PASS, 30 passed              40 min, 8
======================  ==========  ===================================  ===========

Slice, ``--release`` at 8bc72cc::

   signoff 1.6d: sac_slice (block, asap7)
   PASS  lock 2/2, design 14/14, bench 15/15, coverage 3/3, mutants 2/2, gatesim 24/24,
         size 2/2, equiv 6/6, rtl 6/6, structure 7/7, crossings 8/8, placement 4/4,
         macros 11/11, grid 7/7, routing 6/6, power 3/3, ir 2/2, drc 3/3, lvs 7/7,
         corners 17/17, parasitics 3/3, slack 72/72, clocks 20/20, electrical 25/25,
         sdc 42/42, constrained 33/33, exceptions 3/3, goals 1/1, record 21/21
   N/A   frozen, antenna, rebuilt, levels, faults
     slack     setup +52.6 ps at SS (func), hold +10.0 ps at FF
     ir        0.48% (3.38 mV)
     drc       36 of the die's 126 windows, 0 violations; 18,544 markers in 9 stock rules
     mutants   29 of 30 caught (1 proved equivalent); control 18 of 20
     goals     die_area_um2 12221 (at most 12250)
   SIGNOFF PASS sac_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top, ``--release`` at 8bc72cc::

   signoff 1.6d: sac_top (block, asap7)
   PASS  lock 2/2, design 14/14, bench 17/17, coverage 3/3, mutants 2/2, gatesim 24/24,
         size 2/2, equiv 6/6, rtl 6/6, structure 7/7, crossings 18/18, placement 4/4,
         macros 15/15, grid 7/7, routing 6/6, power 5/5, ir 2/2, drc 3/3, lvs 7/7,
         corners 20/20, parasitics 3/3, slack 105/105, clocks 49/49, electrical 31/31,
         sdc 54/54, constrained 40/40, exceptions 3/3, levels 1/1, goals 3/3, record 22/22
   N/A   frozen, antenna, rebuilt, faults
     slack     setup +27.7 ps at SS (func, mbist, jtag); hold +10.1 ps at FF (func, mbist,
               jtag), +1.2 ps at FF (shift, capture)
     ir        VDD 1.4687% (10.3 mV, at most 1.8), VSS 1.3083% (9.16 mV)
     power     226.9 mW on test=mbist, mode mbist, TT
     drc       188 of the die's 936 windows, 0 violations; 191,733 markers in 18 stock rules
     mutants   28 of 30 caught (1 set aside); control 18 of 20
     routing   0 of 76,402 signal nets open, 0 shorts, 0 violations
     size      48,177 cells (at most 54,000), buffers and ties aside
     goals     bench_lookup_mpps 756.2 (at least 595), bench_hit_latency_cycles 11
               (at most 12), die_area_um2 90180 (at most 92000)
   SIGNOFF PASS sac_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slack items name the worst paths: setup +27.7 ps at SS from the exit lockup latch of
chain 3 into u_slice0's scan_in[3], hold +10.1 ps at FF in the functional modes on the scan
input of u_park.fail_slot_q[3], and +1.2 ps at FF in shift and capture from the presetn port
into the pclk reset synchronizer's first flip-flop, which was left unrepaired (1.0: +2.7 ps).
The new output paths of lkp_ready and db_ready, from the clk reset, are not among the worst.

==========================  ====================  ====================
Figure                      Release 1.1 (run 23)  Release 1.2 (run 24)
==========================  ====================  ====================
synthesized cells, top      47,002                48,376
setup at SS, top            +26.6 ps              +27.7 ps
hold at FF, top             +1.6 ps               +1.2 ps
power                       226.0 mW              226.9 mW
drop on VDD, top            1.47%                 1.47%
timed endpoints             167,580               169,192
mutants, top                28 of 30              28 of 30
==========================  ====================  ====================


Mutation draw
-------------

The top's draw on the 1.2 RTL caught 27 of 30 (18 of 20 in control) with the mends' steps.
Survivor 19 (ERR_SA bit 6 of an AXI error stuck at 0) is caught by a step added to
test=slverr, which reads ERR_SA after read errors of SAs 55555 and AAAAA and fails on the
mutant (``register 024 reads 00055515, expected 00055555``). Survivors 2, 25, 97 and 110 are
argued equivalent at the ports in ``doc/plan.rst`` (Verification), by reading the RTL and the
check's mutated netlist; no formal tool has checked the arguments. Survivor 25 is the 1.0
draw's survivor 24, whose argument rests on intake's lookup admission rule; it was re-checked
against the rule of defect 5's mend and still holds.

The slice's draw (the same mutants, since the slice's RTL did not change) caught 29 of 30
with the 1.1 bench and 28 of 30 with the 1.2 bench: survivor 30, set 56's LRU bit 1 inverted
at every update, had been caught by chance, and the mends changed the order of installs. A
step added to test=directed now checks the pseudo-LRU victim that the plan's tree names in six
sets after four orders of hits, and fails on the mutant (``set 56 of slice 1, LRU bits 000:
the fifth SA evicted way 1, expected way 0``). The first slice ``--release`` run, before
that step, passed with 28 of 30; it is not counted.

Own and gate-level checks
-------------------------

On the same layouts at 8bc72cc (``make own-checks`` but the IR split, ``make
netlist-checks``, ``make cases``), all pass; the IR split read the two ``--release``
reports:

::

   flat timing   setup +25.2 ps at SS (func, mbist, jtag), hold +10.1 ps at FF in every mode
   clock skew    clk 335.0 to 372.9 ps at SS, skew 37.9 ps; 197.6 to 227.8 ps at FF, 30.2 ps
   chains        16 chains of 2,222 to 2,224 flip-flops, spread 0.09%
   floorplan     slice 54.17% (3,440 of 6,350 um2), channels 11.772 um with no rows,
                 gaps 8.396 and 3.120 um, 0 cells and 0 signal nets in the keep-out
   cell mix      SLVT: slice 0.2%, top 11.8%, whole block 5.4%; hold buffers: slice 3.18%,
                 top 6.96%, whole block 4.84%
   ir split      sac_slice 0.604% + sac_top 1.836% = 2.440% at 1.25 times (VSS 2.240%), of 3%
   scan shift    SCAN PASS 16 chains, 17 loads of 2224 cycles, every cell at its described position
   reset         RESET PASS 21 control outputs known in 410 clk cycles after reset (RTL, netlist)
   TAP           TAP PASS 102 checks
   MBIST         MBIST NETLIST PASS top: 27 runs; slice: 25 runs
   cases         14 own checks fail on their bad inputs, the pin case among them

``make views`` built the hand-off (51 files and two chain descriptions) from the same
layouts, and ``make views-timing`` found the top's timing models within 1.5 ps of flat
timing at every port, in every mode at SS and FF (the largest: setup at apb_prdata[10] in
shift and capture at SS). ``make pictures`` drew ``doc/pictures/top_routed.png`` and
``slice_routed.png`` from the final DEFs.

Continuous integration (``.ci/run`` on a fresh clone of 02ec62e, with HOME unset) passed all
9 steps in 837 s on this 15-core machine, beside a slice ``--release`` run at 3 jobs.


Not checked
-----------

* The error interrupt latency bound that the interface specification now gives while the fill
  buffer reads for installs (the 65th edge) was derived by reading sac_axi.v and sac_fill.v;
  no step drives the read path into that stall.
* The mutation survivors' arguments, as above.
