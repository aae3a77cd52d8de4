Design review
=============

The architecture was reviewed before design work, by working concrete cases through it, and once
more after the protocol was settled in detail. The protocol models then added their own findings.
Each row gives the failing case, its severity, the fix or the reason for none, and the test or run
that covers it.

======  ==================================================  ========  ==================================================  ==================================
Item    Failing case                                        Severity  Fix                                                 Covered by
======  ==================================================  ========  ==================================================  ==================================
DR-1    Two lines of one set in E get write hits back to    high      B2 takes the tag word from the youngest tag write   pipeline model, bank tagword
        back. The second write rewrites the set from a                of the set in B3 to B5
        stale copy and marks the first line clean.
DR-2    A snoop chained behind its own line's pending       high      Snoops are answered at once from the current        message model, bank snoop,
        fill waits for a fill that the fabric holds until             state, and from the eviction buffer for a line in   top coherence
        the snoop is answered.                                        it
DR-3    Full miss entries or eviction buffer stall B2,      high      Two input classes, per-bank fabric header queues,   pipeline model, bank tables
        and the fills that would free them cannot enter.              requests wait in the tracker
DR-4    A flag write that hits is merged before an older    high      Owned-through pointer per port                      message model, top ordering
        data write that misses, and a reader sees the
        flag with old data.
DR-5    One beat of input buffer and in-order dispatch      medium    Four-beat request buffer, sequential workload and   bank and top workload, top random
        limit throughput below the goals.                             a random-address figure reported beside the goal
DR-6    A core reset alone loses credits and beats, or      high      ``fab_link_up`` restarts credits, outputs gated by  top reset_core, bank reset
        turns a second beat into a new request.                       the asynchronous reset, first-beat marking
DR-7    The AHB slave cannot refuse an access while the     medium    ERROR while the core is in reset, four-phase        top reset_ahb
        core is in reset, and a stale acknowledge returns             handshake that starts from both lines low
        old data after an AHB reset.
DR-8    MBIST on a live cache destroys lines, and tags are  high      Arm only while ``rst_n`` is low, tag                top mbist, gate-level runs
        undefined after MBIST and power-up.                           initialization after every reset and run
DR-9    The top's IR-drop share does not hold with a        high      Shares of 0.4% bank and 2.0% top, sources under     signoff ir at both levels, the
        checkerboard bump array.                                      the pads, power-only M8 and M9 mesh                 project's IR sum script
DR-10   A 35 um spine cannot carry about 1,970 north to     high      Spine about 48 um, die about 270 x 385 um           top global-route overflow in runs/
        south wires.
DR-11   The bank outline is off its grid and has no room    medium    110.59 x 190.08 um first, then set from the         floorplan check in CI, routed
        for hold buffers and scan.                                    routed utilization                                  utilization
DR-12   Eight 10N MBIST backgrounds take 20,480 cycles.     medium    March C- on one background, 6N March on seven       top mbist on RTL and final netlist
SR-1    A posted write waiting for the pointer deadlocks    high      Withdraw: the pointer decides whether the write     message model, bank pointer,
        two caches with a snoop, or loses the ownership               merges first or releases the line                   top coherence (MC-7, MC-8)
        it reported if the snoop is answered at once.
SR-2    A request held in B2 past the bypass window uses    high      Held-request refresh of the saved tag word in B1    pipeline model, bank tagword
        a stale tag word and marks a dirty line clean.                and B2                                              (MC-2)
SR-3    Snoop responses share credits and the out path      high      FRSP out class and its own fabric credit class,     message model, bank credits
        with fill requests and completions and deadlock               writebacks and responses in one ordered class       (MC-12)
        two caches.
SR-4    MBIST accepted on a quiet cache destroys dirty      high      Arm only while ``rst_n`` is low, run at its         top mbist
        lines.                                                        release before any ready, credit or link
SR-5    A snooped miss asks for its line again while its    medium    One request per miss; the fill always carries       message model, bank snoop,
        first request is outstanding, and two fills                   data and arrives after the snoop                    top coherence (MC-9)
        arrive.
MF-1    A snoop reaches the eviction buffer before the      high      The snoop's mark survives the data's arrival, and   pipeline model, bank snoop (MC-4)
        victim's data, the mark is overwritten, and the               the entry frees when the response leaves
        writeback and the response both carry the line.
