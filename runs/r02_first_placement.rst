Run 02: first placement of both levels
======================================

Both levels were taken through synthesis, floorplan, power grid, scan swap, global and
detailed placement at 1.0 GHz, with 5% OCV derates, 30 ps setup and 8 ps hold
uncertainty and ideal clocks, timed at SS.

==========  =============  ==========  =========  =========  ==========
Level       Cells          WNS         TNS        Hold WNS   SLVT share
==========  =============  ==========  =========  =========  ==========
sac_slice   15,894         +61.5 ps    0          -9.2 ps    0.8%
sac_top     68,098         -162.0 ps   -81.9 ns   -8.2 ps    8.6%
==========  =============  ==========  =========  =========  ==========

Hold is not repaired before the clock tree, so the hold figures only show that no path
is far off.

The slice's worst path is the 64-bit byte-count add into P4 (arrival 866 ps against
928 ps). The top missed for three reasons, read from its worst paths and its cell count
by unit:

- The response merge took 25,379 cells. Its 12-entry output FIFO is 6,564 flops, and
  on ASAP7 each flop with an enable costs a mux.
- The reset synchronizer's scan bypass was mapped into a complex gate that case analysis
  on scan_mode could not cut, so rst_n appeared to reach every synchronously reset flop.
- The AXI write sequencer took axi_wready eight gate levels deep (-148 ps), and the
  slices' pending bits entered the write-back pick unregistered (-53 ps).

A trial global route of the placed top (not a flow stage) gave 108,346 overflow
(M6 41.5k, M2 32.9k, M4 28.5k), and 1,971 nets cross from the region west of the
keep-out to the rest, against the plan's 1,100 to 1,400.

Fixes that followed: each FIFO entry got its own clock gate and the head an AND-OR of
flop-driven selects (merge 20,454 to 12,215 cells in the project's synthesis
settings), the bypass became an instantiated AND-OR whose arc from rst_n is cut by
scan_mode = 0, the AXI write sequencer became one-hot with registered pending bits, and
the slice registers rst at its boundary. A top trial synthesis with these fixes fell
from 68,098 to 53,799 cells. Run 03 places the result.
