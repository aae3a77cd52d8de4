Global routing of the top
=========================

R28's global route had not converged after 50 minutes. A global route of R28's tree with a
single congestion iteration and the clock nets' non-default rules taken off showed why. The
vertical layers over the 48.384 um spine carried up to 19 wires more than their tracks per
routing cell::

   Layer   Resource   Demand    Usage   Max H / Max V / Total Overflow
   M3      851365     694024    81.52%  1 / 19 / 121275
   M5      637974     490930    76.95%  1 / 17 / 80200
   M6      844756     687949    81.44%  6 / 1 / 131010
   M7      1207153    378995    31.40%  1 / 18 / 105438
   Total   4808923    2960305   61.56%  25 / 58 / 544615

The top's cells filled about 80% of the spine, since the top has 56,405 cells against the
16,000 of the plan (TS-2), and the crossbar's wires had to pass between them. R29 placed the
same netlist on a 91.584 um spine (die 478.656 um wide, bank view of R25's tree) and ran the same
one-iteration route on the placed database::

   M2      1074037    315935    29.42%  2 / 0 / 49511
   M3      1435952    567013    39.49%  0 / 1 / 5
   M6      1133505    660865    58.30%  2 / 0 / 158951
   M7      1486215    151489    10.19%  0 / 1 / 2
   Total   7302792    2404456   32.93%  5 / 3 / 223670

Vertical overflow was gone, and what was left lay in the M6 bands, at most 2 wires a cell. The
spine was widened (TS-16), the bands were given more of their tracks in global routing (an
adjustment of 0.10 on M6 at the top, against 0.25 elsewhere), and R31 ran the top's stages on
the views of R27's routed bank, written one corner per session.

R31 placed with a setup WNS of -69.9 ps. Its tree spread the top's registers over 127.4 ps, and
the worst paths at the tree were the port inputs into the request port buffers (-193.4 ps from
``req1_first``) and ``cpl1_ready`` into the completion skid registers (-181.5 ps), each with a
wire across a bank column in front of four or five gates. Global routing of the tree's database
ran all 50 iterations in 1 h 59 min and did not converge::

   M2      1071684    477709    44.58%  10 / 0 / 36153
   M3      1435952    834897    58.14%  0 / 27 / 11569
   M4      1103911    471369    42.70%  8 / 0 / 24441
   M5      1069172    539379    50.45%  0 / 13 / 7451
   M6      1357435    600950    44.27%  10 / 0 / 95122
   M7      1486215    285273    19.19%  0 / 10 / 9674
   Total   7524369    3209577   42.66%  28 / 50 / 184410
   corner slow
     setup wns -3205.9 ps tns -1277578.0 ps

The detours left setup 3.2 ns short, and the run was stopped in its repair step.

=====  ======================================  ===========  ===========================
Run    Change                                  Overflow     Worst cell, vertical layers
=====  ======================================  ===========  ===========================
R28    48.384 um spine, tree, one iteration    544,615      19
R29    91.584 um spine, placed, one iteration  223,670      1
R31    91.584 um spine, tree, 50 iterations    184,410      27
=====  ======================================  ===========  ===========================

Between R29 and R31 the tree (2,101 clock nets with double spacing), the hold buffers and 49
more congestion iterations came in, and the vertical overflow returned. The congestion report
lists its first 20,000 cells only. In those, 95% of the vertical overflow lies within 120 um of
the west edge or 80 um of the east edge, and 70% within 80 um of the south edge, which is where
the port and hold buffers legalize into the 5.184 um edge channels beside the pins. Which of the
three brought the overflow back was not separated.

Band pins
---------

In R31 the west and east pins alternated between M4 and M6 and were spread evenly over the die's
height, so most of them faced a bank on a layer that the bank blocks. Each such signal climbed
and jogged in the 5.184 um channel to reach a band, and repair put its port buffers there too
(1,880 BUFx16f and 663 hold buffers in the west channel alone). Every west and east pin now
stands on an M6 track inside a band (1,242 west pins on 1,848 band tracks, 615 east pins), the
channels have no rows, each port's buffers are placed at the spine's edge in line with the pin,
and the port net is kept from repair, so that the wire crosses the channel and the bank column in
one straight M6 run. The request and completion ports no longer take their flags into the
entries' load enables (commits b57af9f and 2e86b2c).

R34 placed that top with the south channel still open under the banks. Cells that follow an east
pin gathered at the channel's far east end, and the fabric outputs crossed the east column twice::

   -286.2     1      1     7  u_fabric_transmit.tx_data[*] -> fab_tx_data[*]
   _96726_/Y   AND2x4_ASAP7_75t_R   x=473.0 y=6.3

R35 cuts the rows out of the south channel below the banks as well, on the RTL of commit 2e86b2c
and the views of R27's routed bank. Its cells stand in the spine only (the figure in the
README)::

   R35 placement   setup wns -26.6 ps, 20 failing endpoints, all on ports
   R35 tree        setup wns -119.0 ps on cpl0_ready -> g_completion[*].u_port.data[*]
                   register spread 171.8 ps, 9,982 hold buffers

