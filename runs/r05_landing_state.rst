Run 05: both levels at the RTL that the mutation check can read
===============================================================

Two RTL rewrites, each proved equal to the code it replaced by equivalence on the RTL,
made the sign-off command's mutation check run on this design (commit 06826db). Intake's
tracker function became automatic: as a static function called from several processes it
was read as shared registers with several drivers, and the mutated design did not build.
The slice's tag state bits are now written through shifted masks: a variable part-select
write had been read as a negative-offset select, which the bench's simulator took wrongly,
so no set but set 0 kept its state in the mutated design. The slice was rebuilt with the
second change, and both levels were placed and the top globally routed again.

==========  ========  ==========  ========  ========  =========  =====  ===========
Level       Cells     Flip-flops  WNS ps    TNS ns    Hold ps    SLVT   GR overflow
==========  ========  ==========  ========  ========  =========  =====  ===========
sac_slice   17,701    5,383       +85.2     0         -9.9       0.3%   n/a
sac_top     47,094    13,958      +40.2     0         +8.4       10.1%  6,242
==========  ========  ==========  ========  ========  =========  =====  ===========

Timing is at SS after detailed placement with ideal clocks; the top's global route gives
-249.2 ps and -9.9 ns on its wires, with the same two causes as in run 04: AXI pins
crowding a channel on the north edge (tightest at (200.6, 274.7) um), and slice 0's weakly
driven response outputs. These are the figures the README reports.
