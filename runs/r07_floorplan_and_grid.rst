Run 07: the top's new floorplan, the slice's grid and ports
===========================================================

Several short builds of the slice, and trial placements and global routes of the top, each
judged at global route or by a partial sign-off run, led to the layouts of run 08.

Top floorplan
-------------

With the slice row starting east of the keep-out (die 419.958 x 299.97 um, band 121.77 um),
the top's global-route overflow fell from 20,846 to 3,862 tracks. What was left stood at the
north edge, where the AXI pins, one every 0.128 um on M7, met the M7 strap pairs: over the
slices no other layer is free, so a pin beside a strap could not jog aside. With the pins one
every 0.192 um and none within 0.6 um of a strap pair the overflow fell to 645.

On that global route the worst path ran from the intake's op registers to slice 3 (-102.5
ps): the placer had put those registers in the west region beside the lookup ports, at
(78, 14) um, 300 um from slice 3's pins, and they were launched 448 ps into the clock tree
against 194 ps at slice 3's clock pin. The band's rows now stop at the keep-out's east side,
and the core clock and reset enter beside the fill buffer, at the middle of the band. The worst
path then became a slice output, ``wb_rd_sa_high[3]``, driving 56.5 fF with 562 ps from the
clock, since the slice's outputs had been sized for 5 fF. Every slice output is now sized for
40 fF.

The first full top route then failed: after repair on the global route, the second global
route ended with 22,650 tracks of overflow, because ``repair_design`` had added 8,741 buffers
on nets into and over the slices against crosstalk (RSZ-9972, RSZ-9976), which no limit asks
for. Those cures are now off at the top.

Slice grid, pins and ports
--------------------------

=======================================  ========  ==========  ===================
Slice variant                            Routing   Tag drop    Worst cell drop
=======================================  ========  ==========  ===================
M5 and M6 every 5.4 um (run 06)          clean     9.34 mV     4.8 mV
M5 and M6 every 2.7 um                   49 left   not run     not run
M6 every 2.7 um, pins on every track     clean     7.21 mV     2.65 mV
  (23 minutes of detailed routing)
M6 every 2.7 um, pins every 2nd track,   clean     4.59 mV     not read
  M5 every 2.7 um over the tags
=======================================  ========  ==========  ===================

The slow routes all ended on M3 spacing faults at the south edge, where the 1,246 pins stood
one on every M3 and M5 track. With the pins two tracks apart the slice routes in under a
minute. The last variant passed routing, structure and every setup and hold check, and failed:

::

   FAIL  electrical   fail port_buffers: 35 ports meet logic with no buffer or pad between:
                      bist_active, bist_addr[0], ...
   FAIL  ir           fail drop/VDD: 0.65514 % (at most 0.6), 4.59 mV at u_tag.u_tag1.u_macro

Setup repair had taken the synthesized buffers off 35 inputs, so every port now gets a buffer
that repair leaves in place, and the M5 straps over the tags stand 1.8 um apart with one over
each tag's middle, where its current enters the M4 bars.
