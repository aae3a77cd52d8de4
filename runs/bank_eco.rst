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

R53: drivers of slow nets sized up
----------------------------------

R53 took R48's routed database through the ECO once more, by make at commit f82de22, where the
ECO also sizes up the driver of each net over the slew limit on the extracted wires, one drive
strength within its own function and threshold flavour (commit c0c8022). Again only the ECO,
fill, GDS and the views ran. The ECO found 57 nets over the limit and sized 45 of their drivers;
the other 12 are driven by scan flip-flops, which repair may not change, or by cells already at
their strongest. Detailed routing took 63 minutes and ended with no violation.

=========================  ======================  ======================  ======================
Report                     ECO start (R48 routed)  ECO placed (estimate)   ECO routed
=========================  ======================  ======================  ======================
setup, SS                  -30.5 ps                +14.4 ps                +13.7 ps
hold, FF                   -7.2 ps                 +6.0 ps                 +3.1 ps
=========================  ======================  ======================  ======================

A whole ``signoff run`` (``--record``, six jobs, 28 minutes) passed 27 checks and left only
``electrical`` open:

=====================  ==================================  ==================================
Item                   R51                                 R53
=====================  ==================================  ==================================
setup, SS              +13.4 ps                            +13.7 ps
hold, FF               +3.3 ps                             +3.1 ps
slew, SS               136 pins, worst 427.4 ps            85 pins, worst 287.3 ps
slew, TT and FF        19 and 11 pins                      7 and 7 pins
fanout                 ``clkbuf_6_35_0_clk`` 29 of 24      unchanged
IR drop, VDD / VSS     0.26% / 0.35%                       0.26% / 0.35%
=====================  ==================================  ==================================

The run ended ``SIGNOFF OPEN iowc_bank (not signed off): 27 passed; open: electrical``. Of the
85 slow pins, 28 are inverted inputs (AN) and 22 B inputs of gates whose drivers the ECO sized
up by one step or could not size, and 7 are outputs of the data columns' capture registers,
which are scan flip-flops. The buffer over the fanout limit comes from the tree builder itself
(its fanout report lists one buffer at 29), so the bank's tree stage now splits any tree buffer
over the limit into two, each driving the loads on its side (commit b9ef030). A trial of the tree
stage on R53's placement split that one buffer and left no fanout violator, with setup and hold
on the stage's estimates near R51's; the bank has not been routed with it. The scan shift run
on R53's final netlist passed on its 8 chains. runs/signoff.csv holds R53's figures.

R55: slew repaired in rounds, and the tree's fanout in the ECO
--------------------------------------------------------------

R55 took R48's routed database through the ECO by make at commit 53141b4, where the ECO splits a
clock tree buffer over the fanout limit in two, sizes the drivers of slow nets up round by round
against 85% of the limit (scan flip-flops within the SDFH family) ahead of timing repair, and
buffers the nets whose driver has no stronger size. The split moved here from the bank's tree
stage, so that make again rebuilds the bank from R48's routed database. The first trial stopped
in setup repair right after the split::

   [ERROR EST-0104] inconsistent parasitics state

Repair after an edit in the database needs its estimates rebuilt, so the ECO now estimates again
and reads the extracted wires back after the split and after each group of edits. The ECO split
``clkbuf_6_35_0_clk``, sized 307 drivers in eight rounds, buffered 21 nets and added 287 hold
buffers. Detailed routing ended with no violation.

=========================  ======================  ======================  ======================
Report                     ECO start (R48 routed)  ECO placed (estimate)   ECO routed
=========================  ======================  ======================  ======================
setup, SS                  -30.5 ps                +15.0 ps                -8.7 ps, 2 endpoints
hold, FF                   -7.2 ps                 +6.0 ps                 -0.5 ps, 1 endpoint
slew, SS                   not counted             no net over 250 ps      1 pin over
=========================  ======================  ======================  ======================

