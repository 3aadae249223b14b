Run 23: ECO 1, the doorbell-drop interrupt
==========================================

Run 23 is release 1.1: ECO 1 on the top's 1.0 routed database (run 21's layout as run 22
rebuilt it), which adds interrupt event bit 5, doorbell dropped, to IRQ_STATUS and
IRQ_ENABLE. The 1.0 RTL, bench, flow scripts and configurations are unchanged, and
``make top`` still rebuilds the 1.0 database. The RTL patch (``eco/eco1_rtl.patch``) widens
both registers to six bits, adds the intake's drop pulse as the sixth event and widens the
W1C mask and the two read values. The slice is the 1.0 slice. Every figure below is from
the release run at b0ca9e6 or the record run at 2720550, on the same layout, which
``make eco1`` rebuilt bit for bit three times (synthesized netlist, diff, DEF and GDS).

Netlist diff
------------

The patched copy of the RTL is synthesized with the 1.0 script (47,002 cells against 46,968,
macros and slices aside). Synthesis rebuilds the whole netlist, so a diff by names or
structure would show most of it changed. The layout program's ECO command instead patches
the 1.0 synthesized netlist by function until its registers, blocks and outputs get the new
netlist's signals, keeping every cell that still serves (``flow/eco1_diff.tcl``; the
command's own report is in ``tools/logs/eco1.txt``). Of the 31,138 inputs of registers,
blocks and output ports, 5 get another signal, and the solver proved 5,261 nets equal with
none undecided. The stage's summary:

::

   netlist diff: 15 cells added, 1 removed, 34 nets with other pins

