Bank sign-off of R44, register names, ECO and power grid
=========================================================

R44 is the bank built by make at commit 5212cbd (runs/bank_setup_repair.rst). Its ``signoff run``
left out the function group, which passes on the same RTL, and ended::

   SIGNOFF FAIL iowc_bank (not signed off): 20 passed; failed: clocks, goals;
   open: rtl, ir, slack, electrical

``goals`` fails because the bench was not in the run. Setup is at SS and hold at FF.

=====================  ============================  ====================================
Check                  R41                           R44
=====================  ============================  ====================================
setup                  -8.3 ps, 7 endpoints          -21.8 ps, 9 endpoints (79.7 ps in all)
hold                   -13.0 ps, 133 endpoints       -9.9 ps, 2 endpoints
clock slew             passes, 49.1 ps               3 pins over 60 ps at TT, 65.2 ps
signal slew            97 pins, 295.9 ps             128 pins, 478.5 ps
fanout                 2 clock buffers (29, 25)      1 clock buffer (27)
IR drop, VDD and VSS   0.37% and 0.76%               0.37% and 0.48%
rtl                    7,143 registers differ        7,105 registers differ
utilization            55.29%                        55.08%
power                  56.1 mW                       55.8 mW
=====================  ============================  ====================================

Register names
--------------

The ``rtl`` check compares the final netlist with the RTL register by register, and it found no
partner for about 7,100 registers. The registers at the root of that list had been changed by
synthesis, and every register that reads them could then not be compared. A synthesis run with
Yosys's debug output on shows the merges::

   Redirecting output \Q: \u_tracker.pending_data = \u_data.data3

``opt_merge`` folded about 330 registers into an equal twin, among them the tracker's pending
beat (288 bits) into the data path's B3 register. ``opt_mem_widen`` joined the two words of the
response credit array, and ``fsm`` recoded ``u_test.state`` and ``u_data.source1`` one-hot. The
tracker's 4,608 slot bits load the pending beat, and the beat registers of B2 load through the
recoded select, which accounts for most of the list.

Commit a22b32c makes synthesis keep every flop through the generic passes, map small arrays word
by word and recode no state machine. R46 built the bank at that commit through the route stage.
A probe with a scratch copy of the configuration that names R46's placed database passed::

   PASS  rtl          7 of 7 items passed, 366 s
         note: not a full proof: 1458 of 47893 compare points rest on 20000 random cycles

R46 came to 77,993 cells and failed ``size`` by two cells (72,002 against 72,000, buffers and
ties aside). The tracker's pending beat loads ``u_data.data2`` on every clock, exactly as
``u_data.data3`` does, so commit 5e51ad5 removes it and lets the tracker read the B3 register.
Synthesis then gives 71,716 cells. The bank's bench, coverage and mutants pass on that RTL, with
the same six survivors.

ECO
---

R44's setup misses run from ``u_control.candidate_word_copy[1]`` through two BUFx2 of fanout 24
into ``u_data.u_atomic.result``. The ECO stage was run up to its placement on R44's routed
database. Setup repair limited to sizing and threshold swaps changed two cells::

   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
     setup wns 7.3 ps tns 0.0 ps

Hold repair at a 10 ps margin inserted 1,234 buffers for 1,246 endpoints, where sign-off found
two that miss. The margin is now 6 ps, the difference between a block's hold alone and in flat
timing. ``repair_design`` in the ECO stopped on a net whose global route misses pins, with and
without the incremental router::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place4931/Y' and net
   'net4931' at grid (147915, 48165): found route to 1 pins, expected 21

Slew is therefore repaired at the route stage only. R44's route stage fixed 148 slew misses on
global routes, and its extracted wires had 128 pins over the limit, the worst behind
``wire19045``, a BUFx16f that drives six buffers spread over 60 by 64 um. R47 (commit 5e51ad5)
repaired slew at the route stage to a 30% margin and capacitance to 20%::

   [INFO RSZ-0034] Found 1081 slew violations.
   [INFO RSZ-0038] Inserted 1490 buffers in 699 nets.

That took 55 minutes on one thread, and after the incremental global route of those buffers
setup read -147.9 ps, where R46 without margins read +18.4 ps. Commit e02aa27 takes the margins
out again, so R44's extracted slew misses stay open. The bank's final stage reads the ECO's
database from commit 3eadf4f on, and the ECO's detailed route has not yet run on any bank.

Power grid
----------

R41's VSS drop of 5.32 mV sat on the rail at y 101.52 under the north memories. That rail lies on
the edge of the memories' 2.16 um halo, and pdngen set no via stack on it for 24.3 um. The VDD
rail of that row is at y 101.25 and kept its stacks. An OpenROAD probe of R41's placement with
its own instance power matched sign-off on the old grid and compared these variants:

=============================  ===========  ===========
Grid                           VDD          VSS
=============================  ===========  ===========
R41, as signed                 2.56 mV      5.32 mV
halo of 2.0 um                 2.56 mV      3.61 mV
M5 straps of 0.216 um          1.74 mV      4.70 mV
both, stacks 3 cuts across     1.74 mV      2.22 mV
=============================  ===========  ===========

Commit ab29ea9 takes both. The KLayout deck found no new rule on the supply shapes of four
windows around the changed vias. Neither routing nor a sign-off IR run has been done on the new
grid yet.

Outline
-------

R44 routed at 55.08% and 55.33% with the ECO's hold buffers, against 52% within one point.
Commit a22b32c widens the bank to 205.632 um (doc/floorplan.rst). R46's placement on it is at
48.0% with +50.1 ps of setup, where R44's read +30.0 ps on the old outline, and the floorplan
script passes all 28 of its items.

R48
---

R48 built the bank by make at commit 6e0db85, with the wider outline, the new grid, the synthesis
that keeps registers apart and the tracker change. Its detailed route ended with no violation in
67 minutes at eight threads. It was filled from the detailed route (``BANK_FINAL_SOURCE=routed``),
since the ECO's second detailed route did not fit the time, and 13 checks of ``signoff run`` ran
on it. DRC, LVS, the gate-level runs and the constraint checks were not run on R48.

=====================  ============================  ====================================
Check                  R44                           R48
=====================  ============================  ====================================
setup                  -21.8 ps, 9 endpoints         -30.5 ps, 34 endpoints (390.8 ps)
hold                   -9.9 ps, 2 endpoints          -7.2 ps, 16 endpoints
clock slew             3 pins over 60 ps             passes, 49.2 ps
clock skew             65.0 ps                       58.1 ps
signal slew            128 pins                      154 pins, 428.4 ps
fanout                 1 clock buffer (27)           1 clock buffer (29)
IR drop, VDD and VSS   0.37% and 0.48%               0.26% and 0.35%, both pass
rtl                    7,105 registers differ        passes
utilization            55.08%                        51.11%, passes
power                  55.8 mW                       56.8 mW
=====================  ============================  ====================================

``rtl``, ``ir`` and ``clocks`` are reported as failed only because their pending rows found
nothing to fail, and those rows are removed::

   fail pending/*: nothing fails under the pending row iowc_bank:rtl:*: remove the row

The setup misses run from ``u_control.beat4[63]`` into ``u_data.u_atomic.result``, and the hold
misses end at scan inputs. Both are the ECO's work, which has not yet run to its end.
