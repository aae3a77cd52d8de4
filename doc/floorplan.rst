Floorplan and power
===================

The die holds two columns of banks beside a vertical spine of top logic. The west column has
``u_bank0`` to the south and ``u_bank1`` to the north. The east column has ``u_bank2`` to the south
and ``u_bank3`` to the north and is mirrored about the vertical axis (MY), so every bank has its
pins on the edge that faces the spine. The request and completion ports are on the west edge of
the die, the fabric port on the east edge, and AHB-Lite, TAP and scan on the south edge.

.. code-block:: text

       west ports                                      fabric port
           |        +-----------+------+-----------+        |
           |        |  u_bank1  |      |  u_bank3  |        |
           +------> |        pins  spine  pins (MY)| <------+
                    +-----------+      +-----------+
                    |  u_bank0  |      |  u_bank2  |
                    |        pins      pins (MY)   |
                    +-----------+------+-----------+
                                 AHB, TAP, scan

Bank
----

The bank contains four 256x128 data macros, one 64x256 tag macro and about 24,000 cells. The
macros take 7,174 um2 and the cells with scan about 3,700 um2. At 52% utilization, counted over
macros and cells, the bank needs (7,174 + 3,700) / 0.52 = 20,900 um2.

The first outline was 110.59 x 190.08 um (21,021 um2). The width is a whole number of 1.728 um
grid steps and the height 22 times 8.64 um, so that rows, the M4 and M6 pin tracks and the M6 bands
of the mirrored copy line up. The outline is set from the routed bank, so that it comes to 52%
within one point, with the height kept. The vertical tracks of the mirrored copy are offset by half
a pitch, which does not matter because no top wire connects to a bank on a vertical layer.

The bank synthesized to about 76,000 cells, three times the estimate, and its outline grew
to 188.352 um. On that outline the routed bank of R44 came to 55.08%, and 55.33% with the hold
buffers of its ECO (12,522 um2 of cells and 7,174 um2 of macros). Synthesis that keeps every
register apart adds 1.4% of cell area. The width was therefore 205.632 um (119 grid steps), and
R63 came to 51.63% on it (12,891 um2 of cells). The tag lookup then lost 432 flip-flops and their
multiplexers, about 410 um2 once routed, which would leave about 50.6%. The width is now
200.448 um (116 grid steps), for a core of about 37,900 um2 and about 51.9%.

In the bank as placed in the west column, every pin is on the east edge, on M4 and M6. The four
data macros stand in two face-to-face columns near the west edge, with the merge, ALU and MBIST
comparator logic in the channel between their pin edges. The tag macro and the tag pipeline sit
between that channel and the pins, and the atomic forwarding loop is one compact group beside the
merge.

The bank has about 760 signal pins (``in_`` 372, ``out_`` 344, MBIST 20, scan and control 20, settings
and events 6). The east edge has 3,960 M4 tracks and, outside the bands, 1,890 M6 tracks. Pins on
every fourth track give 1,462 sites, so 52% of them are used.

Banks route M1 to M6. One third of the M6 tracks over each bank is kept for the top as horizontal
bands that the bank leaves empty and that its abstract shows free. Each band is the middle third
of a 17.28 um period, and the bank's height holds eleven of them (63.36 um), which gives 990 M6
tracks per bank at the 64 nm pitch.

Top
---

The spine holds the top logic and its six macros, the fabric receive buffer toward the east and
the ordering queues toward the west. AHB, TAP, MBIST control, clock multiplexers and reset
synchronizers are at the spine's south end, beside their pins.

The top's logic stays in the spine. The south channel below the banks has no rows, and the rows
of the west and east edge channels are blocked to the placer, so that the port registers stay in
the spine and the core clock tree spans the spine only. Every west and east pin is on an M6 track
inside a band, so that its wire crosses the channel and the bank column in one straight run. No
repeater can stand over a bank, so each wire is driven across the column by a strong buffer
(BUFx12f): an input's buffer stands in the channel rows beside its pin, and an output's at the
spine's edge, with a small buffer beside the pin that drives the port. The flow places these
buffers, fixes them and keeps their wires from repair. Repair buffers that land on a bank are
moved to its edge that faces the spine.