MF-2    A second snoop to a buffered line is answered       medium    The second snoop answers without data               pipeline model, bank snoop (MC-5)
        from an entry that the first snoop freed.
MF-3    A new request passes a replayed request to the      high      Chain behind any older tracker entry of the line    pipeline model, bank tables (MC-6)
        same line that sits in B1, and they complete out              that is not ahead in B3 to B5
        of order.
MF-4    A withdraw applied before the own report it         high      Own, withdraw and done go through pipelines of      bank pointer
        cancels lets the pointer pass a released write.               equal length and apply in that order
MF-5    A fill request passes an earlier writeback of its   high      None in the block. The fabric must keep the order   message model (assumed), top
        line in the fabric, and the fill returns stale                of one line's messages, and the block sends no      coherence
        memory data.                                                  request while the line is in the buffer
======  ==================================================  ========  ==================================================  ==================================

Counterexamples as bench cases
------------------------------

Each counterexample of the protocol models, with a fix removed or before a fix, is a bench case.

=====  ===========================================================================  ==============
Case   Stimulus and expected outcome                                                Run
=====  ===========================================================================  ==============
MC-1   Lines A and B of one set in E. Write hits to A then B in consecutive         bank tagword
       cycles, then evict both. Both write back with the new data.
MC-2   Read miss to C evicts dirty A. Fill of C and then a snoop to dirty B enter   bank tagword
       back to back while the FRSP credit is withheld for 4 cycles. Afterwards
       C is valid, B is S and its response carried data.
MC-3   Misses to new lines with the miss entries and eviction buffer full. The      bank tables
       fills still enter and every request completes.
MC-4   Read miss to C with dirty victim A, then a snoop to A while the miss is      bank snoop
       still in B3 to B5. The response carries A's data and no writeback of A
       follows.
MC-5   Two snoops to A while A is in the eviction buffer. The first response        bank snoop
       carries the data, the second has none, and no writeback follows.
MC-6   A write to A waits for its fill. The fill arrives, and a new write to A      bank tables
       reaches B2 just as the waiting write is replayed into B1. The writes
       complete in arrival order.
MC-7   Port 0 posts A=1, B=1, A=2. B is owned and waits for the pointer while A     top coherence
       misses. A snoop to B arrives after the pointer has passed B. The
       response carries B=1, and a reader that sees A=2 sees B=1.
MC-8   Two caches post to A then B and to B then A. Each holds the second line      top coherence
       and waits for the first. Both complete, and no snoop waits for a pointer.
MC-9   Write miss to A, and a snoop to A before the fill. The response has no       top coherence
       data, exactly one REQ_E was sent, and the fill completes the write.
MC-10  Dirty A evicted and snooped before its writeback leaves. The response        top coherence
       carries the data and no writeback of A is sent.
MC-11  Port 0 posts data to a missing line, then a flag to a hitting line. The      top ordering
       flag is not merged before the data line is owned.
MC-12  Snoop response while fill request credits are zero and completions are       bank credits
       held. The response still leaves.
=====  ===========================================================================  ==============

Findings of trial synthesis, placement and the benches
------------------------------------------------------

These came after the architecture was fixed, from the first synthesis, the first placements and
the first bench runs. Rows marked open are listed in ``signoff/pending``.

=====  ===========================================================================  ========  ===========================================================  ===========================
Item   Failing case                                                                 Severity  Fix or reason for none                                       Covered by
=====  ===========================================================================  ========  ===========================================================  ===========================
TS-1   The bank synthesizes to about 2.4 times the planned 24,000 cells at every    high      ``EVICT_DEPTH`` 1, and the outline widened to 169.344 x      runs/first_synthesis,
       eviction depth and places at 73% on the first outline.                                 190.08 um, so the die grows to about 397 um wide. The         runs/bank_outline,
                                                                                              storage that the plan left out (input buffers, tracker        floorplan check
                                                                                              beats, line stages) is open for reduction.
TS-2   The top's own logic is about 38,000 to 50,000 cells against 16,000. Its      medium    Open. The response buffers that two out\_ credits per class  synthesis cell count
       response buffers alone hold about 7,200 flops.                                         per bank need are the main term.
