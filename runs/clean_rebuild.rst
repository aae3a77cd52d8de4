Both levels from an empty build on the current RTL (R71, R72)
=============================================================

R71 and R72 start from an empty build folder at commit 1eec974, whose RTL holds every repair in
the README's table, and run by make at eight threads on one machine with nothing else in the
flow. R71 is the bank from synthesis through its ECO, threshold swap stage, fill and GDS, then its
views from the final database and its whole ``signoff run``. R72 is the top on R71's views.

The bank (R71)
--------------

Every report of R71 equals the one of R66 and R68 at the same stage, so the bank's flow repeats
exactly at eight threads and R68 stands for the bank on the current RTL. Detailed routing ended
with no violation in 57 minutes (peak 32.7 GB) and the ECO's routing in 1 h 9 min (peak 33.8 GB).
The whole bank took 3 h 2 min from synthesis to GDS.

=====================  ============  ============  ============  ============  ============
Report                 Placement     Route stage   Detailed      ECO routed    Swapped
                                                   route
=====================  ============  ============  ============  ============  ============
setup, SS              +4.9 ps       +6.0 ps       -37.8 ps      +0.6 ps       +15.9 ps
hold, FF               -1.4 ps       -1.8 ps       -2.8 ps       +4.4 ps       +4.4 ps
hold, SS               +8.5 ps       +14.3 ps      +6.6 ps       +8.6 ps       +8.6 ps
=====================  ============  ============  ============  ============  ============

The ECO sized up 309 drivers, inserted 16 slew buffers and 2,779 hold buffers and resized 130
cells, and the swap stage swapped one cell, as in R68. The whole ``signoff run`` (six jobs, 25
minutes) passes every check, ``record`` among them, since its figures lie within 2% of R68's row
in runs/signoff.csv::

    PASS  slack        72 of 72 items passed, 798 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS iowc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The scan shift simulation passes on the eight chains of 1,854 and 1,855 flip-flops, and ``make
check-utilization`` reads 52.12%.

The top's function checks at the same commit pass: the bench 18 of 18, coverage (99.343% of
lines, 96.8% of branches) and mutants (29 of 30, and 16 of 20 in control logic, the same five
survivors as before the TAP repair).

The top (R72)
-------------

Synthesis gave 61,338 cells with 15,011 flip-flops (R64's RTL: 60,560). The tree stage inserted
7,597 hold buffers and the route stage 487. Global routing ended with no overflow after 12 extra
iterations, and the route stage met setup and hold at both corners. The hold miss that R70 left
at its route stage, from ``fab_rx_data[2]``, is gone.

=====================  ==============  ==============
Report, SS             R70             R72
=====================  ==============  ==============
placement, setup       -150.0 ps       -147.8 ps
tree, setup            -202.7 ps       -239.3 ps
global route, setup    -107.6 ps       -133.1 ps
route stage, setup     +40.5 ps        +39.5 ps
route stage, hold SS   -25.2 ps        +10.0 ps
route stage, hold FF   +2.9 ps         +8.8 ps
global route wire      1,761,757 um    1,933,698 um
=====================  ==============  ==============

At global route the worst paths run from ``cpl0_ready`` and ``cpl1_ready`` into the completion
ports' data registers, and after the route stage's repair every path has at least 39.5 ps.

Detailed routing of R72 ended with no violation after eight optimization iterations, in 1 h 46 min
(peak 41.9 GB). On its extracted wires setup misses by 34.5 ps at SS on 11 endpoints (157.0 ps in
all), from the core reset synchronizer into the banks' credit registers and the crossbar's
owned-through pointers, and hold by 19.0 ps at SS and 5.5 ps at FF, all for the top's ECO::

     slack ps  ends levels cells  start -> end
        -34.5     1      2    21  u_core_reset_sync.stage2 -> g_bank[*].u_interface.in_credit_freq
        -24.9    10      3    18  u_core_reset_sync.stage2 -> u_request_crossbar.in_optr0[*]

The layout was left there, before the ECO, fill, GDS and the top's sign-off. A build of both
levels with both sign-off runs takes longer than the machine kept this build folder, so R72's
detailed route is the top's furthest point on the current RTL.
