Run 22: sign-off of run 21's layouts at one commit, and release 1.0
=====================================================================

Run 22 re-judges run 21's layouts (RTL of 06826db, layouts and flow of bc7b285) with no
layout change, and is the release run. Its sign-off ran on a machine whose build folder was
empty: `make slice top` (8 threads) at commit efbfe6b rebuilt both levels from the committed
files in 13 minutes. The rebuilt layouts are run 21's: the flow's own figures agree to the
printed digit (the top's setup +24.717 ps at SS and hold +9.512 ps at FF after the routed
ECO, the slice's +52.6 and +10.0 ps in sign-off, the top router's 7,982 faults on its first
pass falling to 0 in seven passes), and every figure that sign-off recorded from run 21's
layouts came out within its tolerance again. Everything below ran on those layouts.

The GDS stream with the default build folder
--------------------------------------------

Run 21's GDS files were streamed with an absolute build folder. Streamed again with the
default `build/`, the top's GDS placed its four mirrored slices 178.2 um too low: KLayout's DEF
reader takes a relative LEF path from the DEF's folder, did not find the slice's LEF, and
placed the slices as empty dummy macros, with only a warning. A first second-draw DRC run
(seed 1) saw it as `gds/cells` (the four slices away from their places) and three M3.S.6
markers at the slices' north edge (y = 177.9 to 178.2 um), where the top's wires met no slice
pins. flow/stream.py now makes every LEF path absolute and stops on a missing input (commit
021e294); the GDS streamed so is byte for byte the one that run 21's sign-off read (same MD5
as the hand-off copy written then). That first seed-1 run is not counted; the draw was run
again on the mended GDS (below).

DRC markers outside the stock rules
-----------------------------------

Run 21's unfinished top run showed five markers in rules that its earlier runs had not
shown: M3.S.2 and M3.S.6 at (268.47, 215.37), M6.W.5 at (98.09, 154.83) and M7.W.5 at
(321.55, 184.87), which lie outside the list of rules that stock blocks break, and M6.S.3 at
(59.12, 178.15), which is in it. The cause was read from the window files and the full
layout:

* Each window's file carries every shape that reaches into a margin around the 10 um window,
  whole, and the check counts only markers that touch the window itself. All five markers lay
  in that margin, outside their window. There a shape that stops short of the margin is left
  out, so a via's landing or a pin that it joined stands alone: at (98.09, 154.83) the window
  file held only the 23 nm M6 piece at x = 98.083 to 98.106 um, while the full layout joins it
  to the M6 of the VIA56 and VIA67 stack and the route's M6 wire, 69 nm wide in all; at
  (268.48, 215.38) the two VIA23 landings were in the file, but not the M3 wires above them,
  whose long edges exempt the gap from M3.S.2 and M3.S.6.
* In the 116 windows of that run that had finished, no marker outside the stock rules touched
  its own window (123,083 markers in stock rules did).
* The flow's deck on 4 um clips of the full GDS around each place (tests/checks/drc_clip.py,
  markers within 1 um counted, as it stood at commit bf2e7db; it was removed later, since the
  sign-off command's own DRC is the project's only DRC check) finds none of the five rules;
  with a 23 nm M6 piece drawn in as a bad input it reports M6.W.5 twice:

::

   (268.48, 215.38): ACTIVE.LUP.1 2, LIG.S.4-5 3, M1.S.2 4, V5.M6.AUX.2 10
   (98.09, 154.83):  LIG.S.4-5 3, M1.S.2 3, M4.S.5 2, V2.M3.AUX.2 8, V4.M5.AUX.2 16, V5.M6.AUX.2 6
   (321.55, 184.87): ACTIVE.LUP.1 2, LIG.S.4-5 2, M1.S.2 2, M4.S.5 4, M5.S.5 4, V5.M6.AUX.2 7
   (59.124, 178.16): M4.S.5 4, M5.S.5 2, V5.M6.AUX.2 16
   bad input at (98.09, 154.83): ... M6.W.5 2 ...