TS-3   Sustained line writes reach 0.80 beats per cycle in the bank against 0.95,   medium    Fixed. Each input buffer has a spare fifth beat and lends     bank workload
       because the first beat waits in the input buffer for the second, which                 its credit while a beat waits; 1.00 beats per cycle.
       makes the credit loop five cycles for four beats.
TS-4   ``cplN_ready`` feeds the ordering queue's done flags through 9 levels and    medium    Fixed. ``cplN_ready`` is registered at the pin.               top placement
       misses setup by 45 ps at placement.
TS-5   The MBIST busy flag is decoded from state bits and then synchronized into    medium    Open. Register the flag in the MBIST controller.              top crossings
       the TAP clock, so it can glitch.
TS-6   With 128 requests outstanding, the pointer can stand exactly 128 ahead of    high      A port holds at most 127 requests outstanding.               top ordering
       an entry, which the modulo 256 rule reads as not passed, and the port
       stops.
TS-7   A bank that waits for the six-cycle-old pointer stalls a stream of hits.     medium    Each bank extends the pointer over its own reads, atomics    bank pointer, bank random
                                                                                              and owned writes, and never withdraws a write that the
                                                                                              extended pointer has passed.
TS-8   The bank's workload run livelocks (every request                             high      The tag word update selects its way by constant              mutants (bank)
       misses, no fill is taken) on the netlist that Yosys                                    positions. Yosys's reading was right, and Icarus
       writes, because Verilator reads its variable                                           agrees with it.
       part-select of the 256-bit tag word as zero for ways
       1 to 3.
TS-9   Eight posted writes of one port to one set fill the tracker. Four younger    high      Fixed. The request at the pointer withdraws one owned        top reset_core, reset_tap,
       ones own their lines and wait for the pointer, and the write at the                    write of the set and evicts its line, then replays.          reset_all
       pointer finds no victim, since owned ways are not victims. Nothing moves.
TS-10  The bank frees an eviction entry when the writeback leaves, and the top      high      Fixed. A fill request waits while a writeback or response    top reset_core,
       sends fill requests and writebacks on separate credits, so a new fill                  of its own line is buffered in the top.                      coherence
       request for the line could pass its own writeback and read old data.
TS-11  A bank macro's result takes about 270 core cycles to gather after a select,  medium    Fixed in the specification. Busy reads 1 until the result    top mbist
       and a TAP read that follows the select at once reads a partial result.                 is gathered, and the host reads MBIST_RESULT after it.
TS-12  Synthesis merges the five collars' equal background registers into one,      medium    Fixed. Each collar's bus and check registers are kept.       bank global route (R17),
       which then drives every comparator across the bank (523 ps short at                                                                                  bank tree (R20)
       global route).
TS-13  The clock gates of the tracker's beat slots, the input buffer's entries,     high      Fixed. The tracker registers a parked beat for one cycle     bank tree (R20, R25, R27),
       the miss entries and the eviction records take their enables from the end              and reads it from there meanwhile, so its gates' enables     bank bench
       of B2 and from the choice of the next beat. After the tree, each gate's                come from flops. The request-class input buffer, the miss
       clock pin is a gate delay ahead of its registers and its enable fans out to            entries, the eviction records and the eviction line
       every clone, which leaves the gating checks up to 259 ps short.                        addresses load through enables instead of gates.
TS-14  At the top, the request ports' input buffers are gated by the accepted beat  high      Fixed. Those buffers and registers load through enables.     top tree (R23, R28), top
       and the completion port registers by ``cplN_ready``. The input budgets and                                                                          bench
       the wires across the banks leave their gating checks up to 324 ps short
       after the tree.
TS-15  The bank's input buffers decide each store from the choice of the next beat  high      Fixed. A beat stores from the buffer's registered state,     bank sign-off (R27), bank
       in the same cycle, and the atomic unit compares and adds after the                     and a beat that finds the ring full moves from the spare a   bench, bank tree (R29)
       forwarding selects, whose registers fan out to every bit of a column. The              cycle later. The atomic unit adds and compares on all three
       routed bank misses setup by 67 ps on 1,673 entry bits and by 102 ps in the             candidate columns and selects after.
       atomic loop.
