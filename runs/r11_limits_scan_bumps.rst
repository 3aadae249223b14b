Run 11: limits under case analysis, scan-mode hold and the bumps on the crossings
=================================================================================

Run 10's top failed three sign-off checks (record r10): slew on the scan_mode net and on two
AXI read inputs, hold in the shift and capture modes from rst_n into the clk reset
synchronizer, and the drop on both rails. Run 11 rebuilt both levels with these changes:

- The routed ECO runs four sessions. The first lifts the case analysis of scan_mode, scan_en
  and bist_active and repairs slew and capacitance alone (10% slew margin), with incremental
  routing; then the functional mode at SS and at FF, and the scan mode (``shift.sdc``,
  ``slice_shift.sdc``) at FF, each repair hold to a 5 ps aim and setup.
- The top's 738 AXI port nets take a non-default rule of twice the spacing on M7, so that no
  two of them run side by side over the slices.
- Each rail's bumps stand where its M9 and M8 straps cross: VDD at y = 18.75 + 50j and VSS at
  y = 31.25 + 50j, still 50 um apart on each rail, with the VDD bump at (100, 18.75) lost to
  the keep-out. With the VDD bumps moved so, the drop analysis of run 10's layout fell from
  4.02% to 1.48% (average drop from 9.1 to 1.5 mV); with the bumps left in place and sources
  spread over 16 um of the strap instead, it read 1.44%. The layout itself does not change,
  only the sources in ``signoff/sac_top.toml``.
- The GDS merge writes no time stamps.

Layout
------

The slice's DEF is the same as in runs 09 and 10: its ECO sessions found nothing to repair.
At the top, the limits session found 28 slew violations with the case analysis lifted and
inserted 22 buffers; the functional session at SS added one hold buffer (hold +5.0 ps before),
and the scan session at FF three (-0.5 ps before). The router ended every session with no
marker. The wider spacing of the AXI wires raised the first global route's overflow from 316
to 5,587 tracks, which the second, after repair on the guides, brought down to 435 (543 in run
10). Figures after the final stage, on the flow's extraction with both corners loaded (the
overflow is the first and the second global route's):

=========================  ==========  ==========
Top                        Run 10      Run 11
=========================  ==========  ==========
setup WNS at SS            +16.5 ps    +34.6 ps
hold WNS                   +6.2 ps     +6.3 ps
router markers             0           0
global-route overflow      316, 543    5,587, 435
standard-cell area         10,336 um2  10,314 um2
=========================  ==========  ==========

The top's DEF came out the same with the bumps of run 10 and of run 11 (the bump list does not
enter the layout), so a check of slack, electrical limits, routing and drop that ran on the
first build while the second was made applies to both.

Sign-off
--------

The slice passed the full sign-off again (``SIGNOFF PASS sac_slice: 27 passed``) on the GDS
without time stamps. The top's full run was stopped after 71 minutes, before its drop, DRC,
mutation, RTL and routing checks, once the drop analysis below had shown the grid too weak;
by then it had passed structure, bench, coverage, crossings, LVS, macros, power and gate-level
runs, and these:

::

   PASS  electrical   31 of 31 items passed
   PASS  slack        105 of 105 items passed   (setup +26.3 ps, hold +7.1 ps)
   OPEN  equiv        fail macros: the 16 slice scan_in pins (a 'tool:' row)
   PASS  power        note: each sac_slice counts with the 50.9 mW of its own run

A run of slack, electrical limits, drop and routing alone on the first build of the same
layout, made before the slice's run had written its report, counted no slice power and
passed the drop at 1.48% (VDD) and 1.68% (VSS); its routing check found 1,496 end-of-line
keep-out markers on M5 at the slices' pins (record r12). The drop analysis with each slice's 50.9 mW
added read 3.09% and 3.53%, which run 12 answers.

Own checks
----------

All passed but floorplan-final (slice utilization 60.38%, as in run 09): flat timing in every
mode at SS and FF (setup +36.2 ps at SS, hold +7.7 ps at FF in shift and capture), clock skew,
chain lengths, cell mix (SLVT 10.3% and hold buffers 6.0% at the top), scan shift (2,471
cycles), reset and MBIST on the final netlists. The IR split was not run.
