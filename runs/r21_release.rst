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

   top, full run at b76cfba, when this record was written (2 h 40 min in):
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
   not finished: drc (100 of 188 windows), mutants, clocks, sdc, constrained, exceptions,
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

In the 100 DRC windows that had run, the markers lie in the rules of run 15's top and run
21's slice, which the check did not fail on, but for three: M3.S.2 and M3.S.6 at (268.47,
215.37), in the band above slice 2, and M6.W.5, an M6 edge 23 nm wide, at (98.09, 154.83),
in the region above the fill buffer. Whether the check judges them is open until a full run
ends. The M6 edge is the landing of net1962's via stack from M5 to M7, which the router left
23 nm wide against the deck's 44 nm, and the M3 marker stands beside net259's M3 wire; both
are single nets that a scripted ECO can route again.

Own checks
----------

================  ======================================================================
Check             Result
================  ======================================================================
flat-timing       pass in every mode: setup +24.7 ps at SS (func, mbist, jtag), hold
                  +5.2 ps at FF (shift, capture)
clock-skew        pass: clk 350.7 to 383.2 ps at SS across both levels, skew 32.5 ps
                  (bounds 60 ps and 450 ps); 209.3 to 239.6 ps at FF, skew 30.3 ps
chain-lengths     pass: 16 chains of 2,213 to 2,215 flip-flops (0.09%)
cell-mix          pass: SLVT 0.2% (slice), 7.6% (top), 3.4% (block); hold buffers 3.18%,
                  7.27% and 4.94% of cell area
floorplan-final   pass: slice 54.17%; channels 11.772 um without rows; gaps to the
                  keep-out 8.396 and 3.12 um; 11,792 logic cells in the region above it;
                  no cell, signal or grid shape below M8 in the keep-out
ir-split          not run: it reads the top's finished sign-off report
scan-shift        pass: 16 chains, 17 loads of 2,215 cycles, every cell at the place its
                  description gives
tap-sequence      pass: 102 checks on the RTL and on the flat netlist
reset-unknown     pass: 21 control outputs known, RTL and netlist
mbist-netlist     pass: 27 runs on the flat netlist, 25 on the slice netlist, each fault
                  reported with its macro and address at the TAP and over APB
views-timing      pass: the top's models within 1.4 ps of flat timing at every port, in
                  every mode at SS and FF
cases             pass: 13 bad inputs, each failing its check
================  ======================================================================

The top's earliest clk sinks at SS are the fill buffer's clock pin (359.2 ps), then registers
of intake's queue and the park table in the band, 10 ps before the top's mean; at FF the
earliest are merge output registers. The APB registers are sinks of pclk in the functional
modes (219.6 to 236.0 ps at SS); run 15's skew check had counted them under clk as well, which
made the top's clk sinks read from 187.3 ps.
