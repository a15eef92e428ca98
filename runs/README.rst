Layout runs
===========

Every run takes ``build/spf_former/synth/synth.v`` through the layout stages with ``make``, with eight router threads (r17 to r21, r36a to r36h2, and r37k1 to r37p2, with four). The netlist is the one with the RTL timing fixes (about 87,000 cells) up to r17, and from r18 on the one with the extra candidates (93,670 cells). Runs r1 to r13 start from commit ``0644b63`` with the layout changes of the working tree at the time, and r14 on from the commit given. r8 and r9 were stopped during routing and are left out.

Setup is given at the aged slow corner and hold at the fast corner. A run that stopped at routing gives the global-route estimate after its repairs, one that reached only global routing (``groute``) the estimate before them, and a run that reached ``finish`` gives timing on extracted parasitics (max rules at slow, min at fast). Overflow is the global router's count of tracks over the adjusted capacity, and DRC is the detailed router's count after its last iteration. Area is the design area with the macros, and utilization is that of the core after detailed placement at routing.

=====  ==========  ===========  ==========  ========  ========  =========  ========  ===  ====================
Run    Date        Commit       Reached     WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Area (mm²) / util.
=====  ==========  ===========  ==========  ========  ========  =========  ========  ===  ====================
r1     2026-12-23  0644b63+     route       -2.665    -2654.6   +0.011     6,865     0    4.21 / 82.1%
r2     2026-12-23  0644b63+     route       -1.539    -30.9     +0.063     6,258     0    4.19 / 81.1%
r3     2026-12-23  0644b63+     finish      -1.423    -317.7    +0.004     6,129     0    not kept
r4     2026-12-23  0644b63+     finish      -2.029    -315.7    +0.012     6,129     0    4.19 / 81.2%
r5     2026-12-23  0644b63+     finish      -2.086    -736.1    +0.048     12,286    0    4.20 / 81.1%
r6     2026-12-23  0644b63+     eco         -0.906    -8.2      +0.067     7,557     0    4.23 / 81.8%
r7     2026-12-23  0644b63+     finish      -1.575    -19.4     +0.043     7,273     0    4.23 / 81.4%
r10    2026-12-23  0644b63+     eco, gds    -0.387    -1.1      +0.069     7,603     0    4.23 / 81.7%
r11    2026-12-24  0644b63+     eco, gds    -0.546    -1.7      +0.069     7,603     0    4.23 / 81.8%
r12    2026-12-24  0644b63+     eco         -0.731    -3.9      +0.069     7,603     0    4.23 / 81.8%
r13    2026-12-24  0644b63+     finish      -0.614    -1.6      +0.046     15,604    0    4.27 / 82.3%
r14    2026-12-24  9c5138a      eco, gds    -0.536    -1.97     +0.112     6,386     0    not read / 81.6%
r15    2026-12-24  97e26c3      eco, gds    +0.111    0.000     +0.097     7,087     0    not read / 81.6%
r17    2026-12-24  4611d6e+     route       not run   not run   not run    13,137    --   4.23 / 82%
r18    2026-12-24  7f044f4+     route       not run   not run   not run    29,673    --   not read
r19    2026-12-24  7f044f4+     route       +0.015    0.000     +0.064     9,201     630  not read
r20    2026-12-24  7f044f4+     eco, gds    -0.363    -2.90     +0.087     9,264     0    4.36 / 81%
r21    2026-12-24  7f044f4+     eco, gds    -0.192    -0.19     +0.095     5,649     0    4.36 / 81%
r22    2026-12-24  c22be2b+     eco         -2.393    -23.05    +0.085     6,080     0    not read
r23    2026-12-24  c22be2b+     eco, gds    +0.079    0.000     +0.100     5,295     0    4.36 / 81%
r24    2026-12-24  c22be2b+     route       -0.157    -0.18     +0.082     5,077     374  not read
r25    2026-12-24  c22be2b+     eco, gds    +0.080    0.000     +0.100     5,295     0    4.36 / 81%
r26    2026-12-24  c22be2b+     eco, gds    +0.079    0.000     +0.100     5,295     0    4.36 / 81%
r27    2026-12-24  0f6750b+     eco, gds    +0.079    0.000     +0.100     5,295     0    4.36 / 81%
r28    2026-12-24  f0f2f6c      route       not run   not run   not run    12,408    --   not read
r30    2026-12-24  76388a1+     eco, gds    +0.079    0.000     +0.100     5,295     0    4.36 / 81%
r31    2026-12-24  76388a1+     eco, gds    +0.089    0.000     +0.099     5,295     0    4.36 / 81%
r32    2026-12-24  c5b90a2      eco, gds    +0.048    0.000     +0.099     13,782    0    not read
r33    2026-12-24  0742689      finish      +0.087    0.000     +0.051     5,425     0    not read
t6     2026-12-24  f68697f+     finish      -0.165    -0.945    +0.049     6,773     0    not read
t7     2026-12-24  f68697f+     finish      -1.405    -7.268    +0.074     11,500    0    not read
t8     2026-12-24  f68697f+     finish      -0.521    -2.558    +0.040     7,938     1    not read
t9     2026-12-24  0490a07      finish      +0.072    0.000     +0.077     9,599     0    not read
t10    2026-12-24  0490a07+     finish      -1.497    -6.590    +0.072     9,111     0    not read
t11    2026-12-24  814e9fc      finish      +0.088    0.000     +0.079     9,599     0    not read
t12    2026-12-24  814e9fc+     finish      -0.179    not read  +0.071     11,946    0    not read
r34    2026-12-24  41e8ccd      finish      +0.243    0.000     +0.056     6,250     0    not read
r34e   2026-12-24  012aece      eco, gds    +0.252    0.000     +0.090     6,250     0    not read
r34f   2026-12-24  3b97829      eco, gds    +0.236    0.000     +0.090     6,250     0    not read
r35    2026-12-24  a4dcb15      eco, gds    +0.231    0.000     +0.090     6,250     0    not read
r36a   2026-12-25  ce2f1d0+     route       +0.286    0.000     +0.076     6,250     0    not read
r36b   2026-12-25  ce2f1d0+     route       +0.286    0.000     +0.076     6,250     0    not read
r36c   2026-12-25  ce2f1d0+     route       +0.286    0.000     +0.076     6,250     0    not read
r36e   2026-12-25  ce2f1d0+     route       +0.286    0.000     +0.076     6,250     0    not read
r36f   2026-12-25  ce2f1d0+     route       +0.286    0.000     +0.076     6,250     0    not read
r36g   2026-12-25  ce2f1d0+     route       +0.037    0.000     +0.095     7,019     0    not read
r36h2  2026-12-25  ce2f1d0+     route       +0.058    0.000     +0.057     12,670    0    not read
r36    2026-12-25  bddf017      eco         +0.180    0.000     +0.091     6,250     0    not read
r36n   2026-12-25  bddf017+     eco         +0.180    0.000     +0.091     6,250     0    not read
r37k1  2026-12-25  400dc30+     route       +0.286    0.000     +0.076     6,250     0    not read
r37k2  2026-12-25  400dc30+     route       +0.286    0.000     +0.076     6,250     0    not read
r37g1  2026-12-25  400dc30+     route       -0.577    -17.671   +0.044     12,345    0    not read
r37o1  2026-12-25  400dc30+     groute      not run   not run   not run    not read  --   not read
r37o2  2026-12-25  400dc30+     groute      -9.640    -482.171  -0.283     15,819    --   not read
r37d1  2026-12-25  400dc30+     route       +0.286    0.000     +0.076     6,250     0    not read
r37p1  2026-12-25  400dc30+     route       +0.286    0.000     +0.076     6,250     0    not read
r37p2  2026-12-25  400dc30+     route       +0.286    0.000     +0.076     6,250     0    not read
r37p   2026-12-25  400dc30+     eco         +0.222    0.000     +0.090     6,250     0    not read
r37q   2026-12-25  400dc30+     eco         +0.230    0.000     +0.090     6,250     0    not read
r37r   2026-12-25  400dc30+     eco         not run   not run   not run    6,250     3    not read
r37s   2026-12-25  400dc30+     eco         +0.229    0.000     +0.090     6,250     0    not read
t13    2026-12-25  e7a8602+     finish      -0.398    -4.214    +0.037     10,109    0    not read
t14    2026-12-25  e7a8602+     finish      -0.247    -0.504    +0.066     10,164    0    not read
t15    2026-12-25  e7a8602+     eco         -0.466    -1.735    +0.080     10,164    0    not read
t16    2026-12-25  e7a8602+     eco         +0.028    0.000     +0.107     10,020    0    not read
t16b   2026-12-25  e7a8602+     eco         -0.142    not kept  +0.103     9,870     0    not read
t17    2026-12-25  e7a8602+     eco         -0.069    not kept  +0.104     9,920     0    not read
t17b   2026-12-25  e7a8602+     eco         -0.307    not kept  +0.104     9,920     0    not read
t18    2026-12-25  e7a8602+     eco         -0.332    not kept  +0.110     10,070    0    not read
t19    2026-12-25  e7a8602+     eco         -0.078    not kept  +0.104     14,147    0    not read
t20    2026-12-25  7323d34      eco         -0.332    -0.989    +0.110     10,070    0    not read
t21    2026-12-25  7323d34+     eco         +0.148    0.000     +0.110     9,747     0    not read
t22    2026-12-25  7323d34+     eco         -0.931    -3.565    +0.108     9,458     0    not read
t23    2026-12-25  7323d34+     eco         +0.021    0.000     +0.111     9,340     0    not read
t24    2026-12-25  7323d34+     eco         -0.015    -0.015    +0.111     10,174    0    not read
t25a   2026-12-25  285a8d0+     trunk pass  not run   not run   not run    6,250     --   not read
t25b   2026-12-25  285a8d0+     trunk pass  not run   not run   not run    6,250     --   not read
t25c   2026-12-25  285a8d0+     trunk pass  not run   not run   not run    6,250     --   not read
t25d   2026-12-25  285a8d0+     trunk pass  not run   not run   not run    6,956     --   not read
t26a   2026-12-25  285a8d0+     trunk pass  not run   not run   not run    5,997     --   not read
t26b   2026-12-25  285a8d0+     trunk pass  not run   not run   not run    12,840    --   not read
t26c   2026-12-25  285a8d0+     trunk pass  not run   not run   not run    7,723     --   not read
t26d   2026-12-25  285a8d0+     trunk pass  not run   not run   not run    6,970     --   not read
t27    2026-12-25  285a8d0+     eco         -0.355    -3.264    +0.105     12,840    0    not read
t28    2026-12-25  285a8d0+     eco         -0.373    -3.928    +0.100     12,840    0    not read
t28a   2026-12-25  285a8d0+     trunk pass  not run   not run   not run    6,250     --   not read
t28b   2026-12-25  285a8d0+     trunk pass  not run   not run   not run    6,250     --   not read
t29    2026-12-25  7323d34+     eco         +0.148    0.000     +0.110     9,747     0    not read
t30    2026-12-25  7323d34+     eco         -0.541    -1.300    +0.102     9,930     0    not read
t31    2026-12-25  7323d34+     eco         +0.078    0.000     +0.105     9,669     0    not read
t32    2026-12-25  7323d34+     eco         -0.373    -0.446    +0.100     10,370    0    not read
t33    2026-12-25  7323d34+     eco         -0.157    -0.627    +0.103     9,396     0    not read
t34    2026-12-25  7323d34+     eco         +0.069    0.000     +0.105     9,669     0    not read
t35    2026-12-25  7323d34+     eco         -0.057    -0.261    +0.105     9,558     0    not read
t36    2026-12-25  7323d34+     eco         +0.433    0.000     +0.106     9,873     0    not read
t37    2026-12-25  f42387a      eco         +0.069    0.000     +0.105     9,669     0    not read
t38    2026-12-25  f42387a+     eco         +0.069    0.000     +0.105     9,669     0    not read
t39    2026-12-25  f42387a+     eco         not run   not run   not run    9,669     --   not read
t40    2026-12-25  db7cff4      eco         +0.119    0.000     +0.105     9,669     0    not read
t41    2026-12-25  a3c080e+     eco         -0.122    -0.281    +0.098     9,752     0    not read
t42    2026-12-25  a3c080e+     eco         -0.142    -0.578    +0.097     7,939     0    not read
t43    2026-12-25  a3c080e+     eco         not run   not run   not run    not read  --   not read
t44    2026-12-25  a3c080e+     eco         -0.666    -5.076    +0.104     9,302     0    not read
t45    2026-12-25  a3c080e+     eco         -0.717    -4.411    +0.116     9,302     0    not read
t46    2026-12-25  42f45f4      eco         +0.138    0.000     +0.106     9,788     0    not read
t47    2026-12-25  42f45f4+     eco         +0.081    0.000     +0.106     9,788     0    not read
t48    2026-12-25  42f45f4+     eco         +0.079    0.000     +0.106     9,788     0    not read
t49    2026-12-25  42f45f4+     eco         -0.175    -0.303    +0.116     13,227    0    not read
t50    2026-12-25  42f45f4+     eco         +0.102    0.000     +0.109     9,788     0    not read
t51    2026-12-25  332eaa2+     eco         -0.441    -2.051    +0.104     10,032    0    not read
t52    2026-12-25  332eaa2+     eco         -0.366    -0.377    +0.107     11,625    0    not read
t53    2026-12-25  f1fdc92+     eco         -0.375    -0.398    +0.107     11,625    --   not read
t54    2026-12-25  f1fdc92+     eco         -1.217    not read  +0.107     11,625    --   not read
t55    2026-12-25  f1fdc92+     eco         -0.346    -0.346    +0.107     11,625    --   not read
t56    2026-12-25  f1fdc92+     eco         +0.018    0.000     +0.106     11,625    --   not read
t57    2026-12-25  b8d7331      eco         +0.118    0.000     +0.106     11,625    0    not read
t58    2026-12-25  23ef9c6      eco         +0.110    0.000     +0.106     11,625    0    not read
t59    2026-12-25  23ef9c6+     eco         -0.433    -1.881    +0.111     9,857     0    not read
t60    2026-12-25  9ec0a3b+     eco         +0.127    0.000     +0.107     11,625    --   not read
t61    2026-12-25  9ec0a3b+     eco         +0.140    0.000     +0.107     11,625    --   not read
t62    2026-12-25  691522b+     eco         +0.081    0.000     +0.109     10,211    0    not read
t63    2026-12-26  f959e4b      eco         +0.110    0.000     +0.106     11,625    0    not read
t64    2026-12-26  f959e4b+     eco         +0.111    0.000     +0.106     11,625    --   not read
t65    2026-12-26  8872abb+     eco         -1.871    -2.492    +0.101     8,209     0    not read
t66    2026-12-26  0ac4ee2      groute      not run   not run   not run    55,709    --   not read
t68    2026-12-26  8872abb+     route       -0.848    -5.300    +0.041     10,410    --   not read
t70    2026-12-26  abc2686+     eco         -1.314    -8.765    +0.101     11,770    0    not read
t71    2026-12-26  abc2686      eco         -2.019    -195.226  +0.098     13,116    0    not read
t72    2026-12-26  5c43dea+     route       -0.449    -10.754   +0.083     19,370    --   not read
t73    2026-12-26  5c43dea+     eco         -0.651    -2.880    +0.097     6,952     0    not read
t74    2026-12-26  8796643      eco         -0.083    -0.347    +0.087     9,543     0    not read
e1     2026-12-26  a5be0ee+     eco         not read  not read  +0.087     9,543     0    not read
e2     2026-12-26  d29a922+     eco         -0.080    -0.283    +0.087     9,543     0    not read
e3     2026-12-26  d29a922+     eco         -0.039    -0.042    +0.087     9,543     0    not read
e4     2026-12-26  d29a922+     eco         -0.095    -0.104    +0.087     9,543     0    not read
e5     2026-12-26  ec2a794+     eco         -0.095    -0.104    +0.087     9,543     0    not read
t75    2026-12-27  dd72641      route       not read  not read  not read   9,744     --   not read
t76    2026-12-27  cd41fb4      eco         -0.203    -0.308    +0.109     9,732     0    not read
e6     2026-12-27  cd41fb4+     eco         -0.102    not read  +0.109     9,732     0    not read
e7     2026-12-27  cd41fb4+     eco         -0.100    not read  +0.109     9,732     0    not read
e8     2026-12-27  4c08cb9+     eco         not read  not read  not read   9,732     0    not read
t77    2026-12-27  4347788      groute      not read  not read  not read   failed    --   not read
t78    2026-12-27  39aa65f      eco         -1.290    -45.917   +0.084     8,017     0    not read
t79    2026-12-27  39aa65f+     place       not run   not run   not run    not run   --   not read
t80    2026-12-27  a268ac8+     groute      not read  not read  not read   failed    --   not read
t81    2026-12-27  41aca24      eco         -1.233    -58.361   not read   not read  0    not read
t84    2026-12-27  6e7b76d      route       -1.219    -64.102   not read   not read  --   not read
t85    2026-12-27  6e7b76d+     eco         -0.243    -0.638    +0.073     17,668    0    not read
e9     2026-12-27  6e7b76d+     eco         -0.316    -0.316    +0.097     17,668    0    not read
s17    2026-12-27  5d6f294      eco         -0.213    not read  +0.084     11,944     26   not read
e10    2026-12-27  e85e35b      eco         -0.195    not read  +0.097     17,668    0    5.70 / 83.2%
s16    2026-12-27  d391b27      eco, gds    -0.100    not read  +0.109     9,732     0    4.38 / 83.1%
e12    2026-12-27  bf56f87      eco         +0.053    0.000     +0.097     17,668    0    not read
e13    2026-12-27  bf56f87+     eco, r2     +0.024    not read  not read   17,668    0    not read
e14    2026-12-27  bf56f87+     eco, r2     +0.084    not read  not read   17,668    0    not read
e15    2026-12-27  30c4012+     eco         -0.192    -0.192    +0.100     17,668    0    not read
s19    2026-12-27  30c4012      eco, gds    +0.053    0.000     +0.097     17,668    0    not read
=====  ==========  ===========  ==========  ========  ========  =========  ========  ===  ====================