The banks' clock pins are now driven by a BUFx12 beside the pin with delay stages ahead of it,
aimed at the top's mean register arrival less the bank's own insertion delay from its view
(345.2 ps). They arrive at 424.7 to 433.5 ps against an aim of 452.8 ps. The leaf buffer that
drove them before gave the pin a slew of 350 ps at SS. Most hold buffers still sit on the banks'
outputs, whose registers the bank clocks at its early branch (241 ps of insertion at the pin's
minimum path against 345 ps at its maximum).

A one-iteration global route of R35's tree shows the vertical overflow gone and the rest in M6
over the bank columns::

   M2      1095123    314276    28.70%  2 / 0 / 4731
   M3      1447577    683533    47.22%  0 / 2 / 78
   M4      1108601    361808    32.64%  3 / 0 / 29215
   M6      1363824    743676    54.53%  2 / 0 / 175792
   M7      1489173    182916    12.28%  0 / 3 / 22
   Total   7577955    2722117   35.92%  7 / 7 / 209871

Its guides run each port in one straight M6 row, as planned. In the first 10,117 cells of its
congestion report, 96% of the overflow lies over the west column, and the global router gives a
routing cell in the middle of a band a capacity of 3, where 8 M6 tracks pass through its
0.57 um height. About 56 pins share each band, so the bands overflow in the router's model
although they hold 90 tracks each. The bank's abstract leaves the bands free on M6, and no top
strap runs in them. Three probes
of the same tree read the router's M6 resources with a changed copy of the abstract or without
the top's grid:

================================================  ====================
Probe                                             M6 resources
================================================  ====================
As written, bands free                            1,627,615
No M6 obstruction                                 2,668,571
No M6 obstruction and no M6 supply shapes         2,845,137
As written, with the top's power grid left out    1,706,612
================================================  ====================

At 8 tracks a routing cell, the die holds about 4.6 million, so even a bank with nothing on M6
gives the router about half of its tracks, and the top's own grid takes little. The reduction
therefore does not come from the bands' obstructions or the straps (the cause is in the next
section). The top's route stage then kept the router's pattern routes (no rip-up iteration), which run each
port straight along its band row. With them, R35's global route left 149,501 of overflow in M6,
its hold repair met hold at both corners, and detailed routing was started on its guides. Its
first pass had reached 20% with 67,362 violations after 12 minutes and 26 GB, where R33's
whole first pass ended with 32,176, so it was stopped to leave the memory to the bank's detailed
routing. Where those violations lie was not read, since the router writes its report only at
the end of a pass. The top needs a global route that sees the bands' real capacity before
detailed routing is worth its time.

=====  ===========================================  ==========  ===============
Run    Change                                       Placement   Overflow, 1 it.
=====  ===========================================  ==========  ===============
R31    pins on M4 and M6, buffers in the channels   -69.9 ps    not run
R34    band pins, buffers at the spine              -286.2 ps   not run
R35    R34 with no rows below the banks             -26.6 ps    209,871
=====  ===========================================  ==========  ===============

Band capacity
-------------

The global router halves a layer's capacity over every block obstruction of the layer below when
the layer's default via is longer than 0.8 of its track pitch, a rule meant for fat vias beside
macros (``findTransitionLayers`` and ``adjustTransitionLayers`` in OpenROAD's global router
source, ``GlobalRouter.cpp``). VIA67 is 0.054 um long on the 0.064 um M6 pitch, a ratio of 0.84,
and the bank's abstract obstructs all of M5, so every M6 routing cell over a bank kept 4 of its
8 or 9 tracks, and the 0.10 adjustment left 3. The router takes as defaults only the vias that
carry the ``OR_DEFAULT`` property once any via carries it. The top's floorplan now marks every
default via except VIA67, so M6 has no default via and is no longer halved. The marks are saved
in the database, so a tool that builds wires from global routes (``repair_antennas``) would find
no M6 via before detailed routing. The flow runs none.

Probes on a die with the top's outline and track grid, and one buffer net, read the router's
original M6 resources:

================================================  ====================
Probe                                             M6 resources
================================================  ====================
No instances                                      5,097,554
One bank, abstract as written                     4,248,465
One bank, vias marked                             4,432,334
One bank, no M5 obstruction, vias not marked      4,422,362
================================================  ====================

