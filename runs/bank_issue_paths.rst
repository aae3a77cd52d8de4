Input buffer, atomic loop and gate-level faults
================================================

R27's sign-off left two groups of setup misses. The input buffers decided each store from the
bank's choice of its next beat in the same cycle, so 1,673 entry bits of the request buffer sat
behind 20 to 25 logic levels (-67.4 ps). The atomic unit selected its old value through the
forwarding registers, which fan out to every bit of a column, and then compared 128 bits in a
chain of OR gates (-102.4 ps). Commit a780a2e stores a beat from the buffer's registered state,
with the spare moving into the ring a cycle later, and lets the atomic unit add and compare on
all three candidate columns and select after (TS-15). R30 took that RTL through the tree::

   R30 placement   setup wns -3.5 ps      8 failing endpoints
   R30 tree        setup wns -62.0 ps     register spread 77.6 ps

   -62.0   226  22  u_fabric_queue.read_pointer[*] -> u_data.data1[*]
   -45.1    54  27  u_control.beat4[*] -> u_data.u_atomic.result[*]
   -44.5    62  20  u_tag_lookup.same5 -> u_evict.g_record[*].line_value[*]

The entry bits are gone from the list. What is left runs from the head of either buffer through
the choice of the next beat into the B1 registers, and that choice needs a pipeline stage of its
own, which is not made yet.

Setup repair after global routing was tried on R30's tree. In 377 iterations its worst slack stayed
between -92 and -101 ps on the same B1 registers, so the run was stopped and the flow keeps no
setup repair there.

Commit a780a2e left the bank's mutants at 25 of 30 caught (85% needed). Each candidate then had a 32-bit
and a 64-bit adder, and a survivor stood in the upper half of a 32-bit one, which no result
reads. Commit 62863fa muxes the operands ahead of one adder per candidate, and mutants pass at
both draws. R32 is the bank at 62863fa::

   R32 placement   setup wns -218.1 ps before repair, -89.4 ps after
   R32 tree        setup wns -151.0 ps    register spread 69.8 ps

   -151.0  254  27  beat_addr[*] -> u_data.data1[*]
   -133.0    6  32  beat_addr[*] -> u_output.cpl_reserved[*][*]
   -118.0   52  16  u_control.beat4[*] -> u_data.u_atomic.result[*]

The same choice path starts 63 ps worse than in R30 before placement repair, on RTL that differs
only inside the atomic unit, so synthesis and placement alone moved it that far. R32's first
global route had no overflow. After hold repair, the incremental global route stopped with
GRT-0116 (congestion), and the flow now reports that overflow instead and lets detailed routing
judge it. R32 was started again from its tree with that change, and its hold repair had not ended
when these records were written, so the changed route has not yet been seen to run.

=======================  ================  =================  =================
Figure                   R27               R30                R32
=======================  ================  =================  =================
Commit                   8ddf390           a780a2e            62863fa
Placement, setup WNS     -1.9 ps           -3.5 ps            -89.4 ps
Tree, setup WNS          -45.4 ps          -62.0 ps           -151.0 ps
Tree, register spread    84.2 ps           77.6 ps            69.8 ps
Mutants                  pass              25 of 30 caught    pass
=======================  ================  =================  =================

Gate-level fault runs
---------------------

The gate-level ``mbist`` and ``reset`` runs of R27 failed because the macro models planted no
fault. The sign-off command writes each macro instance of a flattened netlist with a ``u_``
prefix (``u_u_data0.u_macro``), and the models matched the fault's path only after a dot. The
models now take that prefix as well. With them, ``signoff run --only gatesim`` from a checkout of commit eae69ee on R27's
synthesized and final netlists passes all 24 runs, so the pending row is removed::

   FAIL  gatesim      24 of 25 items passed, 228 s
         fail pending/*: nothing fails under the pending row iowc_bank:gatesim:*: remove the row

The ``rtl`` check of R33 below still fails. Its failure on R27 stays listed.

R32 routed and signed (R33)
---------------------------

R32's route stage, started again with the overflow reported instead of stopping, passed hold
repair and left 24 congested routing cells after its incremental global route. Detailed routing
ended with no violation and no antenna, and the whole ``signoff run`` of R33 gave::

   SIGNOFF FAIL iowc_bank (not signed off): 23 passed; failed: slack, electrical, record;
   open: rtl, ir, clocks; not applicable: frozen, antenna, rebuilt, levels, faults
   fail setup/func/SS: -0.21338 ns (at least 0), u_control.beat4[62]$_DFF_P_/QN to
   u_data.u_atomic.result[98]$_DFF_P_/D; 1217 of 32471 endpoints miss, by 97.3 ns in all
   fail hold/func/FF: -0.00422 ns (at least 0), in_data[13] to beat_data[13]$_DFF_P_/D;
   20 of 32471 endpoints miss, by 0.0285 ns in all
   fail fanout/func/SS: 3 pins over; worst clkbuf_6_17_0_clk/Y 32 (at most 24)

The ``record`` check failed only because runs/signoff.csv held R27's figures. A run with
``--only slack,power,size,routing --record`` wrote R33's figures there. The scan shift
simulation passes on all eight chains of R33's final netlist.

=============================  ===============================  ===============================
Check                          R27                              R33
=============================  ===============================  ===============================
Setup at SS                    -102.4 ps, 2,371 endpoints       -213.4 ps, 1,217 endpoints
Hold                           met                              -4.2 ps at FF, 20 endpoints
Slew at SS                     58 pins, worst 297.9 ps          met
Clock slew at TT               93 pins, worst 71.7 ps           263 pins, worst 108.0 ps
Fanout                         met                              3 clock buffers, worst 32
IR drop, VDD and VSS           1.03% and 0.99%                  0.89% and 0.91%
Clock skew                     not read                         92.4 ps
Utilization                    56%                              56.5%
DRC, LVS, equivalence          pass                             pass
Gate-level runs                24 of 24 pass after the fix      24 of 24 pass
RTL against netlist            fails                            fails (6,839 registers)
Power                          59.7 mW                          57.0 mW
=============================  ===============================  ===============================

Choice of the next beat (R36)
-----------------------------

Commit cb9c0f3 gives the choice its own cycle for the wide data (TS-17). B0 registers the chosen
source, and B1 selects the data from the buffer entry that the beat left, which stays intact for
that cycle. The tracker picks its replay from registered state a cycle ahead, and the eviction
buffer registers its compare of a snoop against the fabric head. No latency is added, and the
top bench still gives 11 cycles for an isolated atomic. R36 is that RTL by make through the tree::

   R36 placement   setup wns +37.9 ps, no failing endpoint
   R36 tree        setup wns -0.7 ps, 2 failing endpoints, register spread 78.5 ps

   -0.7  120 18 20  set2[*] -> u_evict.g_record[*].line_value[*]
    2.1  118 22 27  u_control.beat4[*] -> u_data.u_atomic.result[*]
   33.1    5  7 16  u_tracker.candidate_index[*] -> u_control.beat1[*]

``beat1`` now closes at +33.1 ps in 7 levels, against -129.1 ps in 32 levels on R32, and the data,
byte-enable and reservation registers have left the list. Six mutants survive in code that the
change left alone (the issue unit's write-slot prediction, the pseudo-LRU update and its
constant, the test unit's reset and one tracker line), and the check passes at 27 of 30.
