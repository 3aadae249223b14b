Run 06: first routed slice and the top's passage
================================================

The slice went through the new clock tree, routing and final stages to GDS, and the full
sign-off ran on it. The top reached global routing on the routed slice's views.

Slice
-----

The router stopped at once (DRT-0073) because none of the 1,068 SRAM pins stood on a track:
the flow's own macro placement had set the location directly. Macros are now placed by the
placer's command, which moves each one by the least step that puts its pins on the tracks
(6 nm up for every SRAM of the slice). The floorplan check accepts a macro off the row grid,
on the manufacturing grid.

The clock tree has 247 buffers, 5 levels, 203 to 214 ps of insertion at SS and 10 ps of skew
by the tree builder; the SRAM clock pins come within 10 ps of the registers, so they stay on
the register tree. Detailed routing took 7 minutes and ended with no violation.

==================  ===========  ===========
Stage               WNS ps       Hold ps
==================  ===========  ===========
detailed placement  +106.9       -9.3
clock tree          +80.5        +10.0
global route        +43.7        +3.2
routed, extracted   +59.5        +9.0
==================  ===========  ===========

Sign-off (all checks) passed timing in every mode at both corners (setup +60.2 ps, hold
+8.5 ps), bench, gate-level runs, equivalence, LVS, DRC, routing, crossings and coverage, and
failed these:

::

   FAIL  structure    fail latch: 4 latches not listed ... scan_lockup_0_exit ...
                      fail unread_input: ... scan_mode
                      fail drivers: 4 nets with drivers that can fight ... scan_out[0] ...
   FAIL  ir           fail drop/VDD: 1.3344 % (at most 0.6), 9.34 mV at u_tag.u_tag1.u_macro
   FAIL  electrical   fail slew/func/SS: 16 pins over; worst rst_q$_DFF_P_/SE 0.3793 ns (at most 0.32)
   OPEN  mutants      17 of 30 caught

The lockup latches and the slice's unread ``scan_mode`` are now listed with their reasons.
The buffers that drove the unstitched scan outputs from a tie cell stayed on the port nets'
old names, so the stitch now removes them. The drop came from the rails' via stacks (some
46 ohms each, single cuts) between M5 straps 5.4 um apart, and at the tag SRAMs, which meet
only one M6 strap each; the M5 and M6 straps now stand 2.7 um apart. The ``scan_en`` net had
no buffer tree, because the modes hold it by case analysis and the repair passes it by; the
layout stages now free it.

Top
---

With the slice views from the routed slice, the top's placement closed at +17.4 ps and its
tree at +18.2 ps (1,602 buffers, 4,792 hold buffers), but global routing ended with 20,846
tracks of overflow, 96% of it horizontal and nearly all above the keep-out, between x = 60 and
140 um and y = 40 and 100 um. That passage was the only way between the west region (the
intake's input side, registers, TAP, BIST controller and slice 0's western pins) and the rest
of the band, since the keep-out blocks M1 to M7 below it and slice 0 stood over it. The slice
row now starts east of the keep-out, so every slice pin lies east of it and the west region
reaches the band over the full height above the keep-out. The core clock and reset pins move
to the south edge just east of the keep-out.
