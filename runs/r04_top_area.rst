Run 04: the top after removing duplicated state
===============================================

Run 03's top synthesized to 54,975 logic cells (buffers and ties aside), over the 54,000
that the sign-off size check allows for the 36,000 planned. Its largest parts were the park
table (16,156), intake (12,304), the merge (12,142) and the AXI manager (7,097). Reading
them showed state held twice and wide registers that load seldom but cost an enable mux
on every bit:

- the AXI manager kept its own copy of all 32 fetch slots' SAs, which the park table holds;
- intake kept per-slice records of the last two dispatched SAs, which its dispatch window
  already holds;
- the park table counted each list's requests, although a list's tail row marks its end;
- slot and entry SAs, queue payloads and the AXI address and data holding registers were
  enabled flops.

The copies were removed and the seldom-loaded registers were put behind clock gates. Every
bench run gave the same figures, step cycles and transaction counts before and after, on
seeds 1 to 12. The top was then placed and globally routed again (RTL of commit 84a6870).

============================  ========  ========  ==========
Top                           Run 03    Run 04    Change
============================  ========  ========  ==========
logic cells (synthesis)       54,975    46,893    -14.7%
flip-flops                    14,991    13,958    -6.9%
placed WNS, SS (ps)           +19.6     +23.9
placed TNS (ns)               0         0
placed hold WNS (ps)          +12.4     +9.4
SLVT share                    8.2%      14.4%
global-route overflow         4,315     10,871
global-route WNS (ps)         -146.7    -270.8
global-route TNS (ns)         -3.7      -18.3
============================  ========  ========  ==========

The sign-off size check now passes (47,076 cells synthesized). The global route got worse:
its overflow is at the north edge again (tightest at (185.8, 273.6) um, AXI pins in a
channel), and its worst path now starts at slice 0's response data, whose output in the
slice view takes 500 ps into 20 fF with a 336 ps slew before the wire to the first merge
register. The slice's outputs need strong buffers at its pins, and the AXI pins need to
spread over the slices on M7; both are for the first routed pass.
