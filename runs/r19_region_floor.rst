Run 19: the top's SRAMs on the keep-out, routed
===============================================

Run 19 stood the park SRAM on the keep-out's halo against slice 1's west side and the fill
buffer on it, both facing west, so that the region's upper 46 um stays in rows that open into
the band. The slice is run 17's. The top was routed to GDS.

==============================  ==========  ==========
Top                             Run 18      Run 19
==============================  ==========  ==========
global-route overflow           2,690       2,740
overflow after GR repair        5,220       6,599
setup WNS after GR repair       -125.2 ps   -40.8 ps
router faults, first pass       n/a         11,480
router faults, last pass        n/a         0
setup WNS at SS, flow final     n/a         +33.5 ps
hold WNS at FF, flow final      n/a         +9.0 ps
==============================  ==========  ==========

The overflow now lay along the top of the region and the band's bottom strip between x = 60 and
160 um, where the region's buses meet the pins of slices 0 and 1; the router cleared it (its
faults fell from 11,480 to 0 in eight passes, run 15's from 14,983 in ten).

The power grid's check, though, listed 528 cut-spacing faults on V6 at the west edges of slices
0 and 3 and the east edges of slices 1 and 2:

::

   violation type: Cut Spacing
     srcs: net:VDD
     bbox = (3.0200, 82.9000) - (3.0520, 82.9080) on Layer V6

At each of those edges an M7 pair of the die grid (at 2.16 um past each 5.4 um step) crossed
the slice's edge, and the via arrays that joined it to M6 there were cut into pieces 48 to 461
nm wide that stood 8 nm apart. Run 20 moved the M7 pairs clear of every slice edge.
