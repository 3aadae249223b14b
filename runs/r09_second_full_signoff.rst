Run 09: both levels to GDS with the fixes of run 08
===================================================

The slice and the top were built again from synthesis with ``bist_active`` freed for port
buffering, the stitch's cleanup of cut buffers and the scan ports east of the fill buffer,
and the full sign-off and the project's own checks ran on both.

Layout
------

The slice routed with no marker in 16 seconds (+48.3 ps setup and +10.3 ps hold at SS on the
flow's extraction). The top's global route ended with 352 tracks of overflow, and 624 after
repair on its guides; the detailed route left 69 spacing markers, again where the top's wires
meet the slices' pins along their south edges. The top closed at +9.9 ps setup and +6.8 ps
hold on the flow's extraction.

Sign-off
--------

The slice passed the full sign-off:

::

   PASS  slack        72 of 72 items passed
   PASS  ir           ... drop 0.48357 % (3.385 mV)
   PASS  electrical, clocks, routing, drc, lvs, equiv, rtl, gatesim, coverage, mutants
   SIGNOFF PASS sac_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels,
   goals, faults, record

Setup slack is +53.0 ps at SS and hold +9.4 ps at FF, clock skew 21.6 ps and port skew 15.0
ps; the supply drops 0.48% (3.39 mV) against the slice's share of 0.6%, down from 0.67% in run
08, where a clock buffer near the north edge had been the worst point.

The top's full run was stopped after 60 minutes, with lock, size, design, placement, grid,
LVS, structure and crossings reported; timing, routing and electrical limits were then run on
their own, and rtl and equiv in a run of their own after a fault in the configuration had
stopped them:

::

   FAIL  structure    fail undriven: 16 undriven nets and pins not listed ...: rebuffer1525.A, ...
   FAIL  equiv        fail macros: 16 of 1724 macro inputs differ from the synthesised netlist:
                      u_slice3/scan_in[0], ...
   FAIL  rtl          error registers: 114 of 13967 registers' next states are undecided, with
                      differences elsewhere ...; fail macros: 16 of 1724 macro inputs differ
   PASS  crossings    16 of 16 items passed   (after the entries for the scan modes' reset
                      bypass and the synchronizers' clears were added)
   timing alone (func, mbist, jtag): setup +0.0080 ns at SS and +0.0861 ns at FF;
                      hold -0.0037 ns at SS and -0.0012 ns at FF, axi_rdata[165] to
                      u_axi.skid_data[165]; shift and capture had not finished at landing

The buffers left on no net are inverters that the timed placement put on the scan inputs,
which the stitch's cleanup keeps. The slices' scan inputs differ from synthesis and RTL
because the stitch joins them to the top's chains through lockup latches, and the
configuration can name only top ports as inserted. The power, drop, DRC, bench, gate-level,
coverage and mutation checks of the top were not run on run 09; continuous integration runs
the top's bench, coverage and mutation checks on every landing.

Own checks
----------

================  ======================================================================
Check             Result
================  ======================================================================
chain-lengths     pass: 16 chains of 2,213 to 2,215 flip-flops (0.09%)
cell-mix          pass: SLVT 0.5% (slice), 10.8% (top), 5.1% (block); hold buffers 2.29%,
                  5.50% and 3.66% of cell area
clock-skew        clk at SS: top 184.2 to 391.6 ps (mean 374.8), slices' means 364.7 to
                  373.9 ps, 29.2 ps of skew inside each slice
flat-timing       FF passes in every mode; at SS func, mbist and jtag miss setup by 17.2 ps
                  at axi_wdata[101] and hold by 4.4 ps at the AXI read skid registers, and
                  shift and capture miss hold by 2.7 ps
floorplan-final   fail: slice utilization 60.38% after repair; channels and keep-out pass
scan-shift        pass: 16 chains, 2,471 shift cycles on the final netlists
reset-unknown     pass: 21 control outputs known, RTL and netlist
mbist-netlist     pass: 27 runs on the flat netlist, 25 on the slice netlist
ir-split          not run: it needs the top's sign-off report, and the top's drop analysis
                  was not run on run 09
================  ======================================================================

The flat misses at SS are port paths of the top: flat timing takes the mean clock arrival
over the slices' registers as well as the top's, which moves the port budgets by a few
picoseconds against the top's own run.