The clock and trunk checks ran on the extracted layout from r4 on. Insertion delay and skew are at the slow corner, worst slew over every pin of the tree at any corner, and the clock-pin slew at typical.

=====  =========  =======  ==========  ===============  ================
Run    Insertion  Skew     Tree slew   Clock pins, tt   Trunk exceptions
=====  =========  =======  ==========  ===============  ================
r2     not run    not run  not run     not run          883
r3     not run    not run  not run     not run          943
r4     4.26 ns    0.86 ns  0.70 ns     192 ps           not run
r5     4.52 ns    0.83 ns  0.43 ns     109 ps           982
r6     4.76 ns    1.19 ns  0.45 ns     173 ps           869
r7     4.17 ns    0.48 ns  0.44 ns     140 ps           947
r10    4.39 ns    0.35 ns  0.56 ns     164 ps           976
r11    4.42 ns    0.55 ns  0.43 ns     119 ps           991
r12    4.42 ns    0.75 ns  0.43 ns     119 ps           954
r13    4.42 ns    0.59 ns  0.53 ns     not run          982
r14    4.29 ns    0.68 ns  0.49 ns     129 ps           959
r15    4.13 ns    0.62 ns  0.44 ns     135 ps           1,505
r21    4.51 ns    0.76 ns  0.47 ns     not run          798
r23    4.50 ns    0.61 ns  0.44 ns     114 ps           541
r25    4.57 ns    0.78 ns  0.45 ns     114 ps           517
r26    4.61 ns    0.65 ns  0.48 ns     114 ps           535
r27    4.50 ns    0.62 ns  0.44 ns     114 ps           535
r31    4.48 ns    0.60 ns  0.44 ns     117 ps           582
r32    not run    not run  not run     not run          2,138 (new rule)
r33    4.60 ns    0.65 ns  0.48 ns     117 ps           1,994 (new rule)
t6     5.85 ns    1.42 ns  0.85 ns     not run          269
t7     4.88 ns    1.29 ns  0.51 ns     not run          165
t9     4.66 ns    0.89 ns  0.44 ns     not run          205
t10    4.61 ns    0.86 ns  0.44 ns     not run          219
t11    4.66 ns    0.89 ns  0.44 ns     231 ps           205
t12    4.68 ns    0.88 ns  0.43 ns     206 ps           206
r34    4.33 ns    0.64 ns  0.48 ns     101 ps           934
r34e   4.39 ns    0.47 ns  0.401 ns    101 ps           1,020
r34f   4.39 ns    0.49 ns  0.393 ns    101 ps           977
r35    4.39 ns    0.49 ns  0.393 ns    101 ps           981
r36a   not run    not run  not run     not run          934 (route)
r36b   not run    not run  not run     not run          879 (route)
r36c   not run    not run  not run     not run          511 (route)
r36e   not run    not run  not run     not run          525 (route)
r36f   not run    not run  not run     not run          525 (route)
r36g   not run    not run  not run     not run          505 (route)
r36h2  not run    not run  not run     not run          422 (route)
r36    4.49 ns    0.54 ns  0.397 ns    101 ps           753
r36n   not run    not run  not run     not run          825
t14    not run    not run  not run     not run          90 (finish)
t15    4.39 ns    0.69 ns  0.423 ns    161 ps           110
t16    4.29 ns    0.57 ns  0.457 ns    160 ps           81
t16b   4.31 ns    0.56 ns  0.462 ns    153 ps           107
t17    4.41 ns    0.70 ns  0.433 ns    150 ps           250
t17b   4.42 ns    0.69 ns  0.432 ns    145 ps           258
t18    4.35 ns    0.64 ns  0.426 ns    158 ps           139
t19    4.41 ns    0.76 ns  0.460 ns    161 ps           245
t20    4.35 ns    0.68 ns  0.427 ns    158 ps           127
t21    4.33 ns    0.60 ns  0.420 ns    161 ps           100
t22    4.35 ns    0.64 ns  0.424 ns    152 ps           147
t23    4.32 ns    0.63 ns  0.496 ns    159 ps           90
t24    4.35 ns    0.75 ns  0.446 ns    156 ps           95
t25a   not run    not run  not run     not run          511 (trunk pass)
t25b   not run    not run  not run     not run          525 (trunk pass)
t25c   not run    not run  not run     not run          511 (trunk pass)
t25d   not run    not run  not run     not run          321 (trunk pass)
t26a   not run    not run  not run     not run          402 (trunk pass)
t26b   not run    not run  not run     not run          319 (trunk pass)
t26c   not run    not run  not run     not run          435 (trunk pass)
t26d   not run    not run  not run     not run          367 (trunk pass)
t27    4.54 ns    0.47 ns  0.413 ns    108 ps           1,004
t28    4.59 ns    0.50 ns  0.419 ns    104 ps           810
t28a   not run    not run  not run     not run          521 (trunk pass)
t28b   not run    not run  not run     not run          1,781 (trunk pass)
t29    4.33 ns    0.60 ns  0.420 ns    161 ps           100
t30    4.49 ns    0.76 ns  0.486 ns    161 ps           360
t31    4.28 ns    0.63 ns  0.394 ns    161 ps           132
t32    4.35 ns    0.67 ns  0.409 ns    170 ps           187
t33    4.33 ns    0.71 ns  0.422 ns    161 ps           353
t34    4.27 ns    0.63 ns  0.394 ns    143 ps           142
t35    4.29 ns    0.62 ns  0.389 ns    156 ps           122
t36    4.29 ns    0.69 ns  0.395 ns    147 ps           134
t37    4.28 ns    0.45 ns  0.394 ns    147 ps           204
t38    4.28 ns    0.45 ns  0.396 ns    144 ps           223
t40    4.28 ns    0.45 ns  0.394 ns    147 ps           201
t41    4.02 ns    0.50 ns  0.421 ns    153 ps           1,568
t42    4.02 ns    0.51 ns  0.390 ns    144 ps           2,381
t44    3.85 ns    0.48 ns  0.387 ns    144 ps           209
t45    3.85 ns    0.48 ns  0.387 ns    144 ps           194
t46    3.86 ns    0.46 ns  0.386 ns    150 ps           241
t47    3.88 ns    0.47 ns  0.391 ns    150 ps           465
t48    3.88 ns    0.47 ns  0.363 ns    150 ps           314
t49    3.86 ns    0.46 ns  0.389 ns    143 ps           144
t50    3.86 ns    0.45 ns  0.412 ns    150 ps           424
t51    3.91 ns    0.48 ns  0.386 ns    148 ps           964
t52    3.77 ns    0.45 ns  0.361 ns    146 ps           112
t53    3.77 ns    0.45 ns  0.361 ns    146 ps           106
t54    3.77 ns    0.45 ns  0.361 ns    146 ps           112
t55    3.77 ns    0.45 ns  0.361 ns    146 ps           112
t56    3.77 ns    0.46 ns  0.361 ns    146 ps           103
t57    3.77 ns    0.46 ns  0.361 ns    146 ps           112
t58    3.77 ns    0.46 ns  0.358 ns    146 ps           90
t59    3.78 ns    0.49 ns  0.358 ns    143 ps           170
t60    3.78 ns    0.45 ns  0.357 ns    144 ps           108
t61    3.77 ns    0.45 ns  0.359 ns    145 ps           118
t62    3.79 ns    0.45 ns  0.359 ns    141 ps           298
t63    3.77 ns    0.46 ns  0.358 ns    146 ps           90
t64    3.77 ns    0.46 ns  0.358 ns    146 ps           97
t74    3.88 ns    0.66 ns  0.356 ns    148 ps           1,232
e2     3.88 ns    0.66 ns  0.356 ns    149 ps           1,184
e3     3.79 ns    0.56 ns  0.367 ns    146 ps           814
e4     3.75 ns    0.52 ns  0.369 ns    145 ps           508
e5     3.75 ns    0.52 ns  0.369 ns    145 ps           508
t76    3.75 ns    0.75 ns  0.352 ns    160 ps           339
e6     3.76 ns    0.58 ns  0.352 ns    160 ps           not run
e7     3.78 ns    0.60 ns  0.352 ns    150 ps           493
s16    3.78 ns    0.60 ns  0.352 ns    150 ps           493
s18    3.89 ns    0.69 ns  0.376 ns    141 ps           1,127
e12    3.81 ns    0.65 ns  0.363 ns    not run          not run
e15    3.81 ns    0.60 ns  0.365 ns    not run          not run
s19    3.81 ns    0.65 ns  0.363 ns    142 ps           691
=====  =========  =======  ==========  ===============  ================

