Run 18: the top's SRAMs at the top of the region
================================================

Run 18 placed the fill buffer at the top of the region above the keep-out, against slice 1's
west side and under the band, and the park SRAM below it, both facing west. The slice is run
17's.

==========================  ==========  ==========
Top                         Run 17      Run 18
==========================  ==========  ==========
setup WNS, placed           +80.9 ps    +81.8 ps
setup WNS, clock tree       +13.2 ps    +7.4 ps
global-route overflow       70,284      2,690
overflow after GR repair    n/a         5,220
setup WNS after GR repair   -4.1 ps     -125.2 ps
==========================  ==========  ==========

The band was clear, and the overflow gathered at the corner of slice 0 and the band, where the
region's logic reached the band through the 16 um between slice 0 and the fill buffer
(tightest area (68.4, 177.8) um, 147% of what detailed routing can fill). Timing fell to -125
ps on the second global route after repair, on the detours around it. The run was stopped in
detailed routing, and the SRAMs moved to the bottom of the region, so that its upper 46 um
stays in rows that open into the band (run 19).
