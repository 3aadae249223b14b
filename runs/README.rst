Runs
====

One row for each run that reached a stage. Timing is at SS with 5% OCV derates and the
specification's uncertainty, with ideal clocks before the clock tree; hold is not repaired
before the clock tree. Cells are synthesis counts. Area is standard-cell area in um2 at
the stage reached, macros and slices aside. A record beside this table covers each run
that decided something.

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
===  =========  ===================  =======  ========  ========  =========  =========  ====  ======  ======

\* a trial global route outside the flow, on run 02's placement.