The 15 cells are the two flip-flops u_regs.irq_status[5] and u_regs.irq_enable[5] and 13
gates. The removed gate, u_regs._1932_, drove part of the old interrupt term, whose net a
new inverter now drives. The goals of ``signoff/sac_top-eco1.toml`` come from these
figures: at most 22 cells added (15 and half as much again), at most 60 nets rerouted (34,
six for the new flip-flops' clock leaf, scan enable and scan input, and half as much again)
and no cell moved. They were written before the first sign-off run of the layout, but after
trial runs of the layout stage, whose DEF already showed 42 changed nets, so they are not a
blind forecast.

The same command on the routed database itself was refused, because the new netlist
changes scan_out[0], whose net is under dont_touch. With the scan nets freed, it would have
rewired the 16 slice scan inputs to the top's
ports and turned the 13,893 scan flip-flops back into plain ones, because the synthesized
netlist has no scan. The diff is therefore taken on the synthesized netlists and replayed.

Layout
------

``flow/eco1.tcl`` replays the diff on the routed database with every 1.0 cell locked but
the fill. A 1.0 net is found through its driver. The first replay stopped:

::

   Error: eco1.tcl, 180 driver _10448_ of net _06910_ is not in the database

_10448_ is the synthesized netlist's inverter of the clk-domain reset, which the 1.0 repair
took out when it built the reset's tree of inverter pairs. The stage now follows a missing
buffer or inverter to its input and keeps the polarity. In the second replay the new gates
read the reset from the tree's root, the AO22 of the reset synchronizer's bypass, and were
placed up to 40 um apart (y from 144 to 186 um), since each went to the mean place of what it
joins. Each new cell now reads a 1.0 signal from the copy of the right polarity whose driver
lies nearest, which put all 15 cells within 5 um of each other beside the register file
(``doc/pictures/eco1_cells.png``), and the changed nets fell from 75 to 42.

The two flip-flops went into their chains ahead of their words' bit 4, with no lockup
latch, since both sides are clk flip-flops:

::

   eco: u_regs.irq_enable\[5\]$_SDFFE_PP0P_ stitched ahead of u_regs.irq_enable\[4\]$_SDFFE_PP0P_
   eco: u_regs.irq_status\[5\]$_SDFF_PP0_ stitched ahead of u_regs.irq_status\[4\]$_SDFF_PP0_

The incremental session placed the new cells and routed the changed nets. Its detailed
route left 43 markers after its first pass and none after the second, and took 2.5 s:

::

   [INFO DRT-0199]   Number of violations = 43.
   [INFO DRT-0199]   Number of violations = 0.
   eco: route overflow 0.0 edges 0 violations 0 setup 27.82 hold 23.54 tns 0.0
   eco: fill restored, 35 of 131154 fill cells changed or gave way, 39 placed anew

No timing repair ran, as none was needed, and no 1.0 cell moved. The stage takes about 15 s
at 8 threads, and the whole of ``make eco1`` about 90 s with synthesis and the GDS merge.

Sign-off
--------

``signoff run signoff/sac_top-eco1.toml --record`` at 2720550 wrote the figures to
``signoff.csv`` (SIGNOFF PASS, 30 passed), and ``--release`` at b0ca9e6 gave
``SIGNOFF PASS sac_top-eco1: 31 passed; not applicable: antenna, rebuilt, faults`` (47 minutes at -j 8), with
the record met in all 20 figures. The same release run had passed at 9228ad4, before the
bench steps of the second mutation draw (below) were added. The lines that decided it:

::

   PASS  frozen       7 of 7 items passed
           pass placement: 0 changes
           pass clock_tree: 0 changes
           note: placement: frozen.except allows 1 changes
   PASS  equiv        registers: 13961 of 13961 registers' next states proved equal to the synthesised netlist
   PASS  rtl          registers: 13961 of 13961 registers' next states proved equal to the RTL
   PASS  goals        cells_added: 15 (at most 22); nets_rerouted: 42 (at most 60); cells_moved: 0 (at most 0)
   PASS  levels       sac_slice: build/signoff/release_sac_slice_Y/report.json says PASS
   PASS  slack        hold/shift/FF: 0.001587 ns (at least 0),
                      u_regs.req_wdata[5]$_DFFE_PP_/QN to u_regs.irq_enable[5]$_SDFFE_PP0P_/D

The [frozen] table lists u_regs._1932_ (removed by the diff) and the two new clock sinks
under except, with the reason. The slice's levels check read the slice's 1.0 release report
(201b0ff).

The slimmest margin is that of the new path: hold at FF in the scan modes, where the clock
mux gives the pclk registers clk, from the APB write data to irq_enable[5] is +1.6 ps,
against +2.7 ps on the 1.0 path of the same kind (req_wdata into base_q). It passes, and
was left unrepaired, since a delay cell on it would add a cell and a net for no bar.

Before and after (1.0 from run 22's release report, ECO 1 from the record run; written by
``runs/before_after.py``):

==========================  ============  ==============
Figure                      1.0 (run 22)  ECO 1 (run 23)
==========================  ============  ==============
setup func SS (ps)          +26.6         +26.6
hold func SS (ps)           +23.7         +23.7
setup func FF (ps)          +217.9        +218.3
hold func FF (ps)           +8.1          +8.1
setup mbist SS (ps)         +26.6         +26.6
hold mbist SS (ps)          +23.7         +23.7
setup mbist FF (ps)         +217.9        +218.3
hold mbist FF (ps)          +8.1          +8.1
setup jtag SS (ps)          +26.6         +26.6
hold jtag SS (ps)           +23.7         +23.7
setup jtag FF (ps)          +217.9        +218.3
hold jtag FF (ps)           +8.1          +8.1
setup shift SS (ps)         +465.8        +465.3
hold shift SS (ps)          +23.7         +23.7
setup shift FF (ps)         +692.8        +693.1
hold shift FF (ps)          +2.7          +1.6
setup capture SS (ps)       +465.8        +465.3
hold capture SS (ps)        +23.7         +23.7
setup capture FF (ps)       +692.8        +693.1
hold capture FF (ps)        +2.7          +1.6
synthesis cells             46,968        47,002
placed cells                68,834        68,848
cell area (um2)             10,403.7      10,405.6
wire length (um)            1,204,220     1,204,306
vias                        927,651       927,818
router violations           0             0
DRC violations              0             0
DRC markers in stock rules  193,184       193,196
drop (% of VDD)             1.4666        1.4666
power (mW)                  226.0         226.0
lines covered (%)           99.35         99.35
branches covered (%)        98.70         98.70
mutants caught (%)          93.3          93.3
control mutants caught (%)  90.0          90.0
cells added                 n/a           15
cells removed               n/a           1
cells moved                 n/a           0
nets rerouted               n/a           42
==========================  ============  ==============

The bench
---------

The interrupt steps were written from the interface specification (APB registers) and run
after the regs run, behind a flush and a clk reset (``eco/eco1_bench.patch``), since the
bench check takes at most 12 runs; a first record run with a 13th run failed
``design: bench/runs: 13 runs (at most 12)`` and was stopped. The steps are: a dropped
doorbell sets bit 5; apb_irq with the bit masked and enabled; W1C, a write of 0 and the
unused bits 31:6; a drop in the cycle of the W1C write, whose cycle the bench finds with
reads first (reads miss a drop offered 15 clk cycles after the pclk edge before the setup
phase, and the W1C sweep must keep the bit from that delay on and clear it before); and
rst_n alone in traffic, with an access at the first pclk edge after rst_n rises and
doorbells dropped after the reset. They pass on the RTL, in the bench check, and on the
synthesized and final netlists in the gate-level check (24 of 24).

Each step was seen to fail on a wrong copy of the patched sac_regs.v, and the run fails on
the 1.0 RTL:

=====================================================  ====  ==================================
Wrong RTL                                              Step  First failure
=====================================================  ====  ==================================
bit 5 never set (and the 1.0 RTL)                      1     IRQ_STATUS reads 0, expected 0x20
IRQ_ENABLE bit 5 not written                           2     apb_irq low with bit 5 enabled
apb_irq ignores bit 5                                  2     apb_irq low with bit 5 enabled
W1C ignores bit 5                                      3     IRQ_STATUS after a W1C reads 0x20
clear wins over an event in the same cycle             4     bit 5 is 0 after a drop at delay 15
bit 5 not reset by rst                                 5     IRQ_STATUS after the clk reset 0x20
=====================================================  ====  ==================================

A weakness found there: a clk-side mutant that acts on an access despite the error after a
clk reset still passes, because the pclk side already refuses such accesses, so no wrong
RTL made step 5's "no effect" checks fail. Coverage on the ECO's RTL is 99.35% of lines and
98.70% of branches, and the mutation draw caught 28 of 30 (18 of 20 in control), with the
same four survivors as 1.0 (2, 24, 98, 110) and no new one; the draw put no mutant into the
new logic.

A second mutation draw
----------------------

A second draw for review, ``signoff run signoff/sac_top-eco1.toml --only mutants --seed 1``
on the ECO's RTL, caught 21 of 30 (70%, below the 85% that the sign-off draw must reach; 2
proved equivalent) and 15 of 20 in control (75%). None of its survivors lies in the ECO's
logic. Three runs gained a step each in the ECO's bench patch, and the same draw then caught
24 of 30 (80%) and 16 of 20 (80%):

