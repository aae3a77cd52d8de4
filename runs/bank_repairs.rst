Bank on the repaired RTL, and the ECO in every mode
===================================================

The RTL of both levels changed after R57 and R54: the bank's pointer runs, two waits in the
chaining tracker that nothing woke, the request crossbar's age order, the fill requests held
behind writebacks, the AHB slave's and the TAP's resets, the MBIST result select and the event
counters. Every layout figure before R60 is therefore of the earlier RTL, and both levels are laid
out again. This record covers R60, R61, R63 and R65, the bank builds since, and the changes to the ECO and
the outline that they led to.

The ECO and the modes
---------------------

Sign-off checks hold in every mode, but the ECO read the flow's functional constraints alone. Their
hold false paths between ``clk`` and ``fclk`` kept the paths between the core and fabric trees out
of its repair, and in ``shift`` and ``capture`` both trees carry ``scan_clk``, where R54 missed
hold by 26.2 ps at SS. The ECO now makes a mode of the flow's constraints and one of each of the
sign-off constraints of ``shift``, ``capture`` and ``mbist``, with a scene at each corner, and its
repairs see all eight scenes.

The first form read each mode's file into a session that held the other modes' scenes. The port
budgets' clock arrival, which every constraint file sources, walks the paths of every scene and
looks up each path's clock in the mode being read, and it stopped on the bank's shift file::

   Error: shift.sdc, 36 invalid command name "NULL"

On a small routed block the same reading also sent the commands of a file that followed the
arrival's timing update to the mode of the current scene. The ECO now creates every mode and scene
before it reads any file, reads each file with a scene of its own mode current, and first gives
every mode a virtual clock of each clock name of the other modes, which reaches no register and
which no constraint names. On the small block each mode then read its own uncertainty and
reference pins (hold -5.5 ps in the main mode and -57.5 ps with the shift file's 60 ps).

The clock-first global route at the start of the ECO updates timing for every net it orders, and
with eight scenes it had not finished after 30 minutes on R60's placement. The ECO now routes nothing itself. It repairs on the extracted wires and writes the
placement, and a second stage opens that with the main mode alone, routes it globally clock nets
first, takes the wires off every signal net and routes them again.

A probe of the repair session on R60's placed and repaired database, with estimated wires, read
all eight scenes and repaired hold across them in 12 minutes:

======================  ==================  ==================
Scene                   Before repair       After repair
======================  ==================  ==================
main, SS setup / hold   +43.7 / +17.5 ps    +40.1 / +21.5 ps
main, FF hold           +5.7 ps             +11.0 ps
shift, SS hold          +1.2 ps             +14.8 ps
shift, FF hold          0.0 ps              +11.0 ps
capture, FF hold        +5.7 ps             +11.0 ps
======================  ==================  ==================

It sized 84 slow nets' drivers, split one clock buffer and inserted 2,129 hold buffers. This is
an estimate on global-route wires, not a routed result.

R60 and R61
-----------

R60 built the bank by make from the RTL of commit 72787ae with the flow of commit 62008e8, at
four threads, to try the flow's changes while the RTL was repaired. Its detailed route was
stopped in its first iteration so that R61 could use the memory (R60's router held 25 GB), and its
route-stage database served the probe above.

R61 built the bank by make from the repaired RTL (commit 29d200f, whose bank files are those of
the current commit) at eight threads, through detailed routing. Synthesis gave 78,078 cells
(R60: 77,692), and the route stage ended with 89,575 cells.

=====================  ================  ================  ================  ================
Report                 Placement         Clock tree        Route stage       Routed, extracted
=====================  ================  ================  ================  ================
setup, SS              +33.0 ps          -27.9 ps          +19.6 ps          -20.2 ps
setup TNS, SS          0                 -97.0 ps          0                 -277.9 ps
hold, FF               -1.5 ps           +9.4 ps           +0.2 ps           -5.6 ps
hold, SS               +10.0 ps          +12.3 ps          +13.3 ps          -2.5 ps
=====================  ================  ================  ================  ================

The tree stage inserted 7,456 hold buffers, and the route stage 35 more. Detailed routing took
1 hour 37 minutes at eight threads beside the benches and ended with no violation (44,823, 14,068,
12,449 and 861 after the first four iterations), and the antenna check found none.

R61's stages up to detailed routing ran with the stage library of commit 62008e8, which held the
first form of the ECO's reading of the modes as a procedure. Moving that reading into the ECO
changed no procedure that these stages call, so their stamps were written again from the current
files instead of running the stages again.

The ECO's repair session then ran on R61's extracted wires in 25 minutes. Its first report shows
the test modes' misses that the functional constraints alone did not show:

=====================  ======================  ======================
Scene                  ECO start (extracted)   ECO placed (estimate)
=====================  ======================  ======================
main, SS setup         -20.2 ps                +34.2 ps
main, FF hold          -5.6 ps                 +11.0 ps
main, SS hold          -2.5 ps                 +14.9 ps
shift, FF hold         -4.0 ps                 +11.0 ps
capture, FF hold       -2.2 ps                 +11.0 ps
=====================  ======================  ======================

It split two clock buffers over the fanout limit, sized up 362 slow nets' drivers in eight rounds,
buffered 10 nets whose drivers had no larger size, swapped 41 cells to a faster threshold flavour
and inserted 753 hold buffers, with no endpoint left for the buffers at the pins. Its routing
stage took the wires off 89,998 nets and routed them again in 68 minutes at eight threads, with no
violation and no antenna fault. In the main mode the routed ECO reads setup -6.6 ps at SS (TNS
-19.2 ps) and hold +3.5 ps at FF and +16.2 ps at SS, so routing took about 41 ps of the 34.2 ps of
estimated setup (R57: 30 ps, from +37.9 to +8.2 ps). The routing stage reports the main mode alone.

Threshold swaps after the ECO's routing (R63)
---------------------------------------------

All seven endpoints under 0 ps were bits of the atomic unit's result register, on one path shape
from ``u_control.beat4`` through three placement buffers and an OR tree, with the capture clock
43 ps earlier than the launch clock. Another repair round with a larger margin would route every
net again (68 minutes) and lose an unknown part of it once more. A cell of another threshold
flavour has the same footprint and pins, so a swap needs no new wire. The flow now has a stage
after the ECO's routing, ``eco_swap.tcl``, that reads the routed ECO with its extracted wires and,
round by round, swaps the cells of largest delay on each path under 10 ps to the next faster
flavour until their expected gain (a sixth of their delay) covers the shortfall. Cells with under
25 ps of hold slack in either corner are left alone. Both levels are now filled from this stage.

The first form swapped cells while it walked the found paths, and the session stopped with a
segmentation fault, since a swap leaves the paths found before it stale. It now reads every path
of a round before the first swap.

R63 is R61 taken through this stage by make at commit 650dff2 and then filled, streamed and signed::

   eco: swap round 1, 4 cells on 20 paths under 10 ps
   ...
   eco: swap round 6, 1 cells on 4 paths under 10 ps
   eco: 9 cells swapped to a faster flavour

=====================  ================  ================  =====================
Report                 Routed ECO        After swaps       ``signoff run``
=====================  ================  ================  =====================
setup, SS              -6.6 ps           +9.7 ps           +9.65 ps
setup TNS, SS          -19.2 ps          0                 0
hold, FF               +3.5 ps           +3.5 ps           +3.5 ps
=====================  ================  ================  =====================

The whole recorded ``signoff run`` of R63 passes 27 checks, among them slack and electrical limits
in every mode and corner, DRC, LVS, equivalence, ``rtl``, crossings, gate-level runs, mutants (the
two known survivors), coverage, IR drop and clocks. It fails one::

   FAIL  size         1 of 2 items passed, 30 s
           fail cells: 72109 cells (at most 72000), buffers and ties aside; 48000 planned

The synthesized bank came to 72,109 cells against sign-off's limit of 72,000 (1.5 times the
48,000 of the limits file), after the three bank repairs added logic to a count that had been brought just under it. The bank
is therefore not signed off. The count must come down in the RTL, and the bank must then be laid
out again.

The smaller tag lookup and the narrower outline (R65)
-----------------------------------------------------

The tag lookup carried each set word at its full 256 bits through its save, B3, B4 and B5
registers, although only bits 0 to 36 of each 64-bit way are ever set. Commit 128e874 carries
those 37 bits a way and writes the rest as zero, which takes 432 flip-flops and their
multiplexers out. Sign-off's count of the synthesized bank falls from 72,109 to 69,549 cells
(``signoff run --only size``), and the bank's bench, mutants (28 of 30, 20 of 20 in control
logic, the same two survivors) and coverage pass on it.

