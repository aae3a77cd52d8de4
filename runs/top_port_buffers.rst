Top port wires, scan gates and hold at global route
===================================================

R49's top missed the slew limit of 250 ps at 2,352 pins at SS. Most of them lie at the two ends of
the west and east port wires, which cross a bank column whole on M6 in a band, since no cell can
stand over a bank: 753 input buffers at the spine's edge, fed across the column by the port's own
BUFx4, and 450 completion outputs driven from the spine. The worst pins were the B inputs of the
32 scan output gates at 1.37 ns, on the test mode net, which the flow holds constant and so never
buffers, and the TAP's registers saw 208 ps of clock slew at TT on one leaf net that the 20 clones
of the TAP's clock gate loaded along the spine.

Changes
-------

Commit 79e052e made four changes to the top's flow, and R52 is the top built by make at that
commit on R51's bank views.

- The west and east channels keep their rows, blocked to global placement. A BUFx12f beside each
  input pin drives the wire into the port's buffer at the spine's edge, and a BUFx12f at the
  spine's edge drives each output's wire into a BUFx4 beside its pin. The flow places the 1,857
  pin buffers itself and fixes them. The M5 straps move to an offset of 2.7 um, so that a pair
  runs over the row ends of both channels.
- The scan output gates stand beside the scan output pins at the south edge.
- The TAP's clock gates stay on the TAP tree, so the tree builder clusters them with its
  registers, and each clone of a clock gate gets its own tie cell.
- The route stage repairs hold at the top too. On R49's tree it inserted 372 buffers in a few
  minutes (-16.9 ps to +8.4 ps at SS on the global routes), where R42's stalled.

A trial placement on R49's views failed three times before R52 ran:

- ``ODB-0372 Attempt to disconnect iterm _71836_/A2 of dont_touch net``: with only the pin buffer,
  the wire's net ran into the spine logic, and setup repair tried to swap pins on it. Each wire
  now runs between two buffers, so its net has one driver and one load.
- ``DPL-0036 Detailed placement failed`` on 32 cells that global placement left inside the east
  channel's blockage. They are now moved to the spine's edge before legalization.
- ``DPL-0004 Placed in rows check failed (7489)``: legalization counts the taps and pin buffers
  under a blockage as off their rows. The blockages are removed once the pin buffers stand.

Results
-------

R52 routed in detail with no violation in 1 h 53 min (peak 40.2 GB, eight threads), against 1 h 40
min for R49. The figures are from the flow's own extraction at each stage.

=========================  ======================  ======================
Report                     R49                     R52
=========================  ======================  ======================
setup, SS, global route    +25.0 ps                +22.9 ps
hold, SS / FF, global      -16.9 / -1.4 ps         +10.0 / +4.6 ps
setup, SS, routed          -91.8 ps                -92.9 ps
hold, SS / FF, routed      -37.8 / -12.0 ps        -11.2 / -4.1 ps
slew, SS, routed           2,361 pins              2,027 pins
port wire ends over 250    1,321                   894 (median 344 ps)
=========================  ======================  ======================

The hold repair at global route took the routed hold misses from -37.8 ps to -11.2 ps at SS. The
pin buffers took a third of the port wires off the slew list, and none of the port pins is on it
now, but 894 wire ends remain, with a median of 344 ps. The wire itself sets that: about 210 um of
M6 reads 57 fF once extracted, and the BUFx12f that drives it adds little to the wire's own delay
(205 ps from the spine's output buffer to the pin buffer's output). No repeater can stand over the
bank, and the bands leave no room to double the wires' width (1,242 west wires on 1,848 band
tracks). Setup is unchanged: the worst paths run from ``cpl0_ready`` and ``cpl1_ready`` into the
enables of the completion port's output registers (256 data bits, the tag and two flags), which
the ready input drives directly (-92.9 ps, 219 endpoints).

The test mode net still reached the four banks' ``test_mode`` pins and the clock multiplexers
unbuffered (888 ps at SS), and so did the scan output gates that share it. Commit c0c8022 frees
test mode for the placement's repair, which has not yet run.

Sign-off
--------

R52's ``signoff run`` left out DRC and the function group, as R49's did. LVS, routing, equiv,
rtl, structure, crossings, placement, macros, power, parasitics and corners pass, and the gate-level
runs pass on the final netlist (24 of 24). Its slack items against R49's:

=====================  ======================================  ======================================
Item                   R49                                     R52
=====================  ======================================  ======================================
setup, SS, func        -95.7 ps, 288 endpoints, 14.23 ns       -97.6 ps, 499 endpoints, 26.62 ns
output setup, SS       met                                     -72.7 ps on ``req1_ready``
hold, FF / SS, func    -9.9 / -38.5 ps                         -4.1 / -12.1 ps
hold, SS, shift        -53.1 ps                                -23.1 ps, 76 endpoints
removal, SS, shift     -137.3 ps on ``ahb_hresetn``            -139.2 ps on ``ahb_hresetn``
slew, SS               2,352 pins, worst 1.371 ns              2,019 pins, worst 0.888 ns
=====================  ======================================  ======================================

``req1_ready`` now passes two buffers and the wire between them, where R49 had one. ``grid`` fails
on 3,714 supply pins on no net: the final stage's ``global_connect``
passes over the pin buffers, which are marked do-not-touch (``ODB-0383 output36631_pin is marked
do not touch and will be skipped in global connections``). The cells stand on their rails, and LVS
passes. Commit 6893744 ties them before they are marked. ``make check-scan`` fails on the 32
lockups out of the banks, which repair sized up to DLLx2 to drive the wire to the scan output
gates, and commit 6d0ba91 moves those lockups beside the gates. Neither commit has run yet. The
scan shift simulation passes on all 32 chains of R52's final top with R51's banks, and the other
checks of ``make checks`` that ran (cells, SLVT share, channels, bank utilization) pass.

The run ended ``SIGNOFF FAIL iowc (not signed off): 17 passed; failed: grid, ir, slack; open:
size, clocks, electrical, levels, record``. SDC, constraints and exceptions pass. ``ir`` could not
solve the drop (``the current of output36631_pin, output36632_pin, output36633_pin and 1854 more
cannot be counted, since their supply pins are on no supply net``). Clock slew at TT is over
60 ps at 29 register clock pins, worst 102.7 ps at ``u_mbist_control.result[1]`` (R49: 39 pins,
208.0 ps at ``u_tap.tdo``). ``levels`` stays open since R51's own run is no pass.

Flat timing of R52 with R51's bank netlists (``make check-flat-timing``) reads, in ``func`` and
``mbist``, setup -103.7 ps at SS and met at FF, hold -43.9 ps at SS and -24.4 ps at FF, and in
``shift`` and ``capture`` hold down to -178.9 ps at SS. Each bank copy has 68.5 ps of skew at SS
and the levels together 119.9 ps (88.9 ps at FF; R49 123.2 and 89.7 ps).
