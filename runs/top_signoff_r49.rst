Top sign-off of R49
===================

R49 is the top built by make at commit 9b2d420 on the views of R48's bank, routed with no
violation (runs/top_detail_route.rst). Its ``signoff run`` left out the function group, which CI
runs, and DRC. The gate-level runs ran beside it in a run of their own, and the DRC deck after
it. The main run ended::

   SIGNOFF FAIL iowc (not signed off): 15 passed; failed: crossings, ir, slack, clocks, goals, record;
   open: size, electrical, levels

``ir`` fails only because the pending row for the top's IR drop had nothing left to hold, and
``goals`` because the bench figures come from the function group. ``record`` finds no row for the
top in runs/signoff.csv.

===================  ====================================  ====================================
Check                R38                                   R49
===================  ====================================  ====================================
setup, SS            -363.9 ps, 499 endpoints              -95.7 ps, 288 endpoints, 14.23 ns
hold, FF, func       -13.6 ps, 76 endpoints                -9.9 ps, 18 endpoints
hold, SS, shift      -547.6 ps, 185 endpoints              -53.1 ps, 151 endpoints
removal, SS, shift   -60.7 ps on ``tap_trst_n``            -137.3 ps on ``ahb_hresetn``
output budgets       -40.5 ps and -50.0 ps                 met in every mode
port skew            48 port registers over 500 ps         met
clock slew, TT       866 register clock pins, 386.3 ps     39 pins, 208.0 ps on the TAP tree
signal slew, SS      2,491 pins, 23.7 ns on tie nets       2,352 pins, 1.371 ns
IR drop, VDD / VSS   9.19% / 9.94%                         1.53% / 1.48% (limit 2.0%)
power                not read                              58.4 mW
gatesim              24 of 24                              24 of 24
===================  ====================================  ====================================

The new mesh (commit 679a83a) holds the top's drop within its share. The worst node sits at the
fabric receive buffers in the spine, as on R38. With R48's bank added, ``make check-ir-sum`` passes
in both scenarios at 1.25 times (R38: 14.19% and 15.18% at workload)::

   ir_sum: A top VDD 10.689 mV at u_fab_rxd0.u_macro (294.4840, 152.1600), solved by sign-off at 0.7 V
   PASS A/VDD: 1.25 x (1.802 + 10.689) = 15.614 mV, 2.478% of 0.63 V (at most 3%)
   PASS A/VSS: 1.25 x (2.479 + 10.372) = 16.064 mV, 2.550% of 0.63 V (at most 3%)
   PASS B/VDD: 1.25 x (1.051 + 5.651) = 8.377 mV, 1.330% of 0.63 V (at most 3%)
   PASS B/VSS: 1.25 x (1.092 + 4.741) = 7.291 mV, 1.157% of 0.63 V (at most 3%)

The fabric tree's delay and the hold repair between the trees (TS-21) took the test-mode hold
misses from -547.6 ps to -53.1 ps. What is left in every mode runs from the fabric receive data
inputs into ``u_fabric_receive.input_data``, whose clock arrives late against the port's minimum
delay, and the top's route stage repairs no hold. Setup misses are on the west port inputs and
the first stage of the request crossbar, as in the flow's own report after routing.

Most slew misses are the 753 port input buffers at the spine's edge, whose port wires cross a
bank column in an M6 band, and the 32 scan output gates. Their ``test_mode`` input is one net
across the die, with 1.37 ns of slew at SS.

``crossings`` found one pair of scan lockup latches with no entry, from the fabric-clock part of
chain 0 into bank 0's scan input. Commit c154dd6 lists it as a scan-only path in ``func`` and
``mbist``, and ``crossings`` then passed by itself on R49::

   PASS  crossings    14 of 14 items passed, 97 s

The scan balance check reads 32 chains of 2,370 to 2,374 cells, and the scan shift simulation of
R49's final top netlist with R48's bank netlists passes on every chain::

   chain 31 length 2372 PASS (chain31, scan_in[31] to scan_out[31], 2372 inverting, expected not inverted)
   scan: 32 of 32 chains pass

The DRC deck was started on R49's GDS in 406 windows after the main run and had not finished
when this record was written, so the top's DRC is not judged.