r11 is the layout in ``build/spf_former``. r12 took the same routed database through a different ECO, and r13 placed the north and south branch drivers 40 um from their macro rows to spread the trunk's start. Both were discarded (see ``r11.rst``).

Records
-------

- ``r1.rst``: trunk of inverters, and the tree builder's cell families
- ``r2.rst``: the trunk held on met3 and met4 by the router, and the trunk check
- ``r4.rst``: ``test_mode`` paths and antenna repair on the clock
- ``r6.rst``: wire estimates from the extraction rules, and the reset tree
- ``r7.rst``: west branches taken from the trunk
- ``r10.rst``: hand-split reset tree, balanced leaves, and the first ECO
- ``s1.rst``: first whole sign-off run, and the tied ``scan_out`` net
- ``r14.rst``: the second sign-off run (s2) and what it left
- ``r15.rst``: unit reset stages and the registered head lookups, the final layout, and the third sign-off run (s3)
- ``r11.rst``: tree slews in the ECO, and the open items of that layout
- ``r17.rst``: the 56% outline after the extra candidates, channel and margin density caps, the v array's second placement pass, and the unit reset stages moved to their flops (r17 to r21)
- ``r22.rst``: data slew at sign-off and the ``test_mode`` tree, the raw reset, the scan ports' hold, and the second ECO round (r22 to r27)
- ``s4.rst``: the fourth whole sign-off run on r27, its crossing, slew and DRC faults and their fixes (r28, r30, r31)
- ``t6.rst``: the rule that counts nets into clock gates as trunk nets, and the clock tree placed by script (r32, r33, t6 to t12)
- ``rel1.rst``: the release run, ``make signoff`` from a clean checkout of release 1.0, whose layout equals r31
- ``r34.rst``: the trunk rule in the layout's own trunk list, ``pclk`` beside the APB pins, and the clock balanced again in the ECO (r34, ECO attempts a to f, of which e and f are r34e and r34f)
- ``rel11.rst``: the release run of release 1.1, ``make signoff`` from a clean checkout of ``3b97829``, whose layout equals r34f, and the candidate run rel11a
- ``s5.rst``: the whole sign-off run s5 from a clean checkout of ``9c34856`` (layout r35, r34f with a buffer after weak input buffers), which gave ``SIGNOFF PASS``
- ``rel12.rst``: the release-bar run of release 1.2 on the layout of s5, which gave ``SIGNOFF PASS``
- ``r36.rst``: the trunk held as special nets through the signal route (route-stage attempts a to h2, the flow r36 and its ECO without the hold, r36n), taken back after s6, and the ``presetn`` reset select as a cell of its own (p1)
- ``s6.rst``: the whole sign-off run s6 from a clean checkout of ``bddf017``, the flow with the trunk held, which failed ``electrical``
- ``r37.rst``: blockages beside the trunk pins, the clock gates held at size, a density cap at the west corner, and the trunk held outside the west zone with a third ECO round (r37k1 to r37s)
- ``s7.rst``: the whole sign-off run s7 from a clean checkout of ``9616be3`` (layout r37s), which gave ``SIGNOFF PASS``
- ``rel13.rst``: the release-bar run of release 1.3 on the layout of s7, which gave ``SIGNOFF PASS``
- ``s8.rst``: the whole sign-off run s8 from a clean checkout of ``f42387a``, the tree placed by script, which failed ``electrical`` on one scan input by 1.7 ps
- ``s9.rst``: the whole sign-off run s9 from a clean checkout of ``db7cff4`` (release 1.4), which gave ``SIGNOFF PASS``
- ``rel14.rst``: the release-bar run of release 1.4 on the layout of s9
- ``s10.rst``: the whole sign-off run s10 from a clean checkout of ``42f45f4`` (release 1.5, layout t46), which gave ``SIGNOFF PASS``
- ``rel15.rst``: the release-bar run of release 1.5 on the layout of s10
- ``s11.rst``: the whole sign-off run s11 from a clean checkout of ``9ec0a3b`` (release 1.6, layout t58), which gave ``SIGNOFF PASS``
- ``rel16.rst``: the release-bar run of release 1.6 on the layout of s11
- ``s12.rst``: the whole sign-off run s12 from a clean checkout of ``728259e``, main's flow after the review of release 1.6, whose layout equals s11's
- ``t13.rst``: the equivalence job that pairs copied clock gates, and the clock tree placed by script planned and reviewed again, with leaf cells that drive the clock pins themselves (t13 to t24), taken back after t20
- ``t25.rst``: where the router leaves the trunk rule on release 1.3's tree (t25 to t28), and the tree placed by script closed at the clock limits with north regions and delay cells ahead of gate copies (t29 to t39), back in the flow from t37, and the ECO's slew margin after s8 (t40)
- ``t41.rst``: the tree's half and quarter levels split, the gap regions hung from the quarters, and region buffers on the arbiter's and ranker's reset nets (t41 to t52), in the flow from t46
- ``s13.rst``: the whole sign-off run s13 from a clean checkout of ``8796643``, the layout of the lead-limit and table-port mends and the new power grid (t74)
- ``t65.rst``: the power grid on release 1.6's netlist (t65), the placement of the mended netlist (t66 to t69), and the layouts of the mended RTL (t70 to t74)
- ``e1.rst``: the ECO run again on s13's finished layout, with the late-only round in shift mode, the clock pins' sizing limit, and the taps ahead of the latest groups sized up (e1 to e4)
- ``s14.rst``: the whole sign-off run s14 from a clean checkout of ``ec2a794`` (layout e4), which failed ``electrical`` on one net, and the fourth ECO round that mends it (e5)
- ``s15.rst``: the whole sign-off run s15 from a clean checkout of ``ad1b3b6`` (layout e5), which gave ``SIGNOFF PASS``
- ``s16.rst``: the whole sign-off run s16 from a clean checkout of ``d391b27`` (layout t76 with the ECO of e7's scripts), which gave ``SIGNOFF PASS``
- ``t77.rst``: the layouts of the kept link positions (t77 to t85), the whole sign-off run s17 (stopped in the ECO), the sign-off run s18 on e10, the placer's timing aims (t79, t80), the strip under the south row (t81, t84), the late-only setup repair (e8) and the displaced delay cells of the ECO (e9)
- ``e12.rst``: the bridge's reset gate moved beside its flops in the ECO, and the capture delay pass (e12), displaced delay cells kept (e13) or placed in the nearest gap (e14, e15), and the whole sign-off run s19 of ``30c4012``, which gave ``SIGNOFF PASS``
- ``t75.rst``: the layouts of the lead limit from tags (t75, stopped in detailed routing, and t76), and the ECO's shorter delay cell, later balance, capture delays and gate split (e6, e7)
- ``t53.rst``: setup margin in the ECO for t52's tree, with no delay cell that leaves a launched path short and sizing in place on the extracted wires, and the inner tree nets held to 0.36 ns (t53 to t58), in the flow from t57, t49's reset trees again (t59), the west zone again (t60, t61), taps held at size (t62), and the review's fixes (t63, t64)
- ``t1.rst``: the clock trunk rule, sorted by kind and level, and five attempts (t1 to t5, r21 to r23)