With no instances the figure equals the hand count (6,083 M6 tracks across 838 routing cells).
With the marks, one bank takes 665,220, close to the 653,400 that its M6 obstruction rows hold by
hand count (1,980 tracks over 330 cells). As written it takes 849,089, and the difference is the
halved bands. Taking off the M5 obstruction instead gives the same recovery.

On R35's tree, with the flow's adjustments, the marks change the global route so:

=========================  =============  =============  =============  =============
Figure                     As written, 0  Marked, 0 it.  As written, 1  Marked, 1 it.
=========================  =============  =============  =============  =============
M6 resources (derated)     1,363,824      2,078,764      1,363,824      2,078,764
M4 overflow                73,142         219            29,215         422
M6 overflow                149,501        1,071          175,792        27
Total overflow             228,667        4,504          209,871        682
=========================  =============  =============  =============  =============

With the marks and the flow's 50 congestion iterations, the route of R35's tree converged at
the 11th iteration with no overflow, in 7 minutes and 3.5 GB.

R38 ran the top's stages again with the marks, from R35's synthesized netlist on the views of
R27's routed bank. Placement repeats R35 (-26.6 ps), and the tree again spreads the top's
registers over 171.8 ps; its worst path (-383.4 ps) is the scan path described below. Its global
route converged with no overflow in 7 minutes::

   M2      1095123    325863    29.76%  0 / 0 / 0
   M3      1447577    693487    47.91%  0 / 0 / 0
   M4      1108601    326304    29.43%  0 / 0 / 0
   M5      1073657    423852    39.48%  0 / 0 / 0
   M6      2078764    782661    37.65%  0 / 0 / 0
   M7      1489173    172090    11.56%  0 / 0 / 0

After slew repair (229 buffers) and hold repair, the route stage read at SS::

   -369.9     1  0   1  scan_in[*] -> u_ahb_slave.hrdata[*]
    -56.3     8  3   7  cpl0_ready -> g_completion[*].u_port.tag[*]
    -54.1   198  3   7  cpl0_ready -> g_completion[*].u_port.data[*]
    -38.9   182  3   7  cpl1_ready -> g_completion[*].u_port.data[*]
    -20.4     2  5   7  req0_first -> u_request0.u_buffer.count[*]

The first path is a scan input into the first register of its chain, which is clocked by
``fclk``. The flow leaves ``scan_en`` free, so this shift path is timed under the functional
maximum delay between ``clk`` and ``fclk``, with the input budget counted from the core tree's
arrival. Sign-off times it too, since holding ``scan_en`` at 0 leaves the scan flop's setup check
on its scan input in place (-363.9 ps in R38's sign-off run, runs/top_signoff.rst). The others are
the completion port inputs that R35's tree already showed. Hold repair found 1,759 endpoints,
inserted 12 buffers and stopped at -28.0 ps at FF on scan inputs (RSZ-0064).

Detailed routing of R38 at 6 threads ended its first pass with 49,865 violations after 46
minutes, at a peak of 35 GB. A first attempt at 8 threads beside a sign-off run was stopped by
the kernel for memory at 40% of its first pass, and the second, at 6 threads, ended with the
session after its 14th pass. The third ran alone at 8 threads from the same database and gave
the same count after every pass as the second, in 2 h 42 min with a peak of 38.3 GB::

   49865 16471 15888 3152 1297 936 672 536 454 333 253 151 94 52 48 32 20 19 5 4 4 2 2 2 2 2 2
   1 1 1 1 1 0
   [INFO ANT-0002] Found 0 net violations.
   Total wire length = 1583482 um.
   Total number of vias = 1127507.

Fill and the final stage's extraction then took 2 minutes and the GDS 26 seconds. With the
extracted wires read back at both corners, the final stage reads at SS::

   -341.4     1  0   1  scan_in[*] -> u_ahb_slave.hrdata[*]
   -146.4     8  3   7  cpl0_ready -> g_completion[*].u_port.tag[*]
   -140.1   256  3   7  cpl0_ready -> g_completion[*].u_port.data[*]
   -122.8     2  5   7  req0_first -> u_request0.u_buffer.count[*]
    -63.5   126  3   7  cpl1_ready -> g_completion[*].u_port.data[*]
    -63.0     1  2   8  u_request0.ready -> req0_ready

The west port paths lost about 90 ps from global to detailed routing. Each of them crosses a
bank column in an M6 band, which holds no buffer, so its wire delay grows with the band's
routed length and coupling. Hold reads -16.0 ps at SS and -13.6 ps at FF. The worst at FF is a
scan shift path between two register buffers of the bank interfaces, which the flow times with
``scan_en`` free.
