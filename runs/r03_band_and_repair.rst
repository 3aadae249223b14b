Run 03: band height from the global route, and setup repair after placement
===========================================================================

Both levels were placed again with write-back depth 3 and the fixes of run 02 (RTL of
commit f5b3dc4), first with the flow as it stood (75 um band, no setup repair), then
with two changes tried side by side in copies of the flow: a 100 um band, and
``repair_timing -setup`` after detailed placement. Both changes were kept.

The top's worst path at 75 um without repair ran from a lookup queue's tracking state
through the dispatch choice into the queue shift (``u_intake.queue_track`` to
``u_intake.queue_sa``, -340 ps, 25 levels). A trial global route of that placement
overflowed 189,224 times; the congestion report put the tightest places at the two
mouths of the passage above the keep-out ((119.7, 39.9) and (79.2, 39.9) um) and along
the AXI write data near x = 217 um. The passage carries every signal between the region
west of the keep-out (slice 0's side) and the rest, so its height sets the band.

================================  ==========  ==========  ===========  ===========
Top, SS, ideal clocks             WNS (ps)    TNS (ns)    GR overflow  Die (um)
================================  ==========  ==========  ===========  ===========
75 um band, no setup repair       -340.0      -305.9      189,224      354.6 x 253.3
100 um band, no setup repair      -455.0      -341.7      20,042       389.7 x 278.4
75 um band, setup repair          +19.0       0           n/a          354.6 x 253.3
100 um band, setup repair         +19.6       0           4,315        389.7 x 278.4
================================  ==========  ==========  ===========  ===========

Results of the kept flow (100 um band, setup repair):

==========  ========  ==========  ========  =========  =========  =====  ====================
Level       Cells     Flip-flops  WNS (ps)  TNS (ns)   Hold (ps)  SLVT   Utilization
==========  ========  ==========  ========  =========  =========  =====  ====================
sac_slice   17,733    5,383       +93.0     0          -9.4       0.6%   54% at floorplan
sac_top     55,155    14,991      +19.6     0          +12.4      8.2%   54% of the die
==========  ========  ==========  ========  =========  =========  =====  ====================

Cell counts are synthesis counts; hold is before the clock tree and its repair.

The global route of the kept top (``make route-trial``) overflows 4,315 times, 3.7% of
the die above capacity, tightest at (200.6, 274.7) um on the north edge, where AXI pins
crowd a channel between slices. With wire parasitics from that route the worst setup path
is -146.7 ps (TNS -3.7 ns): slice 0's ``rsp_valid`` fans out to the 547 AND gates of the
first merge register (276 ps clock to output in the slice view, then 42 loads). Not yet
done: the slice can send zeros when it has no response, so that the merge needs no AND
with the valid bit, and the AXI pins can spread over the slices on M7. Both belong to the
first routed pass.