(ACTIVE.LUP.1 is the latch-up rule, which a clip with no tap in it breaks.) No fix was made:
there is no marker of these rules in the layout to fix, so no router setting and no ECO
stage changed.

Records and release runs
------------------------

The record of run 21's layouts (commit efbfe6b) still held run 15's count of timed endpoints,
153,558; shift mode has timed the scan paths since, so the count had moved beyond the
record's 2%. A run of the constrained check with ``--record`` (40 of 40 items, 44 minutes
at 8 jobs) wrote 167,558, committed as 3160255. Every other figure of the top's rows came
from run 22's earlier record run of the same layouts (commit efbfe6b).

======================  ==========  ===================================  ===========
Run                     Commit      Verdict                              Wall, jobs
======================  ==========  ===================================  ===========
slice ``--release``     efbfe6b     SIGNOFF PASS, 29 passed              17 min, 4
top constrained         efbfe6b     SIGNOFF PARTIAL, the record written  44 min, 8
slice ``--release``     3160255     SIGNOFF PASS, 29 passed              37 min, 3
top ``--release``       3160255     SIGNOFF PASS, 30 passed              53 min, 12
slice ``--release``     201b0ff     SIGNOFF PASS, 29 passed              40 min, 2
top ``--release``       201b0ff     SIGNOFF PASS, 30 passed              61 min, 8
top drc, seed 1         3160255     SIGNOFF PARTIAL, drc passed          45 min, 3
======================  ==========  ===================================  ===========

Commit 201b0ff differs from 3160255 only in ``signoff/pending``, emptied of its two rows of
the project's own (the top's full run and the IR split), which the command does not judge;
the release runs were repeated there so that the released commit has nothing open. Both
levels' configurations read the same RTL, bench, constraints and layouts at the three
commits (the input digests in each report agree). The top's ``levels`` check read the
slice's report of its ``--release`` run at efbfe6b, on the same GDS and RTL.

Slice, ``--release`` at 201b0ff::

   signoff 1.6d: sac_slice (block, asap7)
   PASS  lock 2/2, grid 7/7, placement 4/4, size 2/2, structure 7/7, design 14/14, lvs 7/7,
         equiv 6/6, crossings 8/8, routing 6/6, rtl 6/6, macros 11/11, power 3/3, ir 2/2,
         coverage 3/3, parasitics 3/3, electrical 25/25, slack 72/72, corners 17/17,
         bench 15/15, exceptions 3/3, constrained 33/33, clocks 20/20, sdc 42/42, drc 3/3,
         gatesim 24/24, mutants 2/2, goals 1/1, record 21/21
   N/A   frozen, rebuilt, antenna, levels, faults
     slack     setup +52.6 ps at SS (func), hold +10.0 ps at FF
     ir        0.48% (3.38 mV)
     drc       36 of the die's 126 windows, 0 violations; 18,544 markers in 9 stock rules
     mutants   29 of 30 caught (1 proved equivalent); control 18 of 20
     goals     die_area_um2 12221 (at most 12250)
   SIGNOFF PASS sac_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top, ``--release`` at 201b0ff::

   signoff 1.6d: sac_top (block, asap7)
   PASS  lock 2/2, size 2/2, placement 4/4, structure 7/7, design 14/14, grid 7/7,
         crossings 18/18, equiv 6/6, bench 17/17, lvs 7/7, coverage 3/3, macros 15/15,
         parasitics 3/3, electrical 31/31, power 5/5, corners 20/20, slack 105/105, rtl 6/6,
         ir 2/2, gatesim 24/24, routing 6/6, drc 3/3, mutants 2/2, exceptions 3/3,
         clocks 49/49, constrained 40/40, sdc 54/54, levels 1/1, goals 3/3, record 22/22
   N/A   frozen, rebuilt, antenna, faults
     slack     setup +26.6 ps at SS (func); hold +8.1 ps at FF (func, mbist, jtag),
               +2.7 ps at FF (shift, capture)
     ir        VDD 1.4666% (10.3 mV, at most 1.8), VSS 1.3081% (9.16 mV)
     power     226 mW on test=mbist, mode mbist, TT
     drc       188 of the die's 936 windows, 0 violations; 193,184 markers in 18 stock rules
     mutants   28 of 30 caught (1 set aside); control 18 of 20
     routing   0 of 73,243 signal nets open, 0 shorts, 0 violations
     goals     bench_lookup_mpps 756.2 (at least 595), bench_hit_latency_cycles 11
               (at most 12), die_area_um2 90180 (at most 92000)
     record    20 figures within their bounds (timed_endpoints 167,558)
   SIGNOFF PASS sac_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's slack items name the worst paths: setup +26.6 ps at SS in func (the lockup latch
