Run 12: the top's grid for the slices' current
===============================================

Run 11's top passed every timing and electrical check but failed the drop once the slices
drew their own run's power through the top's grid (``each sac_slice counts with the 50.9 mW
of its own run``). The same analysis run on its own with the slices' power added and one
layer's resistance taken out at a time located the drop:

==========================  =======  =======
Analysis of run 11 (VDD)    VDD      VSS
==========================  =======  =======
as built                    3.09%    3.53%
without M9 resistance       2.30%    n/a
without M8 resistance       1.52%    n/a
without M7 resistance       1.73%    n/a
without V6 resistance       3.02%    n/a
==========================  =======  =======

The M8 straps (1.6 um every 25 um) carried the current from the M9 crossings to the M7 straps
over the slices, and the M7 straps ran it up to 12.5 um to the slices' M6 pins. The M8 straps
are now 2 um wide, the most that the rules allow, every 12.5 um, which also halves the run
along M7, and the M9 straps 2 um wide. The bumps stay on their rail's crossings, 50 um apart
(VDD at y = 12.5 + 50j, VSS at y = 18.75 + 50j).

The grid changed the top's placement (setup after the clock tree +3.7 ps against +21.5 ps),
and with the double M7 spacing on all 738 AXI nets the detailed route stood at 1,058 markers
after 25 minutes, when it was stopped. With the rule on the 278 AXI inputs alone, the global
route overflowed by 353 and 1,792 tracks and the detailed route ended with no marker. The
routed ECO now also repairs setup to 15 ps at SS, since the flow's extraction had read run
11's top 8.3 ps better than sign-off's; it took the top from +11.8 to +18.7 ps on the flow's
extraction.

Layout
------

The flow's figures below come from the final stage, with both corners loaded; the ECO's
session with SS alone read +18.7 ps of setup.

=========================  ==========  ==========
Top                        Run 11      Run 12
=========================  ==========  ==========
setup WNS at SS, flow      +34.6 ps    +5.3 ps
hold WNS, flow             +6.3 ps     +10.2 ps
global-route overflow      5,587, 435  353, 1,792
router markers             0           0
standard-cell area         10,314 um2  10,478 um2
=========================  ==========  ==========

Sign-off
--------

The slice's sign-off of run 11 stands for run 12, whose slice GDS is the same file, byte for
byte. The top's full run:

::

   PASS  structure, bench, coverage, crossings, macros, gatesim, lvs, parasitics, power, corners
   PASS  electrical   31 of 31 items passed
   PASS  slack        105 of 105 items passed   (setup +31.3 ps at SS, hold +10.1 ps at FF)
   OPEN  equiv        fail macros: the 16 slice scan_in pins (a 'tool:' row)
   OPEN  rtl          129 of 13968 registers' next states are undecided ...; the same 16 pins
   FAIL  ir           drop/VDD: 2.2543 % (at most 1.8), 15.8 mV at u_slice3 (384.885, 211.524)
                      drop/VSS: 2.5479 % (at most 1.8), 17.8 mV at u_slice3 (384.885, 211.14)
   FAIL  routing      rules/Lef58EolKeepOut/M5: 1490 ...: _03296_ and inst:u_slice0 at 155.232
                      121.854 um, ...
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed   (the deck ran on 261 of the die's 1302 windows)
   PASS  exceptions, clocks, constrained, sdc, levels, goals
   SIGNOFF FAIL sac_top (not signed off): 25 passed; failed: routing, ir; open: equiv, rtl

The run ended after 6,261 s, once the landing above had been made, so its figures reached
``runs/signoff.csv`` with the next commit. The ir and routing rows had been added to the
pending list while it ran, which it reads at its start, so its verdict is FAIL and not OPEN.

The routing markers are all end-of-line keep-outs on M5 where the top's wires end on the
slices' M5 pins at their south edges, about 370 at each slice. The top's router reported none
against the same abstract, and a run of the routing check alone on run 11's layout had found
1,496 of them, so they came with the abstract whose edge shapes are drawn as they are (run
10), whose M3 and M5 spacing markers of run 09 they replace.

The drop fell from 3.1% and 3.5% but still misses the top's share. Its worst point is the east
slice, beside the die's east edge, where no M9 strap of either rail lies east of x = 400 um.
The next step is a denser M7 grid over the slices, which carried the second largest part of
the drop in run 11, or a bump lattice that reaches the east edge; neither was built in this
run.

Own checks
----------

================  ======================================================================
Check             Result
================  ======================================================================
flat-timing       pass in every mode: setup +18.2 ps at SS (func, mbist, jtag), hold +10.2
                  ps at FF
clock-skew        clk at SS: top 181.9 to 398.2 ps (mean 377.9), slices' means 372.1 to
                  386.1 ps, 29.2 ps of skew inside each slice
chain-lengths     pass: 16 chains of 2,213 to 2,215 flip-flops (0.09%)
cell-mix          pass: SLVT 0.5% (slice), 9.5% (top), 4.6% (block); hold buffers 2.29%,
                  7.83% and 4.69% of cell area
floorplan-final   fail: slice utilization 60.38%, as in runs 09 to 11
scan-shift        pass: 16 chains, 2,471 shift cycles on the final netlists
reset-unknown     pass: 21 control outputs known, RTL and netlist
mbist-netlist     pass: 27 runs on the flat netlist, 25 on the slice netlist
ir-split          not run: it reads the top's sign-off report, which the run had not written
================  ======================================================================
