Top on the repaired RTL
=======================

R64 is the first top built on the repaired RTL. It was built by make at commit 650dff2 (records
of commit ded5ead) on the views of R63, the bank through its ECO and threshold swaps, through
detailed routing, then filled from its detailed route (``TOP_FINAL_SOURCE=routed``) and streamed.
Its ECO has not run. The sign-off run left out DRC and the function group, as R54's did.

Stages
------

Synthesis gave 60,560 cells. The tree stage inserted 7,955 hold buffers and the route stage 505
more. Global routing ended with no overflow (35% of the resources used, 10 minutes), and
detailed routing with no violation after 1 hour 46 minutes at eight threads, with a peak of
41.3 GB (31,993, 9,706 and 8,337 violations after the first three iterations, then fewer than
a thousand).

=====================  ================  ================  ================  ================
Report                 Placement         Clock tree        Route stage       Routed, extracted
=====================  ================  ================  ================  ================
setup, SS              -156.1 ps         -251.6 ps         +40.0 ps          -76.5 ps
setup TNS, SS          -21,123.5 ps      -74,998.3 ps      0                 -832.6 ps
hold, FF               -32.0 ps          +9.4 ps           +5.7 ps           -4.5 ps
hold, SS               +15.7 ps          +18.7 ps          +10.4 ps          -5.1 ps
=====================  ================  ================  ================  ================

The flow times the west handshake ports against budgets 80 ps tighter than the specification's,
which is most of the misses before the route stage. Once routed, the worst paths are the request
address and opcode inputs of port 0 into its skid buffer, which have no such margin::

   -76.5    20      1     5  req0_addr[*] -> u_request0.u_buffer.g_entry[*].value[*]
   -62.3     6      1     5  req0_op[*] -> u_request0.u_buffer.g_entry[*].value[*]
   -30.9     2      1     5  req0_asize[*] -> u_request0.u_buffer.g_entry[*].value[*]
   -18.6     4      0     2  fab_rx_data[*] -> u_fabric_receive.input_data[*]

On ``req0_addr[18]`` the buffer in the spine that the port buffer at the west edge drives takes
364 ps, almost all of it the wire of 50 fF across the bank column. Global routing had estimated
these wires shorter: the route stage met them with 40 ps to spare.

Sign-off
--------

The ``signoff run`` of R64 left out DRC and the function group (the benches, mutants and coverage
pass at the current commit in CI). Its goals had therefore no bench figure to judge. It passes
LVS, routing, equivalence, ``rtl``, structure, crossings, placement, macros, grid, power,
parasitics, corners, SDC, constraints, exceptions and the gate-level runs (24 of 24, MBIST through
the TAP among them). IR drop passes for the first time at the top, with each bank's own power
counted, on the grid that adds M7 strap pairs over the banks' supply pins:

======================  ==================  ==================  ==================
Item                    R54                 R64                 Limit
======================  ==================  ==================  ==================
setup, SS               -14.0 ps            -75.5 ps            0
output setup, SS        met                 -5.2 ps             0
hold, FF, func          -4.2 ps             -3.6 ps             0
hold, SS, shift         -26.2 ps            -15.4 ps            0
removal, SS, shift      met                 -27.1 ps            0
IR drop, VDD / VSS      2.77 / 2.35%        1.99 / 1.76%        2.0%
slew over 250 ps, SS    1,790 pins          1,524 pins          0
clock slew over 60 ps   30 pins             15 pins             0
cells, sign-off count   53,253              55,812              48,000
======================  ==================  ==================  ==================

The removal misses are new. They run from ``tap_trst_n`` into the first stage of the TAP's reset
synchronizer, whose flip-flops reset asynchronously since the TAP repair. In ``shift`` and
``capture`` the port's input delay is referred to a TAP data register's clock at 290 ps, while the
synchronizer's clock arrives at 369 ps, and the flow's hold repair does not see removal checks.
The hold misses in every mode end at scan inputs of the fabric transmit registers. Both kinds are
for the top's ECO, which repairs hold in every mode on the extracted wires but has not run on R64.
``levels`` stays open, since R63's own run fails ``size``.

Flat timing of R64 with R63's bank netlists, at SS:

======================  ==================  ==================
Mode                    Setup               Hold
======================  ==================  ==================
func, mbist             -42.9 ps            -40.3 ps
shift                   met                 -60.5 ps
capture                 met                 -54.2 ps
======================  ==================  ==================

At FF setup is met, and hold misses by 31.1 ps in ``func`` and ``mbist``, 42.6 ps in ``shift`` and
38.0 ps in ``capture``. At SS each bank copy spreads its registers' clock arrivals over 91.4 ps
against 80 ps (R57's bank in R54: 75.6 ps), and the top's and the banks' registers together over
149.4 ps against 100 ps. At FF the figures are 62.0 and 97.1 ps.

Both levels' static IR drop added at 1.25 times each scenario (``make check-ir-sum``)::

   FAIL A/VDD: 1.25 x (1.743 + 13.940) = 19.604 mV, 3.112% of 0.63 V (at most 3%)
   PASS A/VSS: 1.25 x (2.180 + 12.337) = 18.146 mV, 2.880% of 0.63 V (at most 3%)
   PASS B/VDD: 1.25 x (1.051 + 4.049) = 6.375 mV, 1.012% of 0.63 V (at most 3%)
   PASS B/VSS: 1.25 x (1.092 + 3.427) = 5.649 mV, 0.897% of 0.63 V (at most 3%)

R54 with R57's bank read 4.22% and 3.76% in the full-rate write scenario.

The scan shift simulation passes on R64's 32 chains with R63's banks (``make scan-shift``), the
chains hold 2,367 to 2,370 bits (``make check-scan``), the SLVT share is 13.60% at the top and
7.05% in all, and every channel is within 12 um.

The picture runs/figures/iowc_routed_r64.png is drawn by flow/layout_image.py from R64's final DEF.
