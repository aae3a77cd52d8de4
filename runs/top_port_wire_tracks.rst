Port wires across the bank columns (R69, R70)
=============================================

Most of the top's slew misses are the ends of the port wires that cross a bank column. Each wire
runs about 200 um on M6 in the column's bands, from a BUFx12f in the edge channel to the spine, with
no room for a repeater over the bank. R64's extracted wires were read for their neighbours on the
adjacent M6 tracks (the DEF of R64's final top and the slew report of its sign-off run at SS in
``func``):

==========================================  ========  ===============  ===========
Port wires beside the wire, whole length    Wires     Over 250 ps      Worst slew
==========================================  ========  ===============  ===========
none                                        325       0                under limit
one side                                    960       313              350 ps
both sides                                  509       509              398 ps
==========================================  ========  ===============  ===========

The wires over the limit carry about 56 fF, 50 fF of it coupling, and the others about 39 fF, with
the same resistance (about 2.7 kOhm). The pins of R64 were spread evenly at 1.5 band tracks a wire,
so a free track lay beside every wire at its pin, but the detailed router packed the wires side by
side across the column. Another 62 port wires, among them the one of the worst setup path
(``req0_addr[18]``, -75.5 ps), were routed in the strips south and north of the bank columns on M2
and M4, about 210 um of thin metal each (about 6.2 kOhm), and their ends read 0.32 to 0.74 ns.

R69: a free track beside every wire
-----------------------------------

R69 ran the top's floorplan, placement, tree and route stages one by one at four threads on the
current RTL's top netlist and R68's bank views (the floorplan on R66's, whose LEF is the same), with a floorplan that blocked every free band
track on M6 over each column, so that each wire had to keep its pin's track, and that blocked the
strips beside the columns on M1 to M6. The twelve handshake ports got a free track on each side.
The west pins then had these neighbours:

::

    pins: 1242 west pins on 1870 band tracks, 730 tracks free, with 0, 1 and 2 taken neighbours: 26 1160 56
    pins: 615 east pins on 1870 band tracks, 1357 tracks free, with 0, 1 and 2 taken neighbours: 615 0 0

Placement read -148.6 ps at SS (R64 -156.1 ps) and the tree -205.3 ps before routing (R64
-251.6 ps), with 7,778 hold buffers. Global routing had not ended after 26 of its 50 extra
iterations and 56 minutes (R64 needed 9 and 10 minutes), so it was stopped. The global router's
M6 resource fell from 2,480,633 to 1,665,674. That is about 14% more than the blocked tracks' own
share, so the router took some of the pin tracks beside the blocked ones as blocked too, and rows
over the columns held fewer tracks than wires. Blocking single tracks was dropped.

Even with every wire on its own track, one free track beside each wire leaves about a third of
them over the limit by R64's table, and a free track on both sides needs two band tracks a wire,
2,484 for the 1,242 west wires against 1,980 in the west bands. The slew of the west port wires is
therefore a limit of the floorplan that the specification sets (west pins, bank pins on the spine
edge, a third of M6 over each bank for the top), and it stays listed in ``signoff/pending``.

R70: strips beside the columns blocked
--------------------------------------

R70 builds the top by make with only the strip blockage of R69, at eight threads on R68's views,
through the route stage, from the worktree of the commit that records it, on the RTL before the TAP
repair of commit 20d75d0. The pins stand as on R64.
Global routing ended with no overflow after 9 extra iterations, as on R64, with 7% less wire.

=====================  ==============  ==============
Report, SS             R64             R70
=====================  ==============  ==============
placement, setup       -156.1 ps       -150.0 ps
tree, setup            -251.6 ps       -202.7 ps
global route, setup    -151.3 ps       -107.6 ps
route stage, setup     +40.0 ps        +40.5 ps
route stage, hold SS   +10.4 ps        -25.2 ps
route stage, hold FF   +5.7 ps         +2.9 ps
global route wire      1,896,090 um    1,761,757 um
=====================  ==============  ==============

The route stage's hold repair ran 40 minutes and inserted 6 buffers (R64 505), and left -25.2 ps at
SS from ``fab_rx_data[2]`` into ``u_fabric_receive.input_data[2]``. The top's ECO met hold on R64's
extracted wires in every mode (R67), and it is the stage that must meet this path.

Detailed routing then ran beside the top's function checks. Its first pass left 42,687 violations
and its first optimization iteration 10,925 (R64: 40,439 and 10,330), with a peak of 40.9 GB, and it
was stopped in its second iteration after about two hours, so R70 has no detailed route. Whether
the strip blockage removes the slew and setup misses of R64's detoured wires can be read only on a
detailed route, and R70's netlist is of the RTL before commit 20d75d0 in any case.
