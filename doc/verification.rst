Verification
============

Each level has a self-checking testbench written from this specification, a Python reference
model predicts results, and the protocol was model-checked before its RTL (see the specification's
section on protocol models). Each bench has at most twelve runs, and all runs of one bench together
take under 40 s. A run ends with ``BENCH PASS`` or ``BENCH FAIL``, reports its progress as it goes,
and has a watchdog.

Reference model
---------------

The reference model in ``model/`` reads a stimulus file from ``tests/cases/`` and writes the
expected completions and the final memory image beside it, which the benches read. It keeps one
serial order per line and accepts any completion order that :doc:`interface` leaves free. Runs
whose outcome depends on timing (snoops, resets) are checked by the bench's own scoreboard, which
applies the same per-line rules.

The top bench drives a fabric model with a home and memory that follows the fabric rules of
:doc:`interface`, and a second agent that reads and writes lines through the home and snoops the
block. The bank bench plays the top, including the owned-through pointer.

Figures
-------

=========================  =========  ==============================================  =======
Figure                     Bench      How it is measured                              Goal
=========================  =========  ==============================================  =======
bank_beats_per_cycle       bank       Beats accepted over cycles, 2,000 cycles of     >= 0.95
                                      line write hits after warm-up
inbound_bytes_per_cycle    top        Bytes accepted on both ports over cycles,       >= 60
                                      sequential lines per port
random_bytes_per_cycle     top        As above with random line addresses             none
atomic_latency_cycles      top        From the acceptance cycle to the first cycle    <= 14
                                      of ``cplN_valid`` for that tag, the largest
                                      over the run
mbist_cycles               top        MBIST_STATUS bits [48:32] read through the      < 20,000
                                      TAP, also counted by the bench
=========================  =========  ==============================================  =======

Each figure is printed as ``FIGURE name value``.

Bank bench
----------

=====================  ===========================================================================
Run                    What it does and checks
=====================  ===========================================================================
test=workload          Line write hits on all sets, full rate. Prints bank_beats_per_cycle and
                       gives the activity for power.
test=random            Random reads, writes, atomics, fills and snoops against the reference
                       model, with credits withheld at random.
test=tagword           Back-to-back writes, fills and snoop downgrades to two lines of one set,
                       then eviction of both (DR-1). A snoop or fill held in B2 or B1 for 4 to 12
                       cycles without an FRSP credit while older tag writes to its set retire
                       (second review, case 2).
test=tables            More misses than miss entries to one bank with dirty victims, beyond
                       EVICT_DEPTH, with fills and snoops to other lines meanwhile (DR-3). A
                       request replayed into B1 with a new request to its line behind it. New
                       requests to a line that waits for its fill, and chains whose younger
                       requests take lower tracker entries, after all eight entries were taken.
                       A lone miss in each of entries 0 to 6 beside a chain of another line in
                       the rest, then a new request to the lone line, which must join its chain
                       with no second fill request. A one-beat or line write miss with a dirty
                       victim, behind write hits that take its read slot, as the last request
                       (it must retry for the slot at once).
test=snoop             Snoops against a waiting fill (line I, and S for an upgrade), against a
                       line in the eviction buffer before and after its writeback left, before the
                       victim's data reached the buffer, and two snoops to one buffered line (DR-2,
                       second review, case 5). An atomic miss that waits for the only eviction
                       entry, replayed while a snoop of a line not held passes, in four timings.
                       It must send its fill request.
test=pointer           Owned writes held by the pointer, then a snoop and an eviction of their
                       line, with the pointer passed and not passed at ``WD_LATENCY`` (second
                       review, case 1). Own and withdraw of one write in consecutive cycles. The
                       pointer passes a withdrawn write in the last cycle before the top applies
                       the withdraw (the write must merge) and one cycle later (it must release
                       its line). A younger owned write or read behind a released write, and two
                       reads of one port 63 sequence numbers apart behind an older posted write
                       held in another bank. A read of port 1 that enters B2 in the cycle in which
                       its port's write ahead of it is withdrawn, in three timings (it must wait
                       until the write owns its line again), and a withdrawn write that reaches
                       the pointer when owned writes hold every way of its set (it must withdraw
                       one of them). The same shape in six timings at a fill latency of 3 cycles,
                       in which another miss can take each new fill before its request replays
                       (every request must complete).
