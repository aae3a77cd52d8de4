The bank with slew buffers beside their drivers (R68)
=====================================================

R68 takes R66's routed bank through the ECO again by make at commit 2984efa, then the threshold
swap stage, fill, GDS, the views and a whole recorded ``signoff run``. Synthesis, placement, the tree
and detailed routing are R66's, since none of their inputs changed. It ran at eight threads.

R66 failed ``electrical`` on 5 pins of three nets. Each net's driver had no stronger size (one AO21x2
and two OAI21x1), so the ECO had given it a BUFx12f slew buffer halfway between the driver and the
loads' centre. Once routed, 15 to 30 um of wire still lay between the weak driver and the buffer's
large input, and the worst pin read 294.7 ps against 250 ps. The ECO now puts such a buffer at most
2 um from its driver, toward the loads, so that the weak driver sees a short wire and the buffer
drives the long one.

The ECO sized up 309 drivers and inserted 16 slew buffers, as on R66, with no net over 250 ps by
its estimate. Its setup and hold repair and its routing then ran as on R66, and detailed routing
of the repaired placement ended with no violation in 1 h 19 min (peak 34.2 GB). The threshold
swap stage swapped one cell.

=====================  ============  ============  ============  ============
Report                 Detailed      ECO placed    ECO routed    Swapped
                       route         (estimated)
=====================  ============  ============  ============  ============
setup, SS              -37.8 ps      +33.3 ps      +0.6 ps       +15.9 ps
setup TNS, SS          -1,142.1 ps   0             0             0
hold, FF               -2.8 ps       +11.0 ps      +4.4 ps       +4.4 ps
hold, SS               +6.6 ps       +21.3 ps      +8.6 ps       +8.6 ps
=====================  ============  ============  ============  ============

Sign-off of R68
---------------

The whole recorded ``signoff run`` of R68 gives SIGNOFF PASS::

    PASS  electrical   37 of 37 items passed, 807 s
    PASS  slack        72 of 72 items passed, 811 s
    SIGNOFF PASS iowc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst slew is now 226.5 ps at ``_091055_/B`` at SS. Sign-off reads hold on its own extraction
at +8.7 ps at FF and +15.9 ps at SS, from ``in_data[11]``, where the flow's report read +4.4 ps and
+8.6 ps.

=====================  ================  ================
Figure                 R66               R68
=====================  ================  ================
setup, SS              +10.4 ps          +15.9 ps
hold, FF               +9.7 ps           +8.7 ps
hold, SS               +22.6 ps          +15.9 ps
slew pins over limit   5                 0
worst slew, SS         294.7 ps          226.5 ps
size, sign-off count   70,252            70,252
port skew, SS          28.5 ps           28.1 ps
clock slew, TT         47.4 ps           47.0 ps
IR drop, VDD / VSS     0.25% / 0.26%     0.25% / 0.26%
utilization            52.12%            52.12%
DRC, LVS               clean             clean
=====================  ================  ================

The bench, its gate-level runs on the synthesized and final netlists (24 of 24), mutants (28 of 30,
20 of 20 in control logic) and coverage (99.843% of lines, 99.014% of branches) pass in the same
run. The scan shift simulation (``make scan-shift``) passes on the eight chains of 1,854 and 1,855
flip-flops, and ``make check-utilization`` reads 52.12%.
