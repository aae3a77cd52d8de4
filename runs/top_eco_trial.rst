The top's ECO on R64 (R67)
===========================

The top's ECO stage had never run to its end. R67 ran it on R64's routed database, from the worktree
of commit ded5ead (R64's flow) with the ECO script of commit 0d114c1, at four threads beside the
bank's detailed route. It stopped after the ECO's placement, before its routing stage, since the two
routings together would not fit in memory.

The first attempt, with the ECO script as it stood, stopped in the first slew round::

    [ERROR ODB-0368] Attempt to change master of dont_touch instance input35865_pin
    Error: eco.tcl, 213 ODB-0368

The placement stage fixes each port buffer in the west and east channels as dont_touch, with its
wire across the bank column, and the slew rounds tried to size one up. The ECO now leaves
dont_touch instances and nets alone in its slew sizing, its slew buffers and its endpoint hold
buffers, and it skips endpoints that are ports. Each slew round also reads the main mode's slow
scene alone. With all eight scenes, reading the wires back and the first round took about 25
minutes; with the slow scene, about 5.

=====================  ===============  ===============  ================================
Report (estimated on   ECO start        ECO placed       Note
R64's extracted wires)
=====================  ===============  ===============  ================================
setup, SS, func        -76.5 ps         -60.8 ps         mbist the same
setup TNS, SS, func    -832.6 ps        -171.1 ps
hold, SS, shift        -26.3 ps         +12.0 ps         removal into the TAP reset
                                                         synchronizer included
hold, FF, every mode   -28.1 ps         +11.0 ps
=====================  ===============  ===============  ================================

The slew rounds sized up 2,193 drivers and inserted 45 buffers, and 759 nets stayed over 250 ps:
473 of them driven by the BUFx12f port buffers in the channels, which have no stronger size, and
286 by other drivers at their largest size, such as a BUFx24 output buffer. Their slew is set by
the wire across the bank column. Setup repair resized 109 cells (105 of them threshold swaps) and
took the worst path from -75.0 to -60.8 ps. The paths that stay are port 0's request inputs over
their wires and ``fab_tx_valid``, where sizing alone gains little. Hold repair inserted 837
buffers and met hold in every mode, the removal check from ``tap_trst_n`` among them, so the hold
repair in the ECO does see removal.

Not run: the ECO's routing, the threshold swaps, fill and sign-off. The figures are estimates on
R64's wires, and R64's top is on views of a bank whose RTL has changed since.