test=atomic            Back-to-back atomics of every kind and size to one address, CAS equal and
                       not equal, partial writes between them.
test=credits           CPL credits withheld for 1,000 cycles while snoops are answered and fills
                       enter (second review, case 3). FRSP order of writeback and response.
test=mbist             Bank engine through ``mbist_`` with read faults in columns 0 and 2 and in
                       the tag store, then tag initialization and traffic. All 264 result bits of
                       the five macros are read, one select per cycle. Exactly the faulty macros
                       must fail, each with its own address and read data as listed below. Data
                       columns must read zero above bit 135. Every result must be unchanged after
                       traffic and after a reset without MBIST, and the fail flags after traffic.
                       Last, dirty lines, then MBIST through ``mbist_start`` without a reset. No
                       input credit may follow, ``evt_ready`` must rise again after tag
                       initialization, and later traffic must miss on every line and use only
                       the credits of the reset.
test=reset             MBIST with read faults in columns 1 and 3, checked as in test=mbist. Then
                       ``rst_n`` in mid-traffic, in every cycle of a two-beat write and of a fill,
                       an access in the first cycle after initialization.
test=replacement       In every set, four fills, a hit on the first line and a fifth miss, whose
                       victim is judged against the pseudo-LRU order, then snoops that empty the
                       set. Then accesses one at a time to eight fresh sets, with six lines per
                       set, and line writes that mix full, partial and untouched columns. Each
                       access is checked for its fill request, its writeback and its
                       ``evt_hit``, ``evt_miss`` and ``evt_evict`` pulses against the pseudo-LRU
                       order. Then writes of single columns, line writes, reads and atomics back
                       to back to three lines. Last, writes of a single column, each followed
                       after 0 to 4 other writes by a 64-byte read and a fetch-add of another
                       line.
test=random,seed=26    As test=random with another seed, one that withdraws an owned write while
                       it is taken for replay and another that the bank's own pointer run has
                       already passed.
=====================  ===========================================================================

Every run also counts the bank events since the last reset and checks them when it ends. A run
ends only after a result read in flight has finished, because every reset starts the read again.
``evt_snoop`` must pulse once per snoop and ``evt_miss`` once per fill request. ``evt_hit`` must
pulse once per request that sent no fill request, where a fill request belongs to the oldest open
request of its line. ``evt_evict`` counts dirty evictions only, so it must pulse at least once per
writeback and at most once per writeback or snoop response with data.

The pseudo-LRU model of test=replacement is the usual tree of three bits. One bit points to the
older pair of ways, one bit per pair points to the older way of that pair, and every hit and fill
points the bits away from its way. Ways are not seen at the ports, so the bench keeps the lines of
a set in the order in which they filled it and runs one model for each of the three ways to pair
them. A model drops out when the bank acts otherwise, and an access that no model explains fails.

Every macro model takes read faults from ``+macro_fault=PATH,ADDRESS,BIT``, and further
PATH,ADDRESS,BIT groups may follow, separated by commas. The model whose instance path ends in
PATH, by whole instance names, flips bit BIT of every read of word ADDRESS. Without the plusarg
the models are unchanged. A read fault first fails in the up r0 w1 element of March C- on
background 0, so the result of a faulty macro must hold the planted address and read data with
only the planted bit set. Each macro is faulty in one of the two runs and fault-free in the other,
so every comparator is seen both to fail and to pass.