at the end of chain 15 into u_slice3's scan_in[3]), hold +8.1 ps at FF in func, mbist and
jtag (u_merge's body word 277 from entry 9 to entry 7 over the scan input), and +2.7 ps at
FF in shift and capture. The drop's worst points lie in the slices: 10.3 mV on VDD in
u_slice0 at (37.3, 88.4) and 9.2 mV on VSS in u_slice1 at (157.4, 88.8).

DRC
---

======================  ============  ==========  =================  ======
Draw                    Windows       Violations  Stock markers      Rules
======================  ============  ==========  =================  ======
seed 0 (release run)    188 of 936    0           193,184            18
seed 1                  188 of 936    0           192,479            17
======================  ============  ==========  =================  ======

Neither draw has a violation, and no marker in a rule outside the stock list. The release
run drew its windows with the default seed, as run 21's unfinished run did, and ran all 188;
the five markers that run 21 showed lay in windows' margins (above) and are not counted. The
seed-1 draw was also run on the previous build machine's GDS at efbfe6b, with the same
figures (188 windows, 0 violations, 192,479 stock markers in 17 rules).

Mutation draws
--------------

The top's draw catches 28 of 30 (18 of 20 in control); the survivors are 2, 24, 98 and 110,
the four that ``doc/plan.rst`` (Verification) explains. Survivor 24 is argued equivalent at
the ports there, by reading the intake's dispatch rule and the park table; no formal tool
has checked that argument, and no bench step was added, since none can reach the case that
the mutant changes. The slice's draw catches 29 of 30 (18 of 20 in control).

Own and gate-level checks
-------------------------

On the same layouts (``make own-checks``, ``make netlist-checks`` at 201b0ff), all pass:

::

   flat timing   setup +24.7 ps at SS (func, mbist, jtag), hold +5.2 ps at FF (shift, capture)
   clock skew    clk 350.7 to 383.2 ps at SS, skew 32.5 ps; 209.3 to 239.6 ps at FF, 30.3 ps
   chains        16 chains of 2,213 to 2,215 flip-flops, SCAN CHAINS PASS
   cell mix      SLVT: top 7.6%, whole block 3.4%; hold buffers: top 7.3%, whole block 4.9%
   ir split      sac_slice 0.604% + sac_top 1.833% = 2.438% at 1.25 times (VSS 2.240%), of 3%
   scan shift    SCAN PASS 16 chains, 17 loads of 2215 cycles, every cell at its described position
   reset         RESET PASS 21 control outputs known in 410 clk cycles after reset (RTL, netlist)
   TAP           TAP PASS 102 checks
   MBIST         MBIST NETLIST PASS top: 27 runs; slice: 25 runs

The IR split read the two ``--release`` reports of commit 201b0ff; on those of 3160255 it
gave the same figures.

Hand-off views
--------------

``make views`` at 3160255 built the hand-off in ``build/views/`` (51 files and two chain
descriptions), and at 201b0ff, whose inputs are the same, found every view current.
``make views-timing`` compared the top's timing models with flat timing at every port, in
every mode at SS and FF; the largest difference is 1.4 ps (setup at apb_prdata[31], shift
and capture at SS), within its bound of 5 ps.

Layout picture
--------------

``doc/pictures/top_routed.png`` is the top of run 21, the layout released here;
drawn again by ``flow/picture.py`` from the rebuilt final DEF, it is the same file byte for
byte (MD5 ca11a6a6...).

.. image:: ../doc/pictures/top_routed.png
