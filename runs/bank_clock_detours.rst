Clock detours and hold in the routed bank
=========================================

R37 routes R36's tree, the RTL of commit cb9c0f3. Its global route, before any repair, read
-582.7 ps of setup and -106.8 ps of hold at FF, where the tree had read -0.7 ps and +9.6 ps. The
worst setup path started at a register clocked 470 ps after the edge, against 296 ps at its
capture, and the worst hold paths ended on the write data of the north memories::

   clkbuf_4_10_0_clk/Y   46.2 fF   slew 322.9 ps   wire 107.5 ps   (SS)
   u_data1.u_macro/clk   357.9 ps  against 180.2 ps at the launching line[119]
   u_data1.u_macro/wd_in[119]   hold -106.8 ps (FF), 276 memory data pins of u_data1 and u_data3

Three clock nets carry the difference. Each feeds leaf buffers in the channel between the west
and east memory columns from a buffer east of ``u_data3``, and the global router takes them
around the memory through the gap between the south and north memories:

=========================  =================  ================  =======================
Clock net                  Placement, wire    Global route      Routed alone
=========================  =================  ================  =======================
clknet_4_10_0_clk          12.92 fF           41.51 fF          13.57 fF
clknet_6_10__leaf_clk      14.60 fF           34.19 fF          16.27 fF
clknet_6_8__leaf_clk       12.56 fF           28.78 fF          13.73 fF
=========================  =================  ================  =======================

Routed alone, the trunk crosses ``u_data3`` on M6 just above a band, so the detour comes from the
signals that cross the memory beside it. Two probes of the same tree did not remove it. Setting
the global router's adjustment to 0 on M5 and M6 over the memories left the three nets at 25.4,
24.5 and 43.6 fF, and marking the default vias so that M5 over the memories is not halved (as the
top does for M6, runs/top_routing.rst) raised the M5 resources by 12% and left them at 38.2, 20.3
and 30.2 fF. The clock nets are not yet routed ahead of the signals (TS-19).

Hold repair at global route had not ended after two hours on R36 and took an hour on R33, so the
bank's route stage now repairs slew only, and R37 went on to detailed routing without hold repair.
Detailed routing took 1 h 8 min at 6 threads and ended with no violation and no antenna. Fill,
GDS and a whole ``signoff run`` followed, on the flow of this record's commit with the final
stage reading the detailed route::

   SIGNOFF FAIL iowc_bank (not signed off): 20 passed; failed: gatesim, size, equiv, clocks,
   electrical; open: rtl, ir, slack
   fail setup/func/SS: -0.20175 ns, u_data.g_column[1].u_column.captured[100]$_DFF_P_/QN to
   u_data.u_atomic.result[63]$_DFF_P_/D; 231 of 31905 endpoints miss, by 20.17 ns in all
   fail hold/func/FF: -0.095831 ns, u_data.g_column[1].u_column.line[119]$_DFFE_PP_/QN to
   u_data1.u_macro/wd_in[119]; 383 of 31905 endpoints miss, by 20.14 ns in all

The gatesim, size and equiv checks failed only because the run's folder held no synthesized
netlist. Run again with it (``--only equiv,gatesim,size``), all three pass (24 of 24 gate-level
runs, 6 of 6 equivalence items), so 23 checks pass in all, and ``--only size --record`` added the
synthesized cell count to runs/signoff.csv. The setup miss is the detour again: the
launching ``captured`` register in the channel is clocked at 433 ps and the atomic result at
266 ps, and the path crosses the memory column in six wire buffers. Without the 167 ps between
the two clock branches, this path would read about -35 ps (an estimate, not a run).

The scan shift simulation passes on all eight chains of R37's final netlist.

The ECO
-------

The ECO stage (``make iowc_bank-eco``) extracts the routed wires with the kit's rules, reads them
at both corners, repairs hold, and routes again. Its extraction of R33's routed database gave
-213.379 ps of setup on 1,217 endpoints, the figure of R33's sign-off. On R37 it read
-201.8 ps and -95.8 ps, and hold repair took the worst hold to -54.0 ps at FF in 15 minutes
(1,829 endpoints, 1.4% more area). What is left runs between scan inputs across the channel,
where the two clock branches differ by 130 ps, and repair stopped with RSZ-0064. What was
found on the way:

- Setup repair stopped at once without a global route (the router's callbacks crash on the
  first swapped cell), and with one it stopped on RSZ-0074 (a net whose route misses a pin),
  also with rebuffering left out. With sizing and threshold swaps alone it had not finished one
  pass in 12 minutes on the worst fifth of the endpoints, so the ECO repairs hold only.
- With the routed wires kept, detailed routing of the changes had 2.8 million violations at 90%
  of its first pass and 38 GB, and was stopped. The ECO now takes every signal wire off and routes
  the whole bank again on the updated global routes. That full route has not yet run, so the
  final stage still reads the detailed route unless ``FINAL_SOURCE=eco`` is given.
- The stage reports after detailed routing and fill read +195.8 ps of setup from the extracted
  wires that were not read back. The flow now reads them back at both corners, and the final
  stage run again so on R37 reads -201.8 ps and -95.8 ps, as sign-off does, and a clock skew of
  245.8 ps (report_clock_skew). R33's 92.4 ps came from a report without its wires.

