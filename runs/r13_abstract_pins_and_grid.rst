Run 13: pins in the abstract, bumps over their pads and a denser M7 grid
=========================================================================

Run 12's top failed sign-off on two counts: 1,490 end-of-line keep-out markers on M5 where its
wires end on the slices' pins, and a drop of 2.25% (VDD) and 2.55% (VSS) against the top's
1.8%. Run 13 changed the slice's abstract, the top's grid and the bumps, and took the top to
GDS again on run 12's slice.

End-of-line markers
-------------------

The abstract writer lists the router's wire on each slice pin as an obstruction, with the
same rectangle as the pin (``RECT 0.72 0 0.744 0.084`` in both). The M5 rule keeps out a
48 nm zone behind and beyond each corner of a wire's end (``EOLKEEPOUT 0.025 EXTENSION 0.048
0.02425 0.048 CORNERONLY``), so a top wire ending on the pin met the obstruction at both
corners, though in the merged layout both are one piece of metal. The top's router did not
report them. A check of run 12's routed top along slice 0's south edge, with the same
checker that sign-off runs, found 374 markers against the abstract as written and none once
``pin_metal.py`` had written the touching obstruction shapes into the pins.

In run 13 the script also joined the copies of the M6 supply straps' ends to VDD and VSS,
130 shapes on each rail. The drop analysis feeds a block over its pin shapes, so part of each
slice's current was then drawn at the slice's edges, next to the top's M7 straps. That made
run 13's sign-off drop optimistic (see below), and from run 14 the supply pins stay as drawn.

Drop
----

The analysis puts each slice's 50.9 mW where its M6 supply pins cross its centre line, so
the M6 pins and the M7 straps nearest that line carry a whole slice. The grid was sized on
the sign-off's own analysis run on the top's power stage, with its resistances and powers, one
change at a time:

===========================================================  ======  ======
Top grid (analysis of the power stage)                       VDD     VSS
===========================================================  ======  ======
run 12: bumps as single points                               2.25%   2.55%
run 12, each bump fed over a 16 um pad                       1.98%   2.21%
and M7 pairs every 5.4 um instead of 10.8 um                 1.69%   1.64%
and a second M9 strap of each rail under every bump          1.37%   1.36%
the same with a 10 um pad (run 13)                           1.40%   1.38%
===========================================================  ======  ======

With M7 pairs every 5.4 um and one layer's resistance taken out at a time, VDD dropped 0.57%
without M6, 1.07% without M7, 0.74% without M8 and 1.27% without M9. A 16 um pad would reach
3 um into the keep-out from the VSS bumps at (75, 18.75) and (125, 18.75), so the pads are
10 um, and the bump list and the IR-split check now judge the keep-out by the pad.

Sign-off read 0.76% and 0.85% on run 13's routed top. The same analysis on the same layout
with the slice's drawn supply pins read 1.40% and 1.38%, so the lower figure comes from the
supply pin shapes added to the abstract and is not counted.

Equivalence
-----------

The stitch joins the slices' scan_in pins to the top's chains through lockup latches, so the
top's equivalence and RTL checks found the 16 pins changed, and ``[[inserted]] ports`` takes
top ports only. Its ``hold`` takes instance pins, and with ``"u_slice*/scan_in*" = 0`` beside
scan_en and scan_mode both checks pass (``compared only with scan_en = 0, scan_mode = 0,
u_slice*/scan_in* = 0``), so the two 'tool:' rows are gone.

Continuous integration
----------------------

Run 12's CI failed the floorplan check of the top placed on the slice's placed views: chain 15
stopped after 868 flip-flops. Repair had put a CKINVDCx16 between slice 3's scan_out[3] and
scan_out[15], which the chain tracing did not take as an inverter. The own checks now follow
CKINV cells as they follow INV.

Sign-off
--------

The slice (run 12's layout, the abstract aside) passed in full:

::

   SIGNOFF PASS sac_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
   faults, record

The top's run, on the layout that GDS came from, was stopped after 4,074 s, once its misses
were known and mended; drc, clocks, sdc, constrained, exceptions, mutants, levels and goals
had not reported, and the run wrote no report or figures:

::

   PASS  placement, size, design, structure, grid, bench, crossings, coverage, lvs, power,
         parasitics, corners, macros, gatesim
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   FAIL  electrical   25 of 31 items passed
           fail slew/func/SS: 1 pins over; worst input10399/A 0.3236 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: jtag_tdi
   PASS  slack        105 of 105 items passed
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row sac_top:ir: remove the row
   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row sac_top:routing: remove the row

The routing check found no marker, so the end-of-line markers of run 12 are gone.

The slew miss is the AXI input axi_rdata[76]: its wire ran about 25 um sideways on M2 to M6
through the micron along the slices' north edge that the abstract leaves open, where the
router shifted 441 AXI wires between tracks below their M7 pins. jtag_tdi had a buffer from
placement's repair, which setup repair took out again, after buffer_ports had passed the port
by. Run 14 closes the strip and buffers every input that still meets logic.

Own checks
----------

================  ======================================================================
Check             Result
================  ======================================================================
flat-timing       pass in every mode: setup +14.7 ps at SS (func, mbist, jtag), hold +5.2
                  ps at FF (shift, capture)
chain-lengths     pass: 16 chains of 2,213 to 2,215 flip-flops (0.09%)
cell-mix          pass: SLVT 0.5% (slice), 9.4% (top), 4.5% (block); hold buffers 2.29%,
                  5.74% and 3.76% of cell area
floorplan-final   fail: slice utilization 60.38%, the slice of runs 09 to 12
scan-shift        pass: 16 chains, 2,471 shift cycles on the final netlists
reset-unknown     pass: 21 control outputs known, RTL and netlist
mbist-netlist     pass: 27 runs on the flat netlist, 25 on the slice netlist
ir-split          not run on run 13, whose drop is not counted
================  ======================================================================

Slice sized for its routed area
-------------------------------

A trial sized the slice's core for 54% of the routed cell area rather than the scan netlist's,
taking the routed growth as 1.12 times. The slice came out 68.148 um wide (64.314 before),
with setup +98.2 ps at SS and hold +10.1 ps at FF in the flow, no router marker, and 53.43%
utilization, just under the own check's 53.5%. Its sign-off drop on VDD was 0.628% against
the slice's 0.6% share (at a clock buffer, 18.8 um from the west edge), so the slice's grid
would need work too, and the trial was not taken further in this run.