The fewer cells would leave the routed bank near 50.8% on the 205.632 um outline, against 52%
within one point, so commit 23eb05f narrows it by three grid steps to 200.448 um (a core of
37,885 um2). The top's spine widens by the same amount, so that the east column stays on the
8.64 um grid.

R65 builds the bank on both by make at commit 23eb05f. Synthesis gave 75,311 cells, the tree stage
inserted 8,220 hold buffers, and the route stage ended with no overflow (8 minutes of global
routing) and 19,532 um2 of cells and memories, 51.56% of the core before the ECO's hold buffers
(R61 added 221 um2 there).

=====================  ================  ================  ================
Report                 Placement         Clock tree        Route stage
=====================  ================  ================  ================
setup, SS              +21.2 ps          -25.6 ps          +20.2 ps
setup TNS, SS          0                 -398.6 ps         0
hold, FF               -7.5 ps           +9.7 ps           -7.2 ps
hold, SS               +8.5 ps           +16.0 ps          +6.9 ps
=====================  ================  ================  ================

The bank's route stage leaves hold to the ECO. Its detailed route ran beside the top's sign-off
run and the benches with the lowest claim on memory, and the kernel stopped it for memory in its
third iteration (33,817 and 12,558 violations after the first two, 32.7 GB). R65 has therefore
no routed figure, and its utilization of about 52% after the ECO is an estimate.

The top on R61's routed views
-----------------------------

R62 is a trial of the top's stages by make at commit 5892b58 on views written from R61's routed
bank before its ECO, to see the repaired top early. Synthesis gave 60,560 cells, and the tree
stage inserted 7,922 hold buffers. At the tree the worst paths are the west handshake ports,
which the flow times against their budgets plus 80 ps, as R52 showed before the route stage's
repair (R59 went from there to +41.3 ps):

========  ====  ======  =====  =====================================================
Slack     Ends  Levels  Cells  Start and end
========  ====  ======  =====  =====================================================
-251.4    8     3       7      cpl0_ready to g_completion[*].u_port.tag[*]
-244.1    238   3       7      cpl0_ready to g_completion[*].u_port.data[*]
-156.5    1     2       6      u_request1.ready to req1_ready
-114.4    147   3       7      cpl1_ready to g_completion[*].u_port.data[*]
-98.5     1     4       10     req0_first to u_request0.ready
========  ====  ======  =====  =====================================================

The TAP's flip-flops with their new asynchronous reset are timed there: their recovery checks
against ``tck`` are met by 9.9 ns. R62's route stage had started when this record was written.
The top must be built again on the views of R61's ECO, so none of R62's figures is a sign-off
figure.

