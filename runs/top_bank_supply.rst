Top supply over the banks and hold between the trees
====================================================

R54 was the first top run that counted each bank with its own recorded power (56.9 mW), and its
drop read 2.77% on VDD and 2.35% on VSS against the top's share of 2.0%, worst at the banks. Each
bank's node in sign-off's voltage report read 19.4 mV of drop on VDD, where the top's cells in the
channels beside it read 9 to 11 mV and the spine's about 7 mV.

The current report shows where the banks' current enters their pins. Of u_bank3's 83.6 mA on
VDD, the M6 to M7 vias in the two columns beside the bank's middle carry 2.5 to 3.4 mA and 1.2 to
1.6 mA each, the column nearest the pins' outer end 1.2 to 1.7 mA each, and the other 16 columns
under 0.8 mA. Sign-off's solver draws a block's current at the middle of each of its supply pin
shapes, and each of the bank's M6 supply pins has two shapes, the whole strap and a 32 nm piece at
its end in the bank's own frame. On R54 the middle points lay 2.5 to 2.9 um and the end points 2.9
to 8.5 um from the nearest M7 strap of their rail, so the current crossed that much of a 0.576 um
M6 strap at 0.38 ohm a square. Lines of ``ir/VDD.current.csv`` at u_bank3's middle (x = 405.38 um)
show it::

   M6,402.3000,300.0600,M6,405.3800,300.0600,4.136e-03
   M6,405.3800,300.0600,M6,413.1000,300.0600,1.971e-03
   M6,402.3000,230.9400,M7,402.3000,230.7580,3.417e-03

Commit e6f3919 gives the banks' grid a strap pair at the middle and at each end of the pins, in a
pattern that is symmetric and so serves the mirrored column, and repeats the core's M7 pattern over
the banks, since a macro grid with M7 straps takes the core's straps off the bank. Its first form
had only the three pairs and left three M7 straps of each rail over a bank, where R54 had 19. A
probe of both floorplans with the analysis's layer resistances, the same bump sources and only the
four banks' power (56.9 mW each), not a sign-off run, gave:

===========  ================  ====================  ======================  ======================
Rail         R54's floorplan   three pairs,          core pattern and        core pattern, middle
                               no core M7            three pairs (R56)       and outer pairs
===========  ================  ====================  ======================  ======================
VDD          2.48%             1.70%                 1.40%                   1.40%
VSS          1.78%             not run               1.09%                   1.18%
===========  ================  ====================  ======================  ======================

The last column is the grid that R56's route stage led to (below).

R54 also missed hold by up to 26.2 ps at SS in ``shift`` and ``capture``, from
``u_core_registers.read_data`` into ``u_ahb_slave.hrdata``. In those modes ``scan_clk`` clocks both
trees, while the functional constraints drop the hold checks between ``clk`` and ``fclk``. Only the
clock tree stage lifted them, and the route stage's hold repair did not see these paths. In the
flow's constraints (``flow/iowc/implementation.sdc``) the checks are now lifted for every stage. A
trial of the route stage on R53's views found 32 such endpoints short by up to 31.8 ps at SS on
global routes, next to the fabric inputs.

The same trial also held the fabric inputs to 25 ps beyond their hold budget, since R54's inputs
lost up to 23 ps of hold from global route to extraction. That left 243 of them short by up to
47.2 ps on global routes, and the route stage's hold repair had not ended after an hour (R54's
route stage took 14 minutes), so commit 1489501 drops it. A 5 ps hold uncertainty for the flow,
tried first for R54's bank ports at FF (-3.0 ps), took the tree stage's hold repair from 7,849 to
12,414 buffers and still left -32.2 ps at ``u_mbist_control.result[33]``, and was dropped too.
The route stage repairs setup to 40 ps (R54 lost 36 ps from global route to extraction on the
core reset's spread into the request crossbar's queue pointers).

R56: the top on R55's views
---------------------------

R56 built the top by make at commit 1489501 on R55's views and was stopped after its route stage,
before detailed routing. The route stage repaired setup to +40.0 ps on global routes. Its hold
repair, now with the checks between the trees, ran for 50 minutes and kept nothing::

   [INFO RSZ-0046] Found 476 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -30.614 | -1048.328 | u_ahb_slave.hrdata[21]$_SDFFE_PN0P_/D
       final |       0 |       0 |            0 |    +0.0% | -15.061 |   -15.061 | u_fabric_receive.input_data[3]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The incremental global route after it ended with congestion (``GRT-0115``), one track over on
``req1_ready``'s wire at x = 209.8 to 210.3 um, which is the west banks' pin edge, where the added
strap pair at the pins' inner end had taken the M7 tracks that the port wires turn on. Three
``cpl0_data`` wires read up to 1.17 ns of slew there, and setup fell to -146.8 ps on
``cpl0_data[100]``. The inner end of a bank's pins carries no current in the analysis, since the
short shape lies at the outer end in both columns.

The top's grid now has one macro grid a column, each with pairs at the middle and the outer end
only, and the hold checks between the trees are back in the clock tree stage alone, where a 30 ps
larger uncertainty on those paths covers what routing takes from them.

R58, a trial of the top's flow of commit f6f1061 through its route stage on R53's views, left no
overflow and met every check on global routes:

=========================  ======================  ======================
Report                     R54 (commit 9530769)    R58 (commit f6f1061)
=========================  ======================  ======================
hold buffers, tree stage   7,849                   7,953
hold buffers, route stage  421                     405
setup, SS, repaired        +22.2 ps                +40.4 ps
hold, SS / FF, repaired    +8.1 / +10.0 ps         +10.1 / +9.9 ps
overflow                   0                       0
=========================  ======================  ======================

R59 then built the top by make at commit c15fdc2 on R57's views through its route stage: setup
+41.3 ps, hold +10.0 ps at SS and FF on global routes, no overflow, with 8,037 hold buffers at the
tree and 420 at global route. The top has not been routed in detail with this flow, so its
sign-off figures are still R54's.
