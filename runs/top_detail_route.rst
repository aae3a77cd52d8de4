Top detailed route on the new grid
==================================

R45 is the top built by make at commit 7794729 on the views of R44's routed bank. It has the
flow fixes for TS-20 to TS-22 (runs/top_grid_and_test_clocks.rst), and until its route stage it
repeats R43: placement at +7.9 ps, the fabric tree delayed to 763.5 ps against the core tree's
mean of 741.9 ps, 9,492 hold buffers after the tree, and a global route with no overflow (M5 at
36.7%, M6 at 37.6%, M7 at 12.6% of their tracks). After the route stage setup read +12.2 ps, and
hold -26.0 ps at SS and -6.9 ps at FF, since the top's route stage repairs no hold.

Its detailed route at eight threads was stopped during iteration 16, after 3 h 10 min with 509
violations left and a peak of 40.5 GB. From iteration 9 on, each pass took longer while the count
fell by a few percent (the table under R49 below).

R38 ended with no violation in iteration 32, after 2 h 33 min. The router writes its list of
violations only when it ends, so R45's remaining ones were not located from its report. Most of
them were on M2 to M4 (eolKeepOut, shorts and spacing), which points at pin access among dense
cells rather than at the straps on M5 to M7.

Cause
-----

A count of cell area in bins of 4.32 um (flow/cell_density.tcl) on R45's route-stage database shows the spine's middle
packed with scan flops, hold buffers and their logic::

   bin  259.2  155.5 util 1.02  BUFx2_ 46 SDFHx1 30 TIEHIx 10 OAI22x 9
   bin  233.3  129.6 util 0.99  BUFx2_ 34 SDFHx1 25 OA22x2 13 ICGx4_ 9
   bins over 0.9: 42, over 0.8: 187 of 1478

The cells fill 30.6% of the top's rows, and global placement spread them to its target density
of 0.62. The tree's hold repair then added 9,492 buffers beside the registers that they serve, and
the register rows of the response buffers reached 90 to 100%. Commit 9b2d420 places the top at a
density of 0.50.

R49
---

R49 is the top built by make at commit 9b2d420 on the views of R48's bank, filled from its
detailed route (``BANK_FINAL_SOURCE=routed``). Two bins stay over 90% after the tree, and hold
repair took 7,212 buffers::

   bins over 0.9: 2, over 0.8: 23 of 1579

Detailed routing at eight threads ended with no violation in iteration 11, after 1 h 40 min and a
peak of 40.2 GB:

=========  ===================  ===================  ===================
Iteration  R38, violations      R45, violations      R49, violations
=========  ===================  ===================  ===================
0          49,865 (36 min)      57,624 (30 min)      43,238 (31 min)
1          16,471 (41 min)      24,556 (36 min)      12,793 (36 min)
2          not read             26,352               10,991 (16 min)
3          not read             6,279                815 (9 min)
4          1,297 (4 min)        4,019 (6 min)        122 (3 min)
5          not read             2,878                31 (2 min)
7          536 (2 min)          1,855 (3 min)        7
9          333 (3 min)          1,351 (5 min)        6
11         151 (3 min)          852 (9 min)          0, the end
15         32 (2 min)           509 (12 min)
=========  ===================  ===================  ===================

The router numbers its iterations from 0. The spread cost timing before routing and gave it back at the route stage, where setup is
repaired on the global routes. The extracted routes read much slower on the west ports, which
cross a bank column in an M6 band with no buffer:

===========================  ==================  ==================
Report, SS (hold at FF)      R45                 R49
===========================  ==================  ==================
placement, setup             +7.9 ps             -26.9 ps
tree, setup                  -98.0 ps            -136.6 ps
route stage, setup           +12.2 ps            +25.0 ps
route stage, hold            -6.9 ps             -1.4 ps
routed, setup                not routed          -91.8 ps, 281 endpoints
routed, hold                 not routed          -12.0 ps (-37.8 ps at SS)
===========================  ==================  ==================

The worst routed paths run from ``req0_valid`` into ``u_request0.ready`` (-91.8 ps) and from
``cpl0_ready`` into the completion registers (-70.5 ps on 233 endpoints), then through the
request crossbar's first stage (-63.2 ps). The top is filled from its detailed route, with no
ECO, so these figures go to sign-off as they are.
