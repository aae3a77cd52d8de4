Runs
====

Each row is a run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C) with
5% derates, 10% on the macros, 35 ps setup and 8 ps hold uncertainty, with ideal clocks before the
clock tree and estimated wires before routing. Hold is at the fast corner.

===  ==============================  =========  =========  ===========  ============  ========  =======  ==============================
Run  Level and change                Stage      Setup WNS  Setup TNS    Hold WNS      Overflow  DRC      Area and utilization
===  ==============================  =========  =========  ===========  ============  ========  =======  ==============================
R1   bank, EVICT_DEPTH 1, 2 and 4    synthesis  n/a        n/a          n/a           not run   not run  57,234 / 59,774 / 63,145 cells
R2   bank, outline 110.592 x 190.08  placement  +61.5 ps   0            -5.6 ps       not run   not run  73.0%
R3   bank, outline 169.344 x 190.08  placement  -3.0 ps    small        not measured  not run   not run  47.8%
R4   top, die 279.936 x 389.34       placement  -44.8 ps   -2,882.6 ps  not measured  not run   not run  48,106 cells
R5   bank at commit 9710481          placement  -1.9 ps    -3.9 ps      -5.6 ps       not run   not run  51.5%, 66,164 cells
R6   bank at commit eb9e3e7          placement  -58.5 ps   -522.5 ps    -6.1 ps       not run   not run  51.6%, 66,086 cells
R7   bank with scan, 169.344 um      placement  -52.5 ps   -437.1 ps    -0.7 ps       not run   not run  55.0%, 66,086 cells
R8   top with scan, die 397.44 um    placement  -41.6 ps   -168.4 ps    -9.3 ps       not run   not run  51,980 cells
R9   bank R7, five clock trees       tree       -229.9 ps  see record   not read      stopped   not run  as R7
R10  top R8 on the placed bank view  tree       -15.2 ns   see record   not read      not run   not run  1,261 delay buffers
R11  bank at commit 37c55b8          placement  +2.0 ps    0            -0.7 ps       not run   not run  50.9%, 70,114 cells
R12  bank R11                        tree       -258.8 ps  -68,626 ps   -53.2 ps      not run   not run  8,517 hold buffers
R13  top, die 435.456 x 389.34 um    placement  stopped    stopped      stopped       not run   not run  52,807 cells
R14  bank R12, memories stacked      global     not read   not read     not read      12,312    not run  as R12
R15  bank, memories at the edges     placement  -0.3 ps    -0.3 ps      -2.3 ps       not run   not run  50.6%, 70,114 cells
R16  bank R15                        tree       -240.3 ps  -78,868 ps   -42.3 ps      not run   not run  8,260 hold buffers
R17  bank R16                        global     -523.0 ps  -147,960 ps  -105.3 ps     3         not run  54%
R18  bank R17, hold repair           stopped    not read   not read     not read      3         not run  as R17
R19  bank with collar registers      placement  -1.6 ps    -1.6 ps      -4.1 ps       not run   not run  72,076 cells
R20  bank R19, register groups       tree       -258.9 ps  -81,891 ps   +9.5 ps       not run   not run  55%, 7,930 hold buffers
R21  bank R20                        global     -317.9 ps  -134,270 ps  +4.1 ps       0         not run  as R20, 13 hold buffers
R22  top on R20's view               placement  -63.6 ps   -335.5 ps    -9.1 ps       not run   not run  4,803 cells moved off banks
R23  top, south channel blocked      tree       -356.0 ps  -21,910 ps   -34.1 ps      not run   not run  10,731 hold buffers
R24  bank at commit 90d047f          placement  -33.8 ps   -16,450 ps   -3.1 ps       not run   not run  76,161 cells
R25  bank R24                        tree       -150.5 ps  -120,663 ps  +9.1 ps       not run   not run  7,731 hold buffers
R26  bank R25, routed, signed        sign-off   -184.5 ps  -189,100 ps  met           0         0        56%, 20 of 34 checks pass
R27  bank at commit 8ddf390          sign-off   -102.4 ps  -80,640 ps   met           0         0        77,201 cells, 22 of 34 checks pass
R28  top on R25's view               tree       -727.7 ps  -333,170 ps  -1.5 ps       stopped   not run  56,405 cells, 8,671 hold buffers
R29  top, spine 91.584 um            global     -67.1 ps   -9,438 ps    -39.4 ps      223,670   not run  56,405 cells, one iteration
R30  bank at commit a780a2e          tree       -62.0 ps   -16,573 ps   +9.5 ps       not run   not run  75,958 cells
R31  top on R27's routed views       global     -3.21 ns   -1,278 ns    -34.0 ps      184,410   not run  56,405 cells, 50 iterations
R32  bank at commit 62863fa          tree       -151.0 ps  -73,199 ps   +9.6 ps       not run   not run  75,506 cells
R33  bank R32, routed, signed        sign-off   -213.4 ps  -97,300 ps   -4.2 ps       0         0        56.5%, 23 of 34 checks pass
R34  top, band pins                  placement  -286.2 ps  -18,250 ps   -48.1 ps      not run   not run  58,778 cells
R35  top R34, no rows below banks    tree       -119.0 ps  -26,405 ps   -68.5 ps      209,871   not run  57,433 cells, 9,982 hold buffers
R36  bank at commit cb9c0f3          tree       -0.7 ps    -1.0 ps      +9.6 ps       not run   not run  76,282 cells
R37  bank R36, routed, signed        sign-off   -201.8 ps  -20,175 ps   -95.8 ps      0         0        55.07%, 23 of 34 checks pass
R38  top, default vias marked        sign-off   -363.9 ps  -35,710 ps   -13.6 ps      0         0        52,875 cells, 16 of 25 checks pass
R39  bank R36, clock nets first      sign-off   -90.5 ps   -6,874 ps    -0.3 ps       0         0        55.06%, 19 of 26 checks pass
R40  bank at commit 502e5b1          global     -39.0 ps   -2,997 ps    +3.0 ps       0         not run  76,706 cells, stopped in detail
R41  bank at commit 30ea016          sign-off   -8.3 ps    -33 ps       -13.0 ps      0         0        55.29%, 18 of 26 checks pass
R42  top on R39's views, new grid    global     -418.9 ps  -1,122 ps    -0.8 ps       0         not run  reset path, 9,065 hold buffers
R43  top on R41's views, by make     route      +3.6 ps    0            -8.9 ps       0         not run  9,617 hold buffers
R44  bank at commit 5212cbd          sign-off   -21.8 ps   -80 ps       -9.9 ps       0         0        55.08%, 20 of 26 checks pass
R45  top on R44's views, by make     detail     +12.2 ps   0            -6.9 ps       0         not run  stopped with 509 router violations
R46  bank at commit a22b32c          route      +18.4 ps   0            -2.2 ps       0         not run  77,993 cells, 48.0% placed
R47  bank at commit 5e51ad5          route      -147.9 ps  -4,396 ps    -12.0 ps      0         not run  77,692 cells, slew margins
R48  bank at commit 6e0db85          sign-off   -30.5 ps   -391 ps      -7.2 ps       0         not run  51.11%, 8 of 13 checks pass
R49  top on R48's views, by make     sign-off   -95.7 ps   -14,230 ps   -9.9 ps       0         0        53,253 cells, 17 checks pass
R50  bank R48 through the ECO        sign-off   -7.5 ps    -34 ps       met           0         0        17 checks pass, run cut short
R51  bank R48, ECO setup margin      sign-off   +13.4 ps   0            +3.3 ps       0         0        51.15%, 26 checks pass
R52  top on R51's views, pin bufs    sign-off   -97.6 ps   -26,620 ps   -4.1 ps       0         0        17 checks pass, no DRC run
R53  bank R48, ECO slew sizing       sign-off   +13.7 ps   0            +3.1 ps       0         0        51.15%, 27 checks pass
R54  top on R53's views, wires       sign-off   -14.0 ps   -40 ps       -4.2 ps       0         0        17 checks pass, no DRC run
R55  bank R48, ECO slew rounds       sign-off   -8.7 ps    -15 ps       -0.5 ps       0         0        51.20%, 26 checks pass
R56  top on R55's views, new grid    route      -146.8 ps  -147 ps      -15.1 ps      1         not run  stopped before detailed route
R57  bank R48, ECO margins           sign-off   +8.2 ps    0            +1.3 ps       0         0        51.68%, SIGNOFF PASS, 28 checks
R58  top trial on R53's views        route      +40.4 ps   0            +9.9 ps       0         not run  7,953 and 405 hold buffers
R59  top on R57's views, by make     route      +41.3 ps   0            +10.0 ps      0         not run  8,037 and 420 hold buffers
R60  bank, RTL of 72787ae            route      -3.2 ps    -7.5 ps      -4.5 ps       0         not run  51%, detailed route stopped
R61  bank, repaired RTL, ECO         ECO        -6.6 ps    -19.2 ps     +3.5 ps       0         0        routed -20.2 ps before ECO
R62  top trial, R61's routed views   tree       -251.4 ps  -67,156 ps   +9.8 ps       not run   not run  81,317 cells, 7,922 hold buffers
R63  bank R61, threshold swaps       sign-off   +9.7 ps    0            +3.5 ps       0         0        51.63%, fails size: 72,109 cells
R64  top on R63's views, by make     sign-off   -75.5 ps   -809.8 ps    -3.6 ps       0         not run  83,664 cells, IR 1.99%
R65  bank, 37-bit tag, 200.448 um    route      +20.2 ps   0            -7.2 ps       0         not run  51.6%, detailed route stopped
R66  bank, fill hold, by make        sign-off   +10.4 ps   0            +9.7 ps       0         0        52.12%, fails electrical: 5 pins
R67  top R64, ECO placement trial    ECO        -60.8 ps   -171.1 ps    +11.0 ps      not run   not run  759 nets over 250 ps of slew
R68  bank R66, slew buffers          sign-off   +15.9 ps   0            +8.7 ps       0         0        52.12%, SIGNOFF PASS, 28 checks
R69  top, free band tracks blocked   tree       -205.3 ps  -54,018 ps   +9.6 ps       stopped   not run  7,778 hold buffers
R70  top, strips blocked, by make    route      +40.5 ps   0            +2.9 ps       0         not run  detailed route stopped
R71  bank, empty build, by make      sign-off   +15.9 ps   0            +8.7 ps       0         0        52.12%, SIGNOFF PASS, 29 checks
R72  top on R71's views, by make     detail     -34.5 ps   -157.0 ps    -5.5 ps       0         0        7,597 and 487 hold buffers
===  ==============================  =========  =========  ===========  ============  ========  =======  ==============================

