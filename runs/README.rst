Runs
====

One row for each run that reached a stage. Timing is at SS with 5% OCV derates and the
specification's uncertainty, with ideal clocks before the clock tree; hold is not repaired
before the clock tree, and with the tree propagated after it, both corners repaired. Routed
figures are the flow's own, on its extracted wires, unless the stage says sign-off; the
sign-off figures of the last run are in ``signoff.csv``, and those of earlier runs in their
records. Cells are synthesis counts.
Overflow is the global route's, in tracks, and DRC the router's markers at the end. Area is
standard-cell area in um2 at the stage reached, macros, slices and fill aside. A record
beside this table covers each run that decided something.

===  =========  ===================  =======  ========  ========  =========  =========  ====  ======  ======
Run  Level      Stage reached        Cells    WNS ps    TNS ns    Hold ps    Overflow   DRC   Area    Record
===  =========  ===================  =======  ========  ========  =========  =========  ====  ======  ======
01   sac_slice  synthesis, depth 1   12,426   n/a       n/a       n/a        n/a        n/a   n/a     r01
01   sac_slice  synthesis, depth 2   14,275   +3 est.   n/a       n/a        n/a        n/a   n/a     r01
01   sac_slice  synthesis, depth 3   15,931   n/a       n/a       n/a        n/a        n/a   n/a     r01
02   sac_slice  detailed placement   15,894   +61.5     0         -9.2       n/a        n/a   n/a     r02
02   sac_top    detailed placement   68,098   -162.0    -81.9     -8.2       108,346 *  n/a   n/a     r02
03   sac_slice  detailed placement   17,733   +93.0     0         -9.4       n/a        n/a   3,221   r03
03   sac_top    detailed placement   55,155   +19.6     0         +12.4      n/a        n/a   10,658  r03
03   sac_top    global route         55,155   -146.7    -3.7      +5.5       4,315      n/a   10,658  r03
04   sac_top    detailed placement   47,082   +23.9     0         +9.4       n/a        n/a   9,750   r04
04   sac_top    global route         47,082   -270.8    -18.3     +4.8       10,871     n/a   9,750   r04
05   sac_slice  detailed placement   17,701   +85.2     0         -9.9       n/a        n/a   3,228   r05
05   sac_top    detailed placement   47,094   +40.2     0         +8.4       n/a        n/a   9,692   r05
05   sac_top    global route         47,094   -249.2    -9.9      +4.8       6,242      n/a   9,692   r05
06   sac_slice  routed, extracted    17,701   +59.5     0         +9.0       0          0     3,391   r06
06   sac_top    clock tree           47,075   +18.2     0         +10.0      20,846     n/a   n/a     r06
07   sac_top    global route, trial  47,075   -103.3    -0.6      -1.4       645        n/a   n/a     r07
08   sac_slice  routed, extracted    17,865   +51.2     0         +7.4       0          0     3,433   r08
08   sac_top    routed, extracted    48,544   +15.3     0         +6.9       412        48    10,528  r08
09   sac_slice  routed, sign-off     17,871   +53.0     0         +9.4       0          0     3,422   r09
09   sac_top    routed, extracted    48,710   +9.9      0         +6.8       624        69    10,210  r09
10   sac_slice  routed, sign-off     17,871   +53.0     0         +9.4       0          0     3,422   r10
10   sac_top    routed, sign-off     48,710   +17.8     0         -6.4       543        0     10,336  r10
11   sac_slice  routed, sign-off     17,871   +53.0     0         +9.4       0          0     3,422   r11
11   sac_top    routed, sign-off     48,710   +26.3     0         +7.1       435        0     10,314  r11
12   sac_slice  routed, sign-off     17,871   +53.0     0         +9.4       0          0     3,422   r12
12   sac_top    routed, sign-off     48,710   +31.3     0         +10.1      1,792      0     10,478  r12
13   sac_slice  routed, sign-off     17,871   +53.0     0         +9.4       0          0     3,422   r13
13   sac_top    routed, extracted    48,704   +15.7     0         +6.1       217        0     n/a     r13
14   sac_slice  routed, extracted    17,871   +29.5     0         +11.7      0          0     n/a     r14
14   sac_top    routed, extracted    48,704   +20.6     0         +9.2       128        0     n/a     r14
15   sac_slice  routed, sign-off     17,865   +53.0     0         +9.4       0          0     3,422   r15
15   sac_top    routed, sign-off     48,704   +26.0     0         +9.9       109        0     10,371  r15
16   sac_slice  routed, extracted    17,871   +73.0     0         +13.1      0          0     3,441   r16
16   sac_slice  routed, extracted    17,871   +51.5     0         +7.0       0          0     3,450   r16
16   sac_top    clock tree           47,032   -97.4     -7.98     +10.0      n/a        n/a   n/a     r16
17   sac_slice  routed, extracted    17,871   +47.5     0         +10.8      0          0     3,440   r17
17   sac_top    global route         46,974   -4.1      n/a       n/a        70,284     n/a   n/a     r17
18   sac_top    global route         46,974   -125.2    -0.64     +3.7       2,690      n/a   n/a     r18
19   sac_top    routed, extracted    46,974   +33.5     0         +9.0       2,740      528   10,543  r19
20   sac_top    routed, extracted    46,974   +22.5     0         +10.0      3,916      528   n/a     r20
21   sac_slice  routed, sign-off     17,865   +52.6     0         +10.0      0          0     3,440   r21
21   sac_top    routed, sign-off     46,974   +26.6     0         +2.7       3,041      n/a   10,404  r21
22   sac_slice  routed, sign-off     17,865   +52.6     0         +10.0      0          0     3,440   r22
22   sac_top    routed, sign-off     46,974   +26.6     0         +2.7       3,041      0     10,404  r22
23   sac_top    ECO 1, sign-off      47,002   +26.6     0         +1.6       0 **       0     10,406  r23
24   sac_slice  routed, sign-off     17,865   +52.6     0         +10.0      89         0     3,440   r24
24   sac_top    routed, sign-off     48,376   +27.7     0         +1.2       5,775      0     10,784  r24
===  =========  ===================  =======  ========  ========  =========  =========  ====  ======  ======

\* a trial global route outside the flow, on run 02's placement.
\** the incremental global route of the ECO's changed nets, on run 21's routed top.