A whole ``signoff run`` (``--record``, six jobs, 28 minutes) passed 26 checks and failed two:

=====================  ==================================  ==================================
Item                   R53                                 R55
=====================  ==================================  ==================================
setup, SS              +13.7 ps                            -8.7 ps, 2 of 31,981 endpoints,
                                                           ``u_control.beat4[63]`` into the
                                                           atomic unit's result register
hold, FF               +3.1 ps                             -0.5 ps, 1 endpoint, a tag memory
                                                           data input
slew, SS               85 pins, worst 287.3 ps             1 pin, ``test_bit[3]`` D at
                                                           250.07 ps
fanout                 ``clkbuf_6_35_0_clk`` 29 of 24      met
clock skew             58.3 ps                             63.8 ps
utilization            51.15%                              51.20%
IR drop, VSS           0.35%                               0.35%
=====================  ==================================  ==================================

The setup path runs through two BUFx2 placement buffers with fanouts of 14 and 22, whose loads
the slew rounds had sized up, and it lost 24 ps from the ECO's estimate to its routed wires,
where R53 lost 0.7 ps. The slew miss is a long wire from a BUFx12f. Commit 2f2b0f1 therefore
repairs setup to 30 ps and hold to 11 ps in the ECO, sizes against 80% of the slew limit, and
buffers a net halfway from its driver to its loads.

R57: larger margins in the ECO
------------------------------

R57 took R48's routed database through the ECO once more, by make at commit 2f2b0f1, and was
signed from the configuration of commit 170e3cf, which only removes the bank's slew and fanout
rows from ``signoff/pending``. The slew rounds sized 463 drivers against 200 ps and buffered 32
nets, and hold repair to 11 ps added 1,797 buffers (287 at 6 ps on R55), so 3,216 cells were new,
resized or moved before the bank was routed again. Detailed routing ended with no violation.

=========================  ======================  ======================  ======================
Report                     ECO start (R48 routed)  ECO placed (estimate)   ECO routed
=========================  ======================  ======================  ======================
setup, SS                  -30.5 ps                +37.9 ps                +8.2 ps
hold, FF                   -7.2 ps                 +11.0 ps                +1.3 ps
=========================  ======================  ======================  ======================

Setup lost 30 ps and hold 10 ps from the estimates to the routed wires, more than on R53, since
the ECO routes every net again. A whole ``signoff run`` (``--record``, six jobs, 30 minutes) ended::

   SIGNOFF PASS iowc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================  ==================================  ==================================
Item                   R55                                 R57
=====================  ==================================  ==================================
setup, SS              -8.7 ps, 2 endpoints                +8.2 ps
hold, FF / SS          -0.5 ps / +11.8 ps                  +1.3 ps / +12.9 ps
slew, capacitance,     1 pin at 250.07 ps                  none over
fanout
clock skew             63.8 ps                             64.8 ps
clock slew             48.6 ps                             49.8 ps
utilization            51.20%                              51.68%
placed cells           90,427                              92,937
IR drop, VDD / VSS     0.26% / 0.35%                       0.27% / 0.35%
power                  56.9 mW                             57.0 mW
DRC, LVS, routing      clean                               clean
=====================  ==================================  ==================================

runs/signoff.csv holds R57's figures. The scan shift run on R57's final netlist passed on its 8
chains, and ``make checks`` with R54's top read 51.68% utilization and 5.91% SLVT in the bank.
Hold at FF keeps 1.3 ps, less than the 4 to 6 ps by which flat timing has read a block's hold
worse than the block alone. Flat timing of R54's top with R57's bank netlists read 75.6 ps of
skew in each copy at SS (64.8 ps by sign-off alone) and missed hold by up to 69.5 ps (70.9 ps
with R53's banks, where a probe found the worst on the top's fabric inputs).

.. figure:: figures/iowc_bank_routed_r57.png

   The routed and filled bank of R57, as placed in the west column, with its pins on the east edge.
