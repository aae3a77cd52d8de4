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

The ``rtl`` check has not run on a bank of this RTL. Its failure on R27 stays listed.