TS-16  The top's cells take about 80% of the 48.384 um spine, and the crossbar      high      Fixed. The spine is at least 91.584 um wide.                 top global route (R28, R29)
       wiring no longer fits beside them. Global routing overflows by 544,615,
       with up to 19 wires too many per routing cell on the vertical layers.
TS-17  The choice of the next beat decides the B1 data, beat and tag address        high      Fixed. B1 selects the data from the buffer entry that the    bank bench, mutants, bank
       registers in the same cycle, after address compares against the beats in               beat left, which stays intact for a cycle, with the source   tree (R36)
       flight. The bank's tree misses setup by 151 ps on paths of 22 to 32 levels             registered in B0. The tracker picks its replay from
       (R32).                                                                                 registered state a cycle ahead, and the eviction buffer
                                                                                              registers its snoop compare.
TS-18  The global router rates an M6 band over a bank at about a third of its       medium    Fixed. The router halves a layer over a block that blocks    top global route (R38)
       tracks, so its rip-up passes move the west port wires onto rows that the               the layer below when the layer's default via is longer than
       banks block, and overflow stays between 150,000 and 210,000.                           0.8 of its pitch (VIA67 on M6). The top's floorplan marks
                                                                                              every other default via, so M6 has none, and the top's
                                                                                              global route runs its rip-up passes again.
TS-19  Three clock nets into the bank's west channel are routed around the north    medium    Fixed. The route stage gives the global router its           bank global route and
       memories at global route (41.5 fF where a route of the clock nets alone                resistance-aware order, which routes clock nets ahead of     sign-off (R39)
       takes 13.6 fF), so the north memories are clocked up to 145 ps late and                all others in every pass. The three nets take 13.3, 16.2
       miss hold on their data inputs by up to 106.8 ps at FF.                                and 13.6 fF, and the routed bank misses hold by 0.3 ps.
TS-20  The top's static IR drop at workload power reaches 9.2% on VDD and 9.9% on   high      Open. M8 and M9 carry eight strap pairs a bump pitch, and    top sign-off (R38), IR
       VSS against a share of 2.0%, and a quarter of the die's nodes are over that            each memory has its own straps from M5 to M7 (commit         probe (R42)
       share, in the banks and in the spine alike. The memories in the spine are              679a83a). An IR probe of the floorplan, with the banks and
       fed by one or two M5 straps of each rail and drop the most.                            memories at R38's power, fell from 26.0% to 7.6% on VDD.
                                                                                              The top has not been routed on this grid.
TS-21  In ``shift`` and ``capture`` the top's ``clk`` and ``fclk`` trees both       high      Open. Every chain starts on core registers. The top's tree   top sign-off (R38), top
       carry ``scan_clk`` but were balanced only within themselves, so paths                  delays the fabric tree to the core tree's mean arrival       tree (R42)
       between them miss hold by up to 547.6 ps. Chain 0 also starts on an                    (R42: 763.5 against 743.0 ps) and repairs hold between the
       ``fclk`` register, whose scan input is timed against the crossing's maximum            two trees. The top has not been routed with these changes.
       delay in ``func`` (-363.9 ps).
TS-22  One tie cell drives many pins across the top: a single TIEHIx1 holds the     medium    Fixed in placement, not yet routed. ``repair_tie_fanout``    top sign-off (R38), top
       core reset synchronizer's set pins and every write-mask bit of a fabric                gives each tie pin its own cell (R42: 393 TIEHIx1 and 33     placement (R42)
       receive buffer, with a slew of 23.7 ns at SS.                                          TIELOx1).
TS-23  Every setup miss of the routed bank (R39, -90.5 ps on 128 endpoints) starts  high      Fixed after the freeze (commits 575f709 and 5212cbd). The    bank sign-off (R39, R41)
       at one bit of ``beat4.offset``, whose register drives every byte of the                control unit registers the size and the offset's word once
       atomic unit's three candidate columns through a tree of five buffers.                  more for each candidate, and synthesis marks the copies
                                                                                              keep so that they are not merged. R41's routed bank misses
                                                                                              setup by 8.3 ps on 7 endpoints.
=====  ===========================================================================  ========  ===========================================================  ===========================
