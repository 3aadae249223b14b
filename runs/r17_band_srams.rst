Run 17: the final slice, and the top's SRAMs in the band
========================================================

Run 17 built the slice with run 16's fixes (shift mode's free scan_en, the flow's scan_en
budget at the core clock) and the top on the new outline with the park SRAM and the fill
buffer hung from the north edge at the die's centre, under the AXI pins.

Slice
-----

The slice is 68.58 x 178.2 um (12,221 um2) and routed at 54.17% (21,693 cells, 3,440 of 6,350
um2 of the core less the SRAMs). The flow read setup +47.5 ps at SS and hold +10.8 ps at FF, and
the router left no marker. This slice is the one that both levels sign off with (run 19).

Top
---

==========================  ==========  ==========
Top                         Run 16      Run 17
==========================  ==========  ==========
setup WNS, placed           +30.8 ps    +80.9 ps
setup WNS, clock tree       -97.4 ps    +13.2 ps
hold WNS, clock tree        +10.0 ps    +9.9 ps
global-route overflow       n/a         70,284
setup WNS after GR repair   n/a         -4.1 ps
hold buffers at GR repair   n/a         5,338
==========================  ==========  ==========

The global route overflowed 70,284 times, all of it in the band between x = 75 and 225 um and
most of it at x = 135 to 180 um, between the slices' pins and the SRAMs' south edges:

::

   Layer  Resource  Demand   Usage   Overflow
   M2     627856    326332   51.98%  34681
   M3     1211546   626091   51.68%   8234
   M6     726750    366657   50.45%  14871
   Total  6165798   2573301  41.74%  70284
   Tightest area (164.2, 248.5) um: 159% of what detailed routing can fill

The band is 75.6 um tall, and the SRAMs (42 and 46.8 um) left 29 to 33 um at the centre for
every east-west bus, the intake and the pins of slices 1 and 2. The run was stopped before
detailed routing, and the SRAMs moved to the region above the keep-out (run 18).
