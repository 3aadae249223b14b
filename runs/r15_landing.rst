Run 15: the slice signed off, the top short of DRC
==================================================

Run 15 is the slice of runs 09 to 13, rebuilt byte for byte once the input-buffer rule was set
for the top alone, and the top with run 14's fixes on it: the slices' north strip closed below
M7, and a kept buffer on every top input that still meets logic. Both sign-off runs and the
own checks ran on the layouts of commit b3d45fb.

Layout
------

=========================  ==========  ==========
Top                        Run 14      Run 15
=========================  ==========  ==========
setup WNS at SS, flow ECO  +20.6 ps    +16.8 ps
hold WNS at FF, flow ECO   +9.2 ps     +10.1 ps
global-route overflow      128         109
router markers             0           0
worst AXI input slew       158.6 ps    n/a
=========================  ==========  ==========

The flow's final stage, which loads both corners at once, read -21.6 ps of setup on paths
from scan_en into the SE pins of pclk registers. No sign-off mode times them, since every
mode holds scan_en by case analysis, and the one-corner sessions of the ECO read +16.8 ps.

Sign-off
--------

::

   SIGNOFF PASS sac_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
   faults, record

::

   PASS  equiv, rtl, crossings, bench, coverage, lvs, macros, parasitics, corners, power,
         gatesim, mutants, structure, design, placement, size, grid
   PASS  electrical   31 of 31 items passed
   PASS  slack        105 of 105 items passed   (setup +26.0 ps at SS, hold +9.9 ps at FF)
   PASS  ir           2 of 2 items passed       (1.40% on VDD, 1.39% on VSS)
   PASS  routing      6 of 6 items passed
   FAIL  drc          3 of 4 items passed
           fail rule/V4.S.1-2-3: 2 of 'Min. spacing between V4 : 33nm' at (224.12, 121.86) in
           sac_top, (358.72, 121.91) in sac_top; stock blocks have none
   PASS  exceptions, clocks, constrained, sdc, levels, goals
   SIGNOFF FAIL sac_top (not signed off): 28 passed; failed: drc

Both markers stand 0.07 to 0.14 um inside a slice's south edge, on the M5 pins: the top drops a
V4 via onto the pin within 30 nm of the slice's own V4, which takes the pin's wire down to M4.
The abstract shows no cut shapes, and since run 13 it gives the pin the slice's wire on it, so
the top's router may land a via anywhere along that wire. Run 12's top, whose pins were covered
by their own obstruction copies, had none in its sample. The next step is to write the
slice's cut shapes near its edge into the abstract, or to keep the top's V4 off the pins inside
the slice's outline.

Own checks
----------

================  ======================================================================
Check             Result
================  ======================================================================
flat-timing       pass in every mode: setup +7.2 ps at SS (func, mbist, jtag), hold +10.1
                  ps at FF
clock-skew        clk at SS: top 187.3 to 407.5 ps (mean 387.0), slices' means 367.5 to
                  390.9 ps, 29.2 ps of skew inside each slice
chain-lengths     pass: 16 chains of 2,213 to 2,215 flip-flops (0.09%)
cell-mix          pass: SLVT 0.5% (slice), 10.1% (top), 4.8% (block); hold buffers 2.29%,
                  6.52% and 4.11% of cell area
floorplan-final   fail: slice utilization 60.38%, the slice of runs 09 to 13 (pending)
scan-shift        pass: 16 chains, 2,471 shift cycles on the final netlists
reset-unknown     pass: 21 control outputs known, RTL and netlist
mbist-netlist     pass: 27 runs on the flat netlist, 25 on the slice netlist
ir-split          pass: 0.484% (slice) and 1.403% (top) at the MBIST power, 2.358% at 1.25
                  times against 3%; 95 bumps, the one at (100, 12.5) lost to the keep-out
================  ======================================================================
