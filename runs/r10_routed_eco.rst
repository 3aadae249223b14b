Run 10: the top routed clean, with a routed ECO one corner at a time
====================================================================

Run 09 left three misses in the top's layout: 16 inverters on no net at the scan inputs, 57
router spacing markers where the top's wires meet the slices' pins, and hold at -3.7 ps (SS)
on the AXI read inputs in sign-off while the flow read +6.8 ps. Run 10 rebuilt both levels
from the same RTL and netlists with three changes to the flow.

Diagnosis
---------

Markers. The router's check of run 09's routed top (``detailed_route -check_only``) found 57
markers; 56 were metal spacing between a top net and ``u_slice*`` at y = 121.770 um, the
slices' south edge, on M3 and M5. At one of them, net ``_03914_`` lands on pin
``wb_failed[2]`` (28.548 to 28.566 um from the slice's origin) exactly on its track, and the
marker fills the 15 nm to its west. The slice's real metal there is clear (the next shape is
the pin ``rsp_data[320]``, 54 nm away), but the LEF abstract had grown the edge shapes until
they merged into one obstruction from x = 4.644 to 59.886 um over the bottom 43 nm, closing
the empty tracks between the pins. Written with ``-bloat_factor 0``, the obstruction keeps
the shapes as drawn, and the same check of the same wires found 3 markers.

Hold. The top's final database timed with SS alone on the flow's own extraction read -2.4 ps
at ``u_axi.skid_data[165]`` (input external delay 320.3 ps), against +7.2 ps with SS and FF
loaded together (input external delay 329.9 ps): the port budgets are taken against the
register nearest the mean clock arrival, and with two corners loaded that register is a
choice between them. Sign-off's own extraction read the path 2.0 ps worse again (-4.4 ps with
SS alone). The flow's repair had run with both corners loaded.

Inverters. The stitch removes the buffers that timed placement put on a scan input when it
cuts the input's loads, but these were inverter pairs (INVx2, INVx3), which it kept.

Fixes
-----

- ``flow/abstract.tcl``: ``write_abstract_lef -edge_detail 1.0 -bloat_factor 0``.
- ``flow/eco.tcl``, stages ``8_eco_SS`` and ``8_eco_FF``: the routed database is loaded with
  one corner a session, extracted, and repaired for hold (5 ps aim) and setup with
  incremental routing; ``final.tcl`` reads ``8_eco_FF``.
- ``flow/scan_stitch.tcl``: the cleanup takes inverters as well as buffers.

Layout
------

The slice came out identical to run 09 (the same DEF; its ECO found hold at +27.4 ps at SS
and +9.6 ps at FF alone and changed nothing). The top's global route overflowed by 316 tracks,
and by 543 after repair on its guides; its detailed route ended with no marker. Timing on the flow's
extraction: +16.7 ps setup and +6.2 ps hold with both corners loaded after routing; with SS
alone +16.6 ps and +8.0 ps, with FF alone +10.2 ps hold, so the ECO stages had nothing to
repair. Design area 58,861 um2 (47% of the core, slices included), 10,336 um2 of the top's
own cells.

Sign-off
--------

The slice passed the full sign-off again (``SIGNOFF PASS sac_slice: 27 passed``), with the
same figures as run 09, and recorded them in ``signoff.csv``. The top's full run was stopped
for run 11 after 76 minutes, before its routing, DRC, mutation, clock, SDC, constraint,
exception and project checks; these lines are from it:

::

   PASS  structure    7 of 7 items passed
   PASS  crossings    16 of 16 items passed
   PASS  lvs, grid, macros, bench, coverage, gatesim, power, corners, parasitics
   OPEN  equiv        fail macros: 16 of 1724 macro inputs differ ... u_slice3/scan_in[0], ...
   OPEN  rtl          120 of 13967 registers' next states are undecided ...; fail macros: the
                      same 16 scan_in pins
   FAIL  electrical   slew/func/SS: 4 pins over; worst load_slew23068/A 0.4973 ns (at most
                      0.32), rebuffer7448/Y 0.4657 ns
   FAIL  slack        hold/shift/FF: -0.006425 ns, rst_n to u_rst_sync_clk.stage_first/D
                      (the same in capture)
   FAIL  ir           drop/VDD: 4.0157 % (at most 1.8), 28.1 mV at u_park.u_park_sram.u_macro
                      drop/VSS: 2.4704 % (at most 1.8)

Setup in every mode, and hold in the functional modes, passed at SS and FF. The three failures led to run 11: the slew was on the scan_mode net to two slices,
which every mode holds constant, so that the flow's timer had seen no slew there, and on two
AXI read inputs whose wires ran 178 um over the slices between two others on neighbouring M7
tracks (48.9 and 48.2 fF against a median of 20.3 fF); the hold miss is a path that only the
scan modes time; and the drop came from the bumps, each of which met its 1.6 um M9 strap 6.25
um from the nearest M8 strap of its rail.

Own checks
----------

================  ======================================================================
Check             Result
================  ======================================================================
flat-timing       pass in every mode at SS and FF: setup +18.3 ps and hold +12.0 ps at SS in
                  func, mbist and jtag; hold +2.0 ps at FF in shift and capture
chain-lengths     pass: 16 chains of 2,213 to 2,215 flip-flops (0.09%)
cell-mix          pass: SLVT 0.5% (slice), 9.9% (top), 4.7% (block); hold buffers 2.29%,
                  6.34% and 4.03% of cell area
clock-skew        clk at SS: top 179.9 to 379.5 ps (mean 360.7), slices' means 356.4 to
                  361.9 ps, 29.2 ps of skew inside each slice
floorplan-final   fail: slice utilization 60.38%, as in run 09
================  ======================================================================

The netlist checks and the IR split were not run on run 10.
