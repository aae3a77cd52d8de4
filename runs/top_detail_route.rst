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
fell by a few percent. The router numbers its iterations from 0:

=========  ===================  ===================
Iteration  R38, violations      R45, violations
=========  ===================  ===================
0          49,865 (36 min)      57,624 (30 min)
1          16,471 (41 min)      24,556 (36 min)
4          1,297 (4 min)        4,019 (6 min)
7          536 (2 min)          1,855 (3 min)
9          333 (3 min)          1,351 (5 min)
11         151 (3 min)          852 (9 min)
12         94 (3 min)           609 (7 min)
15         32 (2 min)           509 (12 min)
=========  ===================  ===================

R38 ended with no violation in iteration 32, after 2 h 33 min. The router writes its list of
violations only when it ends, so R45's remaining ones were not located. The changes since R38
that add shapes to the top's routing layers are the M5 to M7 straps over each memory in the spine
and their vias, the tie cell at every pin that needs one, and the fabric tree's delay chain. A
run whose detailed route stops after a few iterations and writes its report is the next step, so
that the violations can be placed before the whole route is run again.

The top has therefore not been routed since R38, and its sign-off figures stay those of R38.