The west ports (1,242 signals) cross the west column in the M6 bands of its two banks, 1,848
tracks in all, which is 67% of them. The fabric port (613 signals) uses 33% of the east column's
bands. The top routes to M7, and M8 and M9 carry power only.

A wire packed between other port wires reads most of its capacitance as coupling (52 of 58 fF on
``cpl0_ready`` in R52), which global routing does not see. The valid and ready wires of the four
west ports and the first and last wires of the two request ports (twelve in all) therefore have a
routing rule that keeps the M6 track on each side free,
and the place and route stages repair their paths against budgets 80 ps tighter than the
specification's (``flow/iowc/implementation.sdc``). Sign-off uses the specification's budgets.

The spine carries about 1,970 north to south wires at its midline, on M3, M5 and M7, which
64.2 tracks per um (36, 48 and 64 nm pitch) would carry in 48 um (DR-10). The top's own logic
came to 56,405 cells against the 16,000 planned (TS-2), and on a 48.384 um spine its cells took
about 80% of the spine's area, so the cells' own wiring left too few tracks for the crossbar. The
global route of R28's tree, with one congestion iteration, overflowed by 544,615, with up to 19
wires too many per routing cell on M3, M5 and M7. The spine is therefore at least 91.584 um wide,
and the same global route of a placement on it (R29) left 9 vertical overflows (TS-16). It is
widened from there to put the east column's origin on the 8.64 um grid, which gives 96.768 um
with the bank of 200.448 um.

The die is 508.032 x 389.34 um: two banks of 200.448 um and the spine across, with the 5.184 um
west and east channels, and two banks of 190.08 um above the 8.64 um south channel. Every
channel is at most 12 um wide. The die follows the bank's outline, with the spine widened to the
grid as above.

Power grid
----------

The bank has M1 and M2 followpins, M5 straps 0.216 um wide at 2.7 um pitch and M6 straps, and
its supply pins are its M6 straps outside the bands. The memories' grid keeps a halo of 2.0 um
above and below each memory, inside the rows' 2.16 um, because pdngen sets no via stack on a rail
that lies on the halo's edge. The top adds M7 straps at 10.8 um pitch, which drop onto the
banks' M6 straps. Over each bank it adds a strap pair at the middle and at each end of the bank's
supply pins, since the analysis draws a block's current at the middle of each pin shape, and the
bank's pins have a second, short shape at one end. The top also has a power-only mesh on M8 and M9 under a bump array at 50 um pitch, with
eight 1.6 um strap pairs a bump pitch on each layer. Each memory in the spine has its own M5, M6
and M7 straps, dropped from M8. VDD and VSS bumps alternate in a checkerboard, so bumps of one
rail are 70.7 um apart. The supply sources for analysis are four points on the M9 strap of the
bump's rail under each pad.

The static IR-drop limit is 3% per rail at 1.25 times the workload power, which is 2.4% at the
workload power. Bank and top drops add, so the limit is shared between the levels.

=====  =====================  ===========================
Level  Share at workload      At 0.63 V
=====  =====================  ===========================
Bank   0.4%                   2.5 mV
Top    2.0%                   12.6 mV
Sum    2.4% (3% at 1.25x)     15.1 mV (18.9 mV at 1.25x)
=====  =====================  ===========================

The scenarios are full-rate line writes on all four banks and MBIST on all 26 macros. Macro power
for the analysis is 3.0 mW per 256x128 or 64x256 macro and 1.5 mW per two-port macro at 800 MHz
(estimates). At the top, each bank counts with the power of its own line-write run. The project's
script adds both levels' drops at 1.25 times each scenario.
