Run 21: both levels on the compact outline
==========================================

Run 21 is run 17's slice and the top of run 20 with the slices' west and east strips closed
below M7. Both levels ran to GDS with the flow of commit bc7b285 (RTL of 06826db). The
slice's sign-off (full and release), the top's sign-off as far as it had run, the own
checks, the gate-level checks and the hand-off views ran on those layouts.

Layout
------

==============================  ==========  ==========  ==========
Top                             Run 15      Run 20      Run 21
==============================  ==========  ==========  ==========
die                             125,975     90,180      90,180 um2
global-route overflow           109         3,916       3,041
router faults, last pass        0           0           0
grid faults (router's check)    0           528         0
setup WNS at SS, flow final     +16.8 ps    n/a         +24.7 ps
hold WNS at FF, flow final      +10.1 ps    n/a         +9.5 ps
cells, placed                   n/a         n/a         68,834
==============================  ==========  ==========  ==========

The router's faults fell from 7,982 to 0 in seven passes, and the ECO's checks found none.

Sign-off
--------

::

   SIGNOFF PASS sac_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults, record                                  (--record, commit 2874102)
   SIGNOFF PASS sac_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults                                          (--release, commit b76cfba)
     slack    setup +52.6 ps at SS (func), hold +10.0 ps at FF
     ir       0.48% (3.38 mV) on each rail, at most 0.6%
     goals    die_area_um2 12221 (at most 12250)
     mutants  29 of 30 caught, 18 of 20 in control

::

   top, full run at b76cfba, when this record was written (2 h 25 min in):
   PASS  lock, size, placement, structure, design, grid, equiv, lvs, crossings, rtl,
         coverage, power, bench, macros, parasitics, corners, routing
   PASS  ir           2 of 2 items passed    (1.47% (10.3 mV) on VDD, 1.31% (9.2 mV) on VSS)
   PASS  electrical   31 of 31 items passed
   PASS  slack        105 of 105 items passed
         (setup +26.6 ps at SS, func: u_slice3/scan_in[3]; hold +8.1 ps at FF, func;
          +2.7 ps at FF in shift and capture: u_regs.base_q[22])
   FAIL  gatesim      12 of 24 items passed
         fail synth/test=workload: fails from seed1: BENCH FAIL apb_pready high in APB
         reset (13800)   (and the other 11 runs of the synthesized netlist at seed 1)
   not finished: drc (115 of 188 windows), mutants, clocks, sdc, constrained, exceptions,
         levels, goals, record

The bench checks the APB outputs from the third pclk edge of presetn, before that edge's
update. presetn passes a two-stage synchronizer and the register block clears its outputs
on the third edge, so the check was one edge early; the clk side already waited for the
fourth. Seeds 2 and 3 and the all-ones start passed, as did every start of the final
netlist. Commit d874a97 checks from the fourth edge; a run of bench, coverage, gatesim and
mutants at that commit passes all four at both levels: on the top gatesim 24 of 24, coverage
99.3% of lines and 98.7% of branches, mutants 28 of 30 (18 of 20 in control), with survivors
2, 24, 98 and 110 as doc/plan.rst lists them. The synthesized netlist's run failed at seed 1 with the bench
before the latest mutant steps as well, so the steps did not cause it.

In the 115 DRC windows that had run, the markers lie in the rules of run 15's top and run
21's slice, which the check did not fail on, but for five markers in five rules:

==========================  =====================  ==========================================
Rule                        Place (um)             Shape
==========================  =====================  ==========================================
M3.S.2, M3.S.6              (268.47, 215.37)       beside net259's M3 wire, in the band
M6.W.5                      (98.09, 154.83)        the 23 nm M6 landing of net1962's via stack
                                                   from M5 to M7, against the deck's 44 nm
M7.W.5                      (321.55, 184.87)       an M7 piece in the band
M6.S.3                      (59.12, 178.15)        at slice 0's pin edge
==========================  =====================  ==========================================

Whether the check judges them is open until a full run ends. The router's own check passed
every one of them; each is one net that a scripted ECO can route again.

Run 22 found that these five markers lie outside the 10 um windows that the check judges,
in the margin of shapes that each window's file carries around it, where a wire that does not
reach into the margin is left out and the via stack or pin beside it stands alone. On the
full layout the flow's deck finds none of them (runs/r22_release.rst).

Global-route overflow
---------------------

The top's global route ended with 3,041 tracks of overflow (flow/route.tcl, log of stage
7_route, final congestion report), on M2 1,165, M3 728, M4 427, M6 303, M7 228 and M5 190,
against a resource of 6.1 million tracks; the most on any gcell edge was 8 tracks on M2 and
5 on M3. The router's tightest area was (71.8, 175.6) to (74.1, 177.8) um, east of slice 0's
north-east corner, at 118% of what detailed routing can fill, and 0.9% of the die was above
100%. In the congestion map (7_route_congestion.rpt, 2,943 gcells, congestion summed over all
layers):

* 84% lies in the band's southern 15 um (y 175 to 190 um), where the slices' pins on their
  north edges and the region's nets turn into the band;
* by x, 74% lies between x = 60 and 140 um, above the region between slice 0 and slice 1
  (the park SRAM, the fill buffer and the control logic) and over slice 1's west end;
* 32% lies within 4 um of a slice's side edge, at the slices' north corners, where the
  closed edge strips of M1 to M6 narrow the passage;
* 2% lies at the south edge (y under 5 um), where the APB and TAP pins stand.

Detailed routing could clear it because the global router plans on derated tracks: flow/
route.tcl sets a layer adjustment of 0.5 on M2, 0.3 on M3 and 0.15 above, so the global
router counts half of M2's tracks and 70% of M3's. An overflow of at most 8 tracks on an
edge lies inside that reserve, and the detailed router, which uses every track and may
leave the global route's guides, ended with no fault (7,982 faults in its first pass, 0
after seven). A later ECO that routes nets through the band's southern strip above x = 60 to
140 um or the slices' north corners meets the same crowding: it should reroute only the nets
that it changes, leave the guides of the others, and expect several detailed-route passes.