==========  ==================================================  ==========================================
Survivor    Mutation                                            Outcome
==========  ==================================================  ==========================================
1, 96       the AXI read-error flag of beat 1, or of beat 0,    caught, test=slverr (read errors on one
            stuck at 0                                          beat, each with its interrupt and ERR_SA)
8           slice 2's P3 SA register, bit 17, stuck at 0        caught, test=evict (lookups whose tag has
                                                                bit 11 set); shown on the same bit tied
                                                                low at the slice's output
24          park entry 19's slot need never cleared             caught, test=hot (a replay miss without a
                                                                spare slot at entry 19)
3           intake's old-lookup marks not cleared at the end    argued: the marks are read only while a
            of a command                                        command drains, and a command marks every
                                                                queued entry when it starts
108         slice 2's P1 valid set in reset                     argued: the extra op is a lookup of SA 0
                                                                in an empty cache, which misses with no
                                                                report and writes nothing new
23          park row 69 never offered                           argued: intake parks only while three or
                                                                four rows beyond the reserved ones are
                                                                free, so a row less still leaves enough
111         a probe's write-back match ignored                  argued: it differs only after the
                                                                write-back has finished, when a fetch is
                                                                allowed, and that drop has no fixed cycle
102         park entry write-back index cleared out of reset    argued, as top survivor 24 of the sign-off
                                                                draw (doc/plan.rst)
0, 93       park row grouping at row 204; entry 9's write-back  left: each needs a crafted sequence of the
            valid                                               park table that no run builds yet
2, 14, 31   a tag SRAM wrapper's address bit, the park SRAM's   left: each shows only with a fault in a
            BIST compare, slice 1 lane 0's BIST fail bit        macro that no run injects
==========  ==================================================  ==========================================

The arguments come from reading the RTL; no tool has checked them.

Own and gate-level checks
-------------------------

On the ECO's layout with the 1.0 slices (``make eco1-checks eco1-netlist-checks``):

::

   mode       corner    setup WNS    setup TNS     hold WNS     hold TNS
   func       SS          24.7 ps       0.0 ps      23.6 ps       0.0 ps  pass
   func       FF         215.1 ps       0.0 ps       9.5 ps       0.0 ps  pass
   shift      FF         673.5 ps       0.0 ps       4.1 ps       0.0 ps  pass
   capture    FF         673.5 ps       0.0 ps       4.1 ps       0.0 ps  pass
   clk   all        35360 sinks  insertion    350.7 to    383.2 ps, mean    368.8  skew     32.5 ps
   chains: 16, flip-flops per chain 2213 to 2216, spread 0.14% of the shortest (limit 5%)
   SCAN PASS 16 chains, 17 loads of 2216 cycles, every cell at its described position
   RESET PASS 21 control outputs known in 410 clk cycles after reset
   TAP PASS 102 checks
   MBIST NETLIST PASS top: 27 runs
   MBIST NETLIST PASS slice: 25 runs
   sac_top   68848 cells  SLVT 7.6%  hold buffers 7.27% of cell area  pass
   rail VDD   0.483% + 1.467% at MBIST, 2.437% at 1.25 times  pass

mbist and jtag match func. The flat hold at FF in the scan modes is the same new path, 1.1 ps
below 1.0's 5.2 ps. The chain description is written from the ECO's netlist; ``make
eco1-views`` builds the ECO's hand-off (51 files and two chain descriptions), and its timing
models are within 1.4 ps of flat timing at every port in every mode at SS and FF.

Not run or not checked
----------------------

- The ECO's abstract and views were not tried in a chip route, and no LVS was run from the
  views, as for 1.0.
- No mutant of the sign-off command's draw fell in the new logic, which the hand-made wrong
  copies above stand in for.
