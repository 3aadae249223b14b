Run 20: M7 pairs clear of the slices' edges
===========================================

Run 20 started the M7 pairs 4.752 um past each 5.4 um step, at least 0.42 um clear of every
slice edge, and the power stage was made to stop if an M7 strap crossed one. It routed with
setup +22.5 ps and hold +10.0 ps after the route stage's repair, and the router's check again
listed 528 cut-spacing faults on V6, now 0.4 to 1 um inside slice 0's and slice 3's east edges
and slice 1's west edge:

::

   violation type: Cut Spacing
     srcs: net:VDD
     bbox = (70.7670, 1.9080) - (70.7940, 1.9400) on Layer V6
   violation type: Metal Spacing
     srcs: net:VSS inst:u_slice1
     bbox = (123.6370, 82.7640) - (123.8240, 82.8080) on Layer M6

The cause was not the M7 pairs but the top's own M5 and M6 straps, which ran into the micron
that the slice abstract leaves open along each edge, and met the M7 pairs there with vias 86
and 204 nm wide, side by side. The power stage's check now also stops on any grid shape below
M7 inside a slice; on run 20's floorplan it lists them:

::

   grid shapes over slice edges or inside slices: {VDD on M5 at 352.212 1.86 in u_slice3}
   {VDD on M5 at 71.412 1.86 in u_slice0} {VDD on M6 at 351.508 1.86 in u_slice3} ...

The slices' west and east strips are now closed below M7, as the south strip was, and the run
was stopped in the ECO; run 21 is built with both changes.
