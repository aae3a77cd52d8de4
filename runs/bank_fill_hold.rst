The bank with the fill hold (R66)
=================================

R66 builds the bank by make from synthesis to GDS on commit 0d114c1, whose bank RTL holds a filled
way out of victim choice until the request that waits for it replays (commit 7b04d32), and whose
ECO script leaves dont_touch cells alone (no bank cell is dont_touch, so only the ECO's slew check,
now on the slow scene alone, differs for the bank). It ran at eight threads, beside the benches and
mutants of both levels and R67's ECO on the top.

Synthesis gave 75,998 cells with 14,836 flip-flops (R65: 75,311). The tree stage inserted 7,440 hold
buffers, and the route stage ended with no overflow and 19,534 um2 of cells and memories.

=====================  ============  ============  ============  ============  ============  ============
Report                 Placement     Clock tree    Route stage   Detailed      ECO placed    ECO routed
                                                                 route         (estimated)   and swapped
=====================  ============  ============  ============  ============  ============  ============
setup, SS              +4.9 ps       -44.9 ps      +6.0 ps       -37.8 ps      +33.3 ps      +10.4 ps
setup TNS, SS          0             -700.6 ps     0             -1,142.1 ps   0             0
hold, FF               -1.4 ps       +9.6 ps       -1.8 ps       -2.8 ps       +11.0 ps      +9.7 ps
hold, SS               +8.5 ps       +13.6 ps      +14.3 ps      +6.6 ps       +21.3 ps      +19.6 ps
=====================  ============  ============  ============  ============  ============  ============

At the tree and before the route stage's repair (-80.6 ps) the worst paths run from the tag
compare through the hit decision into the enables of the tracker's header clock gates, whose
clock arrives about 80 ps before the tag register's. The route stage's repair met them. After
detailed routing the worst path is the atomic loop (``beat4`` through the atomic unit into
``result``), whose capture clock arrives 49 ps before its launch clock:

::

    Startpoint: u_control.beat4[62]$_DFF_P_
    Endpoint: u_data.u_atomic.result[124]$_DFF_P_
                          343.0  343.0   clock network delay (propagated)
                          293.8 1543.8   clock network delay (propagated)
                                -37.8   slack (VIOLATED)

Detailed routing ended with no violation in 1 h 14 min (peak 33.0 GB). The ECO sized up 309
slow-net drivers, inserted 16 slew buffers, resized 130 cells for setup (116 of them threshold
swaps) and inserted 2,779 hold buffers against its margin in every mode. Its routing stage routed
the repaired placement again with no violation in 1 h 21 min (peak 35.8 GB) and read +0.3 ps at SS,
and the threshold swap stage swapped one cell for +10.4 ps. The filled bank uses 52.12% of its core
(``make check-utilization``).

The sign-off run of R66 is below, in the section of its own.

Sign-off of R66
---------------

The whole recorded ``signoff run`` of R66 passes 27 checks and fails ``electrical``::

    FAIL  electrical   33 of 37 items passed, 877 s
            fail slew/func/SS: 5 pins over; worst eco_slew_1118824/A 0.2947 ns (at most 0.25), eco_slew_318816/A 0.2694 ns (at most 0.25)
    SIGNOFF FAIL iowc_bank (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The five pins are on three nets. Each has a driver at its largest size (an AO21x2 and two OAI21x1)
and a BUFx12f slew buffer that the ECO placed halfway from the driver to the loads, so the weak
driver still drives half the wire into the buffer's large input. The ECO's estimate read no net
over 250 ps before its routing stage; R63 had none once routed. The miss is listed in
``signoff/pending``, and the cure belongs to the ECO's slew buffers (a buffer nearer a weak
driver, or one sized to it), which needs the ECO and its routing again.

=====================  ================  ================
Figure                 R63               R66
=====================  ================  ================
setup, SS              +9.65 ps          +10.4 ps
hold, FF               +3.5 ps           +9.7 ps
hold, SS               +16.2 ps          +22.6 ps
size, sign-off count   72,109 (fails)    70,252
synthesized cells      78,078            75,998
port skew, SS          40.5 ps           28.5 ps
clock slew, TT         46.3 ps           47.4 ps
IR drop, VDD / VSS     0.25% / 0.31%     0.25% / 0.26%
utilization            51.63%            52.12%
DRC, LVS               clean             clean
slew pins over limit   0                 5
=====================  ================  ================

The bench, its gate-level runs on the synthesized and final netlists, mutants (28 of 30, 20 of 20
in control logic) and coverage (99.843% of lines, 99.014% of branches) pass in the same run.

The scan shift simulation (``make scan-shift``) passes on R66's eight chains of 1,854 and 1,855
flip-flops, and the placed bank passes the floorplan and scan check of CI.