============  ===============  =======  ===  ====================================
Run           PATH             ADDRESS  BIT  Word
============  ===============  =======  ===  ====================================
test=mbist    u_data0.u_macro  180      5    Column 0, set 45, way 0
test=mbist    u_data2.u_macro  182      100  Column 2, set 45, way 2
test=mbist    u_tag.u_macro    45       230  Tag word of set 45
test=reset    u_data1.u_macro  181      64   Column 1, set 45, way 1
test=reset    u_data3.u_macro  183      127  Column 3, set 45, way 3
============  ===============  =======  ===  ====================================

The faults also reach functional reads, so the traffic of both runs keeps off set 45.

Top bench
---------

==========================  ======================================================================
Run                         What it does and checks
==========================  ======================================================================
test=workload               Line write hits on both ports, each port through sequential lines of
                            its own region. Prints inbound_bytes_per_cycle and gives the activity
                            for power.
test=random                 Random line addresses and operations on both ports against the
                            reference model. Prints random_bytes_per_cycle.
test=atomic                 Isolated atomics of every kind and size, each on an idle block.
                            Prints atomic_latency_cycles.
test=mbist                  Arm through the TAP while the core is out of reset (refused), then
                            arm in reset and run with read faults in nine macros. Checks the
                            fail flags, cycles and the result of every macro, then traffic with
                            correct results (DR-8), then a core reset without a run, which must
                            clear the fail flags and keep the last result gathered. Clean macros
                            of one kind must read the same result in every bank. Then a run
                            with macro 3 selected, and a select of macro 6 written about 40
                            cycles into the gather that follows. Busy must hold until macro 6's
                            result is gathered. Last, a select of macro 14, then an arm with
                            macro 9 selected while the core runs, which is refused. MBIST_CTRL
                            must still select macro 14 and MBIST_RESULT hold its result, and so
                            after ``tap_trst_n`` with the select toggle at 0 and at 1. Then
                            selects of macros 6, 9 and 14 about 175 core cycles apart, with
                            ``tap_trst_n`` at its minimum length from 0.25 to 12 core cycles
                            after the falling ``tck`` edge in the Update-DR of macro 14, each
                            delay with the select toggle at 0 and at 1. MBIST_CTRL must select
                            macro 14 and MBIST_RESULT hold its result. Prints mbist_cycles.
test=ordering               Port 0 posts data to a missing line then a flag to a hitting line in
                            another bank, while the second agent snoops the flag and reads the
                            data (DR-4). Two-beat writes and reads behind posted writes on both
                            ports. Both ports post to two lines in opposite orders, and fill a
                            bank's tracker with requests that wait for the pointer. Last, port 1
                            reads behind its own write to a missing line, whose fill is held
                            for 900 cycles, while port 0 sends 264 writes that own their lines
                            in bank 2 and so pass through every seq. The read must not complete
                            before that fill. Then port 1's read misses fill bank 1 while the
                            fabric holds their fills, port 0's write to a modified line of that
                            bank waits at its port, and port 1's read of the line follows 223
                            cycles later. The read must return the write.
test=coherence              Snoop against a waiting fill, snoop during a writeback, and the
                            second agent posting to both lines in the opposite order (DR-2,
                            second review, cases 1 and 5). Then, in three rounds, four writes
                            fill a fresh set of bank 2 and reads hit two of its lines (the first
                            and second, the second and third, the fourth and first). The next
                            miss must write back a line that the pseudo-LRU order allows for
                            some pairing of the ways. Last, in two trials, bank 3
                            holds a dirty victim in its eviction buffer while the fabric
                            withholds response credits, and a snoop of the first or second line
                            of the set must take the writeback over. The victim is one of those
                            two lines, so one trial snoops it, and no writeback of the snooped
                            line may follow. Then, with response credits withheld, read misses
                            reach ten sets of bank 0, eight with four dirty lines and two with
                            four clean ones. At least four fill requests must leave while the
                            writebacks wait. Last, a read of a line whose dirty snoop response
                            waits in the top must not send its fill request before it.