=============================  ===============================  ===============================
Check                          R33 (commit 62863fa)             R37 (commit cb9c0f3)
=============================  ===============================  ===============================
Setup at SS                    -213.4 ps, 1,217 endpoints       -201.8 ps, 231 endpoints
Setup TNS                      -97.3 ns                         -20.2 ns
Hold at FF                     -4.2 ps, 20 endpoints            -95.8 ps, 383 endpoints
Slew at SS                     met                              69 pins, worst 470.4 ps
Clock slew at TT               263 pins, worst 108.0 ps         435 pins, worst 105.4 ps
Port skew                      met                              1 register, 102.9 ps
Clock skew, final stage        92.4 ps, wires not read back     245.8 ps
IR drop, VDD and VSS           0.89% and 0.91%                  0.84% and 1.20%
Utilization                    56.5%                            55.07%
DRC, LVS, routing              pass                             pass
Power                          57.0 mW                          55.9 mW
=============================  ===============================  ===============================

Clock nets first (R39)
----------------------

OpenROAD's global router sorts its nets for every rip-up pass by pin order, and in its
resistance-aware mode it puts clock nets ahead of all others in that order. Two other ways of
routing the clocks first were tried on R36's tree and given up. A route of the clock nets alone
(``set_nets_to_route``) is cleared by the next ``global_route``, which starts from an empty
grid, and the incremental mode reroutes only nets that a cell move has marked, and crashed on a
net that the first route had left out (a segmentation fault in ``GlobalRouter::addDirtyNet``).
Blockages under the clock wires, with the signals routed in a second pass, kept the clocks
short, but that pass routed the nets of the later repair without the other nets' usage.

The route stage now gives ``-resistance_aware`` to its first ``global_route`` (and the ECO to
its own). R39 ran that stage on R36's tree, the same database as R37, from the worktree of
commit c89a055::

   measure: clknet_4_10_0_clk wire 13.31 fF
   measure: clknet_6_10__leaf_clk wire 16.18 fF
   measure: clknet_6_8__leaf_clk wire 13.57 fF
   measure: u_data1.u_macro/clk arrives 370.7 ps      (529.6 ps without the option)

=============================  =====================  =====================
After the route stage          Without it (R37)       R39
=============================  =====================  =====================
Three clock nets               41.5, 34.2, 28.8 fF    13.3, 16.2, 13.6 fF
Setup at SS                    -182.0 ps              -46.1 ps, 3.6 ns TNS
Hold at FF                     -106.8 ps              -1.3 ps
Clock skew                     260.0 ps               130.9 ps
Overflow                       0                      0
Wire length                    796,632 um             792,953 um
Route stage time, 4 threads    6 min                  7 min
=============================  =====================  =====================

More of the wire goes to M5 and M6 (88.0 against 76.4 mm on M5), and the router puts about 4%
more vias. The skew that is left (130.9 ps, against 129.3 ps with placement wires) is the tree's
own, and it is measured here from global routes only.

Detailed routing took 58 min at 6 threads and ended with no violation after 12 passes (29,594
after the first) and no antenna. Fill, GDS and ``signoff run`` followed, with the function group
left out, since it passed in CI on the same RTL::

   SIGNOFF FAIL iowc_bank (not signed off): 19 passed; failed: clocks, goals; open: rtl, ir,
   slack, electrical
   fail setup/func/SS: -0.090481 ns, u_control.beat4[62]$_DFF_P_/QN to
   u_data.u_atomic.result[125]$_DFF_P_/D; 128 of 31905 endpoints miss, by 6.874 ns in all
   fail hold/func/FF: -0.000316 ns, ... to u_tracker.g_entry[1].g_slot[1].be_value[5]$_DFF_P_/SI

The ``goals`` check fails only because the bench, which prints the goals' figures, was left out
of the run. The setup miss that is left is a logic path and not a clock one. The beat register's
bits fan out to the atomic unit of every column through a tree of five buffers (about 330 ps)
ahead of the unit's own logic, 17 levels in all, and setup is not repaired after the tree.

=============================  ===============================  ===============================
Check                          R37                              R39
=============================  ===============================  ===============================
Setup at SS                    -201.8 ps, 231 endpoints         -90.5 ps, 128 endpoints
Setup TNS                      -20.2 ns                         -6.9 ns
Hold at FF                     -95.8 ps, 383 endpoints          -0.3 ps, 1 endpoint
Clock skew, sign-off           150.8 ps                         67.3 ps
Clock skew, final stage        245.8 ps                         127.7 ps
Port skew                      102.9 ps (fail)                  24.6 ps (pass)
Slew at SS                     69 pins, worst 470.4 ps          34 pins, worst 319.7 ps
Clock slew at TT               435 pins, worst 105.4 ps         367 pins, worst 101.2 ps
IR drop, VDD and VSS           0.84% and 1.20%                  0.70% and 0.95%
Utilization                    55.07%                           55.06%
DRC, LVS, routing              pass                             pass
Power                          55.9 mW                          55.8 mW
=============================  ===============================  ===============================

The scan shift simulation passes on all eight chains of R39's final netlist (1,903 or 1,904
cells each). The ECO's route of every net again has not run. R39 still routes R36's tree, whose
clock buffer ``clkbuf_6_6__f_clk`` drives 34 pins against 24.
