Run 14: straight AXI wires, and a buffer on every input
========================================================

Run 13's top missed two electrical limits: the slew at the buffer of axi_rdata[76] (0.3236
ns against 0.32) and the port-buffer rule on jtag_tdi. Run 14 mended both at their cause.

Causes and fixes
----------------

axi_rdata[76] left its M7 pin on M5 and ran about 25 um sideways on M2 to M6 before it took
an M7 track down to the band. The micron along each slice's north edge is open in the
abstract wherever the slice drew nothing, and the router had moved 441 AXI wires between
tracks there. The top's floorplan now closes that strip on M1 to M6, so each AXI wire stays on
its pin's M7 track. The flow's own timing of the routed top, at SS on its extracted wires:

==============================  ==========  ==========
AXI input slew at its buffer    Run 13      Run 14
==============================  ==========  ==========
worst (axi_rdata[76], run 13)   326.7 ps    n/a
worst                           326.7 ps    158.6 ps
second                          276.8 ps    143.6 ps
==============================  ==========  ==========

jtag_tdi had only a buffer that placement's repair put in, which setup repair in detailed
placement took out again after buffer_ports had passed the port by. Detailed placement now
puts a buffer, kept by later repairs, on every input that still meets logic.

Slice
-----

In run 14 that rule also buffered the slice's op_valid, which meets logic and passes sign-off's
port check. The slice's placement moved, and its sign-off drop rose above its share:

::

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 0.70686 % (at most 0.6), 4.95 mV at clkbuf_leaf_184_clk (18.63, 173.07)
           fail drop/VSS: 0.63857 % (at most 0.6), 4.47 mV at clkbuf_leaf_43_clk (18.63, 88.56)

Both points are BUFx12f clock buffers that drive the clock pins of the west data SRAMs, at the
west end of the logic column's rows. The rows stop a halo short of the SRAM, at x = 18.016 um,
and the nearest M5 strap over them stands at x = 23.088 um, so the buffers draw their current
along about 5 um of the M1 and M2 rails. The slice of runs 09 to 13 passes (0.48%) with the
same grid, because no such buffer stands there. The rule is now set for the top alone, the
slice is built as before, and the grid's weakness at the SRAM edges stands as an open item:
an M5 strap at each end of the logic column's rows would remove it.

Sign-off
--------

The slice's run stopped on the drop above; its other checks that had reported (structure,
lvs, equiv, crossings, routing, rtl, bench, power, parasitics, electrical, slack, corners,
macros, coverage) passed. The top's run on this layout was stopped after its first checks,
since the slice was to change again.

Layout
------

=========================  ==========  ==========
Top                        Run 13      Run 14
=========================  ==========  ==========
setup WNS at SS, flow ECO  +15.7 ps    +20.6 ps
hold WNS at FF, flow ECO   +6.1 ps     +9.2 ps
global-route overflow      217         128
router markers             0           0
=========================  ==========  ==========