test=registers              Every AHB register, counters, read_unique, unmapped and sized
                            accesses, TAP IDCODE and BYPASS.
test=reset_core             ``rst_n`` alone for 64 cycles in mid-traffic, in each beat of a
                            two-beat write, with fabric credits in use, and an access in the first
                            cycle after ready rises (DR-6). AHB core registers answer ERROR.
test=reset_ahb              ``ahb_hresetn`` alone for 8 fclk cycles in every cycle of a register
                            handshake, and a transfer in the first fclk cycle after (DR-7). First,
                            a CTRL write, an ID read and an unmapped read each in the first fclk
                            cycle after a release, behind another slave's data phase, and IDLE
                            with the slave selected across a release, which must see no wait
                            state.
test=reset_tap              ``tap_trst_n`` alone for 4 tck cycles during a status read and during
                            a run, and TMS at 0 in the first cycle after. Last, an arm in a core
                            reset and ``tap_trst_n`` with ``tck`` stopped. No run may follow, so
                            ``fab_link_up`` must rise after tag initialization alone.
test=reset_all,seed=1       All three resets at their minimum lengths at random times from random
                            traffic, then traffic checked against the reference model.
test=reset_all,seed=2       As above with another seed.
==========================  ======================================================================

Each reset run also asserts its reset in each cycle of a crossing between clocks: every cycle of
the four-phase handshake for ``ahb_hresetn`` and ``rst_n``, and every cycle of the MBIST start
and done flags for ``tap_trst_n`` and ``rst_n``.

In test=reset_ahb the bench's AHB-Lite bus can hold HREADY high for the first address phase after
a release, as the end of another slave's data phase does on a bus with more than one slave.

Every run starts with the power-up checks. Among them, the AHB master starts a read in the second
cycle of each of five ERROR responses (unmapped offsets and wrong sizes), as AHB-Lite allows. The
read behind the ERROR must get its own response, and an ID read there must take no wait states.

The top bench reads the same ``+macro_fault`` plusarg as the macro models and expects MBIST to
fail on exactly the listed macros. After each result select it reads MBIST_STATUS until busy is 0,
as :doc:`interface` asks. A faulty macro's MBIST_RESULT must hold fail, the planted
address and read data with only the planted bit set, zero-extended to 256 bits. Every other macro
must read without fail. Only test=mbist may carry faults.

=============================  =======  ===  ==============================================
PATH                           ADDRESS  BIT  Why it is clear of the traffic
=============================  =======  ===  ==============================================
u_bank0.u_data1.u_macro        201      77   Set 50, the run's lines use sets 0 to 5
u_bank1.u_data2.u_macro        130      5    Set 32
u_bank2.u_data3.u_macro        255      127  Set 63
u_bank3.u_data1.u_macro        64       0    Set 16
u_bank3.u_data2.u_macro        170      90   Set 42
u_bank2.u_tag.u_macro          40       200  Set 40
u_bank3.u_tag.u_macro          63       17   Set 63
u_fab_rxd2.u_macro             63       40   Last beat slot, not reached by the run's fills
u_ordq1.u_macro                127      63   Seq 127 of port 1, not reached after the run
=============================  =======  ===  ==============================================

The specification does not say in which order the fabric receive buffer uses its 64 beat slots, or
which seq a port gives first after a reset, so the last two rows rest on the run passing.

The event counters cannot reach their limit within a bench run, so ``iowc_core_registers`` has a
bench of its own, ``tb/top/iowc_core_registers_tb.sv``. It presets every counter to four below
0xFFFFFFFF by a force, counts up to and past the limit, and clears it. It is not a sign-off run,
because the sign-off bench may not reach inside the design. ``make test-registers`` builds and runs
it with Verilator, and ``make ci`` includes it.

Model counterexamples
---------------------

Every counterexample of the protocol models is a bench case (MC-1 to MC-12 in
:doc:`design_review`), and the last column there names its run.
