Bank ECO on the routed database
===============================

R50 is R48's routed bank (commit 6e0db85, runs/bank_register_names.rst) taken through the ECO
stage by make at commit 9f7e9a2, then filled, streamed to GDS and written out as views for the
top. The ECO reads the extracted wires, repairs setup by sizing and threshold swaps, repairs hold
at FF with a 6 ps margin, takes the wires off every signal net and routes the bank again on the
updated global routes.

Its first attempt stopped at the placement check::

   [WARNING DPL-0005] Overlap check failed (1).
    _105528_ (AND4x2_ASAP7_75t_SL) overlaps _105527_ (NAND2x1_ASAP7_75t_R)
   [ERROR DPL-0033] detailed placement checks failed.

The stage locks every placed cell before repair, so that legalization moves only new cells.
Repair sized ``_105528_`` up by one site and left it locked, so legalization could not move it off
its neighbour. Commit 9f7e9a2 frees every cell whose master changed before legalization.

Hold repair stopped with one buffer inserted::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   final |  0 |  1 |  0 | +0.1% | -3.844 | -3.844 | u_fabric_queue.g_entry[0].value[239]$_DFF_P_/SI

That scan input is fed straight from a neighbour's output, with 1.1 ns of setup slack, and the
reason for the stop was not found. The same commit inserts a buffer at the pin of every endpoint
that still misses hold after repair. On R50 that was one buffer, and hold at FF then read +6.0 ps
before routing.

Setup repair swapped 26 cells to a faster threshold flavour and sized one up. Detailed routing
took 62 minutes at eight threads and ended with no violation, and the antenna check found none.

=========================  ======================  ======================  ======================
Report                     ECO start (R48 routed)  ECO placed (estimate)   ECO routed
=========================  ======================  ======================  ======================
setup, SS                  -30.5 ps, 34 endpoints  +0.4 ps                 -7.5 ps, 8 endpoints
setup TNS, SS              -390.8 ps               0                       -34.4 ps
hold, FF                   -7.2 ps                 +6.0 ps                 +3.3 ps
=========================  ======================  ======================  ======================

The setup misses after routing are on the atomic loop again, from ``u_control.beat4[62]`` into
``u_data.u_atomic.result``, where the new routes read slower than the estimates that repair used.

Sign-off
--------

A ``signoff run`` without the bench, coverage and mutants (which CI runs) started beside the top's
detailed route. The kernel stopped it for memory after its DRC check, and its routing check had
already been stopped the same way (``openroad exited with -9``). Its printed results:

=====================  ======================================================================
Check                  R50
=====================  ======================================================================
passed                 lock, design, gatesim (24 of 24), size, equiv, rtl, structure,
                       crossings, placement, macros, grid, power, ir, drc (84 of 420 windows),
                       lvs, corners, parasitics
setup                  -7.5 ps at SS in func and mbist, 8 of 31,981 endpoints, 34.4 ps in all
hold                   met at every corner (R48: -7.2 ps at FF)
IR drop                VDD 0.26%, VSS 0.35%
signal slew            158 pins over 250 ps at SS, worst 427.0 ps (R48: 154 pins)
fanout                 ``clkbuf_6_35_0_clk`` drives 29 against 24 (as R48)
routing                stopped for memory in the first run, passes in the second
=====================  ======================================================================

A second run took the checks that the first did not reach. Routing, clocks (58.6 ps of skew,
49.0 ps of clock slew), SDC, constraints and exceptions pass, placement counts 51.14%
utilization, and power reads 56.9 mW. ``goals`` has no bench figure, since the bench was not in
the run, and ``record`` finds 4 of 12 figures more than 2% from those of R33 in runs/signoff.csv.

The scan shift run on R50's final netlist passed on its 8 chains (1,908 and 1,909 flops).

R51: setup repaired to a margin
-------------------------------

R51 took R48's routed database through the ECO again by make at commit 9d01573, with setup repaired
to 10 ps on the ECO's estimates (``-setup_margin 10``), since R50's routes read 7.9 ps slower than
the estimates that repair saw. The other stages' inputs had not changed, so make ran only the ECO,
fill, GDS and the views. Detailed routing again took about an hour and ended with no violation.

=========================  ======================  ======================  ======================
Report                     ECO start (R48 routed)  ECO placed (estimate)   ECO routed
=========================  ======================  ======================  ======================
setup, SS                  -30.5 ps                +14.3 ps                +13.4 ps
hold, FF                   -7.2 ps                 +6.0 ps                 +3.3 ps
=========================  ======================  ======================  ======================

A whole ``signoff run`` (``--record``, six jobs) took 27 minutes. 26 checks pass, among them
slack in every mode and corner (setup +13.4 ps at SS, hold +3.3 ps at FF), gatesim 24 of 24,
bench, coverage (99.5% of lines, 98.6% of branches), mutants (96.7%, control 100%), equiv, rtl,
crossings, IR (VDD 0.26%, VSS 0.35%), DRC, LVS and clocks (58.7 ps of skew, 49.0 ps of clock
slew). ``slack`` and ``record`` fail only on their pending rows, which nothing fails under any
more. The one open check is ``electrical``:

=====================  ======================================================================
Item                   R51
=====================  ======================================================================
slew, SS               136 pins over 250 ps, worst ``u_data.g_column[1].u_column.captured[104]``
                       D at 427.4 ps
slew, TT and FF        19 and 11 pins
fanout                 ``clkbuf_6_35_0_clk`` drives 29 against 24
=====================  ======================================================================

runs/signoff.csv holds R51's figures.
