Run 16: the slice sized for its routed cells, and the new outline placed
========================================================================

Run 16 took up the new floorplan: the slices along the south edge, placed MX with their pins
north, slice 0 west of the keep-out and slices 1 to 3 east of it, and the band along the north
edge. The slice was sized for 54% of its routed cells, with an M5 pair at each end of the logic
column's rows, and its abstract now carries the cuts near its edges. Shift mode no longer holds
scan_en. Two slices and one top were built; neither top went past the clock tree.

Slice
-----

The slice's core is sized for the scan netlist's cells (3,059.9 um2) grown by g, at 54%.

==========================  ==========  ==========  ==========
Slice                       Run 15      g = 1.10    g = 1.12
==========================  ==========  ==========  ==========
core width                  64.314 um   67.5 um     68.148 um
die area                    11,537 um2  12,105 um2  12,221 um2
routed cells                3,422 um2   3,441 um2   3,450 um2
utilization, routed         60.38%      55.18%      54.33%
setup WNS at SS, flow       +48.3 ps    +73.0 ps    +51.5 ps
hold WNS at FF, flow        +10.3 ps    +13.1 ps    +7.0 ps
router markers              0           0           0
==========================  ==========  ==========  ==========

At 67.5 um the routed cells grew 12.5% over the scan netlist, against 9.5% for run 13's trial
at 67.716 um, so the window of 53% to 55% needed g = 1.12. The growth depends on the width and
on the placement, so it is a measured figure, not a rule. Over the core less the SRAMs and their
halos (1.08 um, about 620 um2) the same slice fills about 60%, and 54% on that measure would
need a die of about 12,860 um2, over the goal of 12,250 um2.

Top
---

The first placement read -13.3 ps at SS. The worst path ran from scan_in[9], whose pin stands
under slice 2, to a merge register: the pin's buffer had gone to the nearest row along the
south edge, at (121.18, 0), 115 um from the pin, and drove 315 ps of estimated wire with 952 ps
of slew. Each scan port's buffer now stands in the band's first row straight above its pin,
and the port's net takes no further buffer. Placement then read +30.8 ps.

After the clock tree the flow read -97.4 ps and -7.98 ns of TNS:

::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_regs.req_wdata[17]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by pclk)
                         400.0  820.3 v input external delay
   ... 12 inverters ...
                               1056.7   data arrival time
                                959.3   data required time
                                -97.4   slack (VIOLATED)

   Startpoint: scan_lockup_11_exit (negative level-sensitive latch clocked by clk)
   Endpoint: u_slice2 (rising edge-triggered flip-flop clocked by clk)
                                -15.7   slack (VIOLATED)

The flow frees scan_en so that its tree gets a port buffer, slew repair and hold repair, and
had left it the functional modes' 400 ps input delay at 1 GHz. The tester changes scan_en at
100 MHz with a 4 ns budget, which shift mode now times, so the flow's stages time it with no
outside delay at the core clock instead. The second path is the half cycle from a chain's exit
latch into its slice: the latch stood beside the chain's last flip-flop, up to 75 um from the
slice's pin, and now stands at the pin. Both fixes went into run 17.

Unchecked
---------

No sign-off ran on run 16's layouts. A sign-off run of the slice with g = 1.12 was stopped
after its routing check passed, because run 17 changed the slice's scan_en timing.
