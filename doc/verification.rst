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
random_bytes_per_cycle     top        As above with random line addresses             about 56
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
                       request replayed into B1 with a new request to its line behind it.
test=snoop             Snoops against a waiting fill (line I, and S for an upgrade), against a
                       line in the eviction buffer before and after its writeback left, before the
                       victim's data reached the buffer, and two snoops to one buffered line (DR-2,
                       second review, case 5).
test=pointer           Owned writes held by the pointer, then a snoop and an eviction of their
                       line, with the pointer passed and not passed at ``WD_LATENCY`` (second
                       review, case 1). Own and withdraw of one write in consecutive cycles.
test=atomic            Back-to-back atomics of every kind and size to one address, CAS equal and
                       not equal, partial writes between them.
test=credits           CPL credits withheld for 1,000 cycles while snoops are answered and fills
                       enter (second review, case 3). FRSP order of writeback and response.
test=mbist             Bank engine through ``mbist_``, result bits, fail latching on a forced
                       miscompare, then tag initialization and traffic.
test=reset             ``rst_n`` in mid-traffic, in every cycle of a two-beat write and of a fill,
                       an access in the first cycle after initialization.
test=random,seed=2     As test=random with another seed.
=====================  ===========================================================================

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
                            arm in reset, run, read status, cycles and the result of every macro,
                            then traffic with correct results (DR-8). Prints mbist_cycles.
test=ordering               Port 0 posts data to a missing line then a flag to a hitting line in
                            another bank, while the second agent snoops the flag and reads the
                            data (DR-4). Two-beat writes and reads behind posted writes on both
                            ports. Both ports post to two lines in opposite orders, and fill a
                            bank's tracker with requests that wait for the pointer.
test=coherence              Snoop against a waiting fill, snoop during a writeback, and the
                            second agent posting to both lines in the opposite order (DR-2,
                            second review, cases 1 and 5).
test=registers              Every AHB register, counters, read_unique, unmapped and sized
                            accesses, TAP IDCODE and BYPASS.
test=reset_core             ``rst_n`` alone for 64 cycles in mid-traffic, in each beat of a
                            two-beat write, with fabric credits in use, and an access in the first
                            cycle after ready rises (DR-6). AHB core registers answer ERROR.
test=reset_ahb              ``ahb_hresetn`` alone for 8 fclk cycles in every cycle of a register
                            handshake, and a transfer in the first fclk cycle after (DR-7).
test=reset_tap              ``tap_trst_n`` alone for 4 tck cycles during a status read and during
                            a run, and TMS at 0 in the first cycle after.
test=reset_all,seed=1       All three resets at their minimum lengths at random times from random
                            traffic, then traffic checked against the reference model.
test=reset_all,seed=2       As above with another seed.
==========================  ======================================================================

Each reset run also asserts its reset in each cycle of a crossing between clocks: every cycle of
the four-phase handshake for ``ahb_hresetn`` and ``rst_n``, and every cycle of the MBIST start
and done flags for ``tap_trst_n`` and ``rst_n``.

Model counterexamples
---------------------

Every counterexample of the protocol models is a bench case (MC-1 to MC-12 in
:doc:`design_review`), and the last column there names its run.