R1 to R4 ran on RTL before its first commit. R5 ran the CI flow on commit 9710481, and R6 is the
CI run of commit eb9e3e7. R7 to R10 ran the flow stage by stage while it was written toward
commit 37c55b8, on the RTL of commit 1670aea. R11 to R18 ran on the RTL of commit 11bf2be, the
bank's stages by make. R13 ran the top's placement stage by itself on the view of the bank's
tree, and its legalization of the repair buffers that stood over the banks had not ended after 35
minutes, so it was stopped. R15 to R17 have the memories against the bank's edges. R19 to R23 ran
on the RTL of commit a4e60d4 with the MBIST collars' registers kept, R24 to R26 and R28 on the
RTL of commit 90d047f, and R27 on that of commit 8ddf390. R29 placed R28's top netlist on the
wider die, and R31 took it through the tree and global routing on the views of R27's routed bank.
R30 ran on the RTL of commit a780a2e and R32 on that of commit 62863fa, each by make through the
tree. R33 took R32 on through routing, fill, GDS and a whole ``signoff run``. R34 and R35 placed
the top on R27's routed views, R34 on the RTL of commit b57af9f and R35 on that of commit
2e86b2c; R35's overflow is from a one-iteration global route of its tree. R36 ran the RTL of
commit cb9c0f3 by make through the tree. R37 took R36's tree on through routing with no hold
repair, fill, GDS and a whole ``signoff run``, and R38 ran the top's stages again from R35's
netlist on R27's routed views, with the default vias marked; both ran the stages one by one from
the flow's scripts of the commit that records them. R38's detailed route ended with no violation
on a third attempt, and its sign-off run left out DRC and the function group, which passed in CI
on the same RTL (runs/top_signoff.rst). R39 took R36's tree again through the route stage with
the clock nets routed first, then detailed routing, fill, GDS and a sign-off run with the same
groups left out, from the worktree of commit c89a055 (runs/bank_clock_detours.rst). R40 and R41
built the bank by make from synthesis on, at commits 502e5b1 and 30ea016, and R42 ran the top's
stages one by one on R39's views with the flow of commit 679a83a, up to global route. R43 took
the top by make at commit 8a4bd43 on R41's views through the route stage, and R44 the bank by
make at commit 5212cbd from synthesis to GDS and its views, and then through a sign-off run
without the function group (runs/bank_setup_repair.rst, runs/top_grid_and_test_clocks.rst,
runs/bank_register_names.rst). R45 took the top by make at commit 7794729 on R44's views into
detailed routing, which was stopped after 16 iterations (runs/top_detail_route.rst). R46 built
the bank by make at commit a22b32c through the route stage, for the rtl check on its placed
database, and R47 at commit 5e51ad5 with slew and capacitance margins at the route stage. R48
built the bank by make at commit 6e0db85 to GDS, filled from its detailed route rather than the
ECO, and ran 13 checks of ``signoff run``. R49 took the top by make at commit 9b2d420 on R48's views
to GDS, then through a ``signoff run`` without the function group and DRC, with its gate-level
runs and its DRC deck in runs of their own (runs/top_detail_route.rst, runs/top_signoff_r49.rst).
R50 took R48's routed database through the ECO stage
by make at commit 9f7e9a2, then fill, GDS, views and most of a ``signoff run``
(runs/bank_eco.rst). R51 took R48's routed database through the ECO again by make at commit
9d01573, then fill, GDS, views and a whole recorded ``signoff run`` (runs/bank_eco.rst). R52 took
the top by make at commit 79e052e on R51's views to GDS, then through a ``signoff run`` without
DRC and the function group (runs/top_port_buffers.rst). R53 and R55 took R48's routed database
through the ECO by make at commits f82de22 and 53141b4, and R57 at commit 2f2b0f1, each then
filled, streamed and signed in a whole recorded ``signoff run`` (runs/bank_eco.rst). R54 took the
top by make at commit 9530769 on R53's views to GDS (runs/top_handshake_wires.rst), and R56 at
commit 1489501 on R55's views through its route stage (runs/top_bank_supply.rst). R58 ran the
top's floorplan, placement, tree and route stages of commit f6f1061 from the flow's scripts at four
threads, on R54's netlist and R53's views, and R59 built the top by make at commit c15fdc2 on R57's
views through its route stage. R60 built the bank by make from the RTL of commit 72787ae with the
flow of commit 62008e8 through its route stage, and R61 the bank from the repaired RTL of commit
29d200f through detailed routing, and R62 tried the top's stages by make at commit 5892b58 through
the tree on views of R61's routed bank. R63 took R61's routed ECO through the threshold swap stage by
make at commit 650dff2, then fill, GDS and a whole recorded ``signoff run``, and R65 built the bank by
make at commit 23eb05f through its route stage (runs/bank_repairs.rst). R64 built the top by make
at commit 650dff2 on R63's views through detailed routing, filled it from its detailed route and
ran a ``signoff run`` without DRC and the function group (runs/top_repaired.rst). R66 built the
bank by make at commit 0d114c1 from synthesis to GDS, then a whole recorded ``signoff run``
(runs/bank_fill_hold.rst), and R67 ran the top's ECO stage on R64's routed database with the ECO
script of that commit, up to the ECO's placement (runs/top_eco_trial.rst). R68 took R66's routed
database through the ECO again by make at commit 2984efa, then the threshold swap stage, fill, GDS,
views and a whole recorded ``signoff run`` (runs/bank_slew_buffers.rst). R69 ran the top's
floorplan, placement, tree and route stages one by one at four threads on R68's views (the
floorplan on R66's, whose LEF is the same), from the
flow of commit 2984efa with its floorplan changed, and R70 built the top by make on the same views
through its route stage and into detailed routing, which was stopped, from the worktree of the
commit that records it (runs/top_port_wire_tracks.rst). R71 built the bank by make from an empty build
folder at commit 1eec974, and R72 the top on its views (runs/clean_rebuild.rst). From R19 on, the stages after placement ran one by one
from the flow's scripts, each from the database of the run before it. Hold figures at the tree
and at global route are after that stage's hold repair. Records:

.. toctree::

   first_synthesis
   bank_outline
   top_placement
   scan_placement
   clock_tree
   bank_routing
   clock_balance
   bank_signoff
   bank_issue_paths
   top_routing
   bank_clock_detours
   top_signoff
   bank_setup_repair
   top_grid_and_test_clocks
   bank_register_names
   top_detail_route
   bank_eco
   top_signoff_r49
   top_port_buffers
   top_handshake_wires
   top_bank_supply
   bank_repairs
   top_repaired
   bank_fill_hold
   top_eco_trial
   bank_slew_buffers
   top_port_wire_tracks
   clean_rebuild
