Run 08: both levels to GDS and the first full sign-off
======================================================

Both levels went from synthesis to GDS in one build: the slice in about 6 minutes and the top
in about 20 on 8 threads. The full sign-off ran on each, and the project's own checks on both.

Slice
-----

The slice routed in 14 seconds with no marker, and its sign-off passed 24 checks: timing in
every mode at SS, TT and FF (setup +58.8 ps at SS, hold +8.1 ps at FF), clocks (skew 19.9 ps,
port skew 14.1 ps), bench, gate-level runs, coverage (99.5% of lines, 99.3% of branches),
mutants (28 of 30, 18 of 20 in control), equivalence, LVS, DRC, routing and crossings.

::

   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: bist_active
   FAIL  ir           fail drop/VDD: 0.66514 % (at most 0.6), 4.66 mV at clkbuf_leaf_210_clk (18.63, 173.07)
                      fail drop/VSS: 0.614 % (at most 0.6), 4.3 mV at clkbuf_leaf_112_clk (18.846, 88.56)

The port buffering passes by ports held constant, and the layout stages freed ``scan_en``
but not ``bist_active``; they now free both. The worst drop has moved from the tag SRAMs
(4.3 mV now) to the rails between M5 straps.

Top
---

The global route ended with 286 tracks of overflow, and the detailed route with 48 spacing
markers, all where the top's wires meet the slices' pins on M3, M5 and M6 along the slices'
south edges. On the global route the worst setup path missed by 232.7 ps, and repair closed it
(+15.3 ps setup and +6.9 ps hold on extracted wires). With the slices closed whole on every
layer in their LEF, the detailed route had stalled at 8,000 markers along the same edges; the
LEF now keeps the drawn shapes within a micron of each edge.

::

   FAIL  structure    fail constant_output: 3 constant outputs not listed ...: axi_arid[5], axi_awid[4], axi_awid[5]
                      fail undriven: 14 undriven nets and pins not listed ...: rebuffer10979.A, rebuffer1504.A, ...

The three ID bits are constant by design and are now listed. The 14 buffers were put on the
scan inputs by the timed global placement, and the stitch cut their inputs; the stitch now
removes such buffers with their nets.

Own checks
----------

================  ======================================================================
Check             Result
================  ======================================================================
chain-lengths     pass: 16 chains of 2,213 to 2,215 flip-flops (0.09%)
cell-mix          pass: SLVT 0.5% (slice), 10.9% (top), 5.2% (block); hold buffers 2.77%,
                  6.14% and 4.23% of cell area
clock-skew        clk 203.8 to 368.7 ps at SS, mean 352.8 ps; the slices' means 351.3 to
                  357.5 ps against the top's 350.6 ps
flat-timing       func, mbist and jtag pass at SS and FF (setup +17.3 ps, hold +6.8 ps);
                  shift and capture fail: scan_out[15] setup -28.5 ps, and hold -18.7 ps
                  (SS) and -19.3 ps (FF) from rst_n to the core reset synchronizer
floorplan-final   fail: slice utilization 60.58% after repair (53.5% to 57% allowed);
                  channels 11.772 um and the keep-out pass
scan-shift        pass: 16 chains, 2,471 shift cycles on the final netlists
reset-unknown     pass: 21 control outputs known, RTL and netlist
mbist-netlist     pass: 27 runs on the flat netlist, 25 on the slice netlist
================  ======================================================================

Chain 15 ends on slice 3's exit latch, which launches on the falling edge, and ran 400 um to
a scan port west of the keep-out; the scan ports now stand east of the fill buffer. The reset
synchronizer's hold in the scan modes is not seen by the layout's hold repair, which times the
functional mode.
