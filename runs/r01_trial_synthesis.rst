Run 01: trial synthesis of the slice and the choice of WB_DEPTH
===============================================================

The slice was synthesized alone at the SS corner with RVT, LVT and SLVT cells and the
fakeram views, at a 1.0 ns clock, with each unit's hierarchy kept, for each allowed
write-back depth. Counts include the six SRAM wrappers and their collars.

=======================  ========  ========  ========
Unit                     WB 1      WB 2      WB 3
=======================  ========  ========  ========
sac_slice_wb             2,204     3,960     5,782
sac_slice_rmw            3,421     3,421     3,421
sac_slice_tag            3,624     3,624     3,624
sac_slice_data           1,026     1,026     1,026
sac_slice_ctl            645       645       645
wrappers and collars     1,521     1,521     1,521
slice total              12,426    14,275    15,931
=======================  ========  ========  ========

The plan sized the slice at 24,000 cells. Every depth falls short of it, because the
context state is held in the data SRAMs and the pipeline holds only two 512-bit stages
besides the write-back entries. Depth 3 comes nearest and is chosen; the specification
restates the slice's planned size from this run, and no logic is added to approach the
plan.

The synthesis estimate met 1.0 ns with 3 ps to spare at depth 2. The longest path runs
from the P4 forwarding select through the 64-bit byte-count adder into P4.
