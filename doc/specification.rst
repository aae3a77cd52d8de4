IOWC specification
==================

The I/O coherent write cache (IOWC) sits between the two inbound PCIe request ports of a root
complex and the coherent fabric. It holds 64 KiB in 1,024 lines of 64 bytes, four ways, spread by
address over four identical banks. Inbound writes, reads and atomics allocate in the cache, and the
cache takes part in the fabric's coherence protocol through fills, writebacks and snoops. The block
is built in ASAP7 for a core clock of 800 MHz as two levels: the bank partition ``iowc_bank``,
hardened once and placed four times, and the top ``iowc``.

This document describes how the design works. The ports, registers and the outcome of every
collision are in :doc:`interface`. Clocks, modes and resets are in :doc:`clocking`, the floorplan
and power grid in :doc:`floorplan`, and the tests in :doc:`verification`.

Where this design departs from its first architecture, the text says where and why. The
departures all come from the design review (:doc:`design_review`) or from the protocol
models.

Cache organization
------------------

Addresses are 48-bit physical byte addresses, split as follows.

============  =====================================
Bits          Use
============  =====================================
[5:0]         Byte in the line
[7:6]         Bank
[13:8]        Set in the bank (64 sets)
[47:14]       Tag (34 bits)
============  =====================================

Consecutive lines therefore rotate through the four banks. Each bank holds 64 sets of four ways,
256 lines, so 4 x 256 x 64 B gives the 64 KiB. A bank sees the bank-local address
``{addr[47:8], addr[5:0]}`` (46 bits) and the line address ``addr[47:8]`` (40 bits).

Line states are I, S, E and M. Writes and atomics need E or M. Every write or atomic that hits makes
its line M, even with no byte enabled or a CAS that fails. A read miss asks for a shared copy
and fills in S or E, as the fabric grants it, unless ``CTRL.read_unique`` is set. Replacement is
pseudo-LRU with three bits per set in flip-flops. A clean victim leaves silently, and a dirty one
leaves as a two-beat writeback.

A request covers at most one line. It is one beat (up to 32 bytes, or an atomic) or two beats (a
line write, bytes 0 to 31 then 32 to 63). Atomics are fetch-add (4 and 8 bytes), swap (4 and 8)
and compare-and-swap (4, 8 and 16), naturally aligned, so every operand lies inside one 16-byte
column.

The tag store of a bank is one 64x256 macro. Each set is one 256-bit word with 64 bits per way
(way ``w`` at bits ``[64w+63:64w]``): the tag in bits [33:0], the state in [35:34], even parity
over those 36 bits in bit 36, and zeros above. The data store is four 256x128 macros, one per
16-byte column, with entry ``set x 4 + way``. Column ``c`` holds bytes ``16c`` to ``16c+15`` of
every line.

Bank pipeline
-------------

Every beat that enters a bank (a request, a fill or a snoop) passes six stages.

=====  ==========================================================================================
Stage  Work
=====  ==========================================================================================
B0     Input register at the pin. Beats wait in the input buffer of their class, and B0 passes
       on a fill or snoop first, then a replay from the tracker, then a new request.
B1     Tag macro read of the set, chaining tracker lookup of the line, selection of the beat's
       data.
B2     Way compare on the bypassed tag word, parity check, hit or miss, victim choice, resource
       checks and the macro slot schedule.
B3     Data macro read of the columns that the operation merges, or of the whole victim line.
B4     Byte merge of the beat into the line, atomic ALU with forwarding.
B5     Data and tag macro writes, output register to the top.
=====  ==========================================================================================

The tag and data macros are single-port, so each takes one read or one write per cycle. B2 owns
the schedule. A column whose 16 bytes are all enabled is written in B5 without a read. A column
with a partial enable, an atomic and a snoop that returns data read in B3 and write in B5. When an
operation's B3 read would fall in the cycle in which an older operation writes the same column in
B5, B2 holds it for that cycle. This is the only hold of a request in B2, and it lasts at most two
cycles.

A tag write happens in B5, and B1 cannot read in that cycle. B0 therefore holds a beat that needs
a tag read for one cycle when the operation then in B4 writes the tag. The second beat of a line
write needs no tag read, so the clean-to-dirty write of a line falls into the slot of a second
beat and a stream of line writes loses no cycle.

Choice of the next beat
~~~~~~~~~~~~~~~~~~~~~~~

B0 chooses the next beat from facts that are ready early in the cycle, so the choice, the header
multiplexer and the tag macro address fit in one cycle. Two of those facts are prepared a cycle
ahead.

* The tracker picks its replay candidate from its registered state and offers it in the next
  cycle. It picks twice, with and without the entry on offer, and a replay of that entry selects
  the second pick, so replays can leave in consecutive cycles. B0 checks again only that no
  withdraw has started that leaves the entry out and that its completion slots are free. A replay
  therefore leaves one cycle after its entry has become ready, except for an entry that waits for
  the owned-through pointer, which compares the pointer in the cycle of the pick.
* The eviction buffer compares the line of the snoop at the head of the fabric buffer with its
  entries a cycle ahead and applies the entry flags in B0. A snoop in its first cycle at the
  head, or a line in its first cycle in the buffer, therefore cannot take over a writeback yet.
  The hold that keeps a writeback from starting behind a waiting snoop uses the same result, so a
  writeback can still start in the snoop's first cycle at the head.

The beat's data (32 bytes and their byte enables) are selected in B1 by the source registered at
the end of B0, so the choice does not fan out to them. B1 reads them from the input buffer entry
that the beat left, which is not written in that cycle (see `Input and output credit classes`_),
or from the tracker's data slot through a registered index. None of this delays a beat that leaves
its buffer as it arrives, so the latency of an atomic is unchanged.

Tag word bypass
~~~~~~~~~~~~~~~

The tag macro has no write mask, so every state change rewrites the whole set word. An operation
in B2 works on its *effective* tag word: the new word of the youngest operation in B3, B4 or B5
that writes the same set, or else the word that it read in B1. Every older write that has not
reached the macro is then in B3 to B5, so the effective word is always current (DR-1).

Held-request refresh
~~~~~~~~~~~~~~~~~~~~

An operation that is held in B1 or B2 keeps the word that it read in a saved register, and every
tag write to its set in B5 is copied into that register while it waits. Without the refresh, an
operation held longer than the bypass window (three cycles) would fall back to the word it read
before the older writes, and could write a dirty line back as clean. The first architecture had
the bypass alone.

Chaining tracker
~~~~~~~~~~~~~~~~

The tracker holds every request that is in the bank, in arrival order. A request takes an entry
when it leaves the input buffer and keeps it until it completes, and B0 takes no new request while
all ``TRACKER_ENTRIES`` (8) entries are in use. On sequential line writes a port sends a bank one
line every 8 cycles, and a request holds its entry for about 9 cycles, so two ports need about
three entries at full rate. The other five hold requests that wait.

A request leaves the pipeline at B2 and waits in its tracker entry when any of these holds:

* its line waits for a fill or sits in the eviction buffer,
* the tracker holds an older request to the same line that is not ahead of it in B3 to B5,
* it misses and no miss entry, no eviction buffer slot or no FREQ credit is free,
* it is a read or atomic and no CPL credit of its port is free,
* the owned-through pointer has not reached it (see below).

A waiting request is replayed through B0 when the reason has gone, oldest first. It keeps its
place among the requests to its line, so requests to one line complete in arrival order. Requests
therefore never hold B2 for a resource, and fills and snoops behind them always move on (DR-3).

Waiting requests cannot deadlock one another. A request waits only for a request that the top
dispatched earlier (an older request to its line, an older posted write of its port, or a request
ahead of it in its bank's input buffer), or for fills and credits, which never wait for requests. A
miss can also wait for a filled way, which is freed by its own request's next pass through B2, and
that replay waits only for a completion credit or for a withdraw to finish. The oldest request in
the block therefore always moves on. This holds because each bank takes requests from its input
buffer in dispatch order.

Note that the second condition includes a replayed request in B1. A new request to the same line
that has just passed it in B2 would otherwise complete first. The pipeline model found this case
(see `Protocol models`_).

Miss entries and fills
~~~~~~~~~~~~~~~~~~~~~~

A miss takes one of the four miss entries (``MISS_ENTRIES``) in B2, with the way that the fill
will use, and sends one ``REQ_S`` or ``REQ_E`` in B5. A write to a line in S keeps its way and
sends ``REQ_E``. Otherwise the victim is an invalid way not held by a miss entry, else the
pseudo-LRU way among those whose line has no operation in B3 to B5, is not held by a posted write
that owns its line and waits for the owned-through pointer, and has not been filled for a request
that has yet to replay. The victim's way is written invalid in B5.

Owned writes, with filled ways beside them, can hold every way of a set while the request at the
pointer needs a way of that set. The owned writes could then never move, so that request withdraws
one of them instead. One cycle after its B2 decision, it parks an internal eviction for one held way
through the withdraw unit, which evicts the line like an invalidating snoop (a dirty line leaves as
a writeback, with no snoop response), and the withdrawn write asks for its line again. The waiting
request replays once the withdraw has finished.

There is exactly one request per miss. A fill always carries data, and a fill for ``REQ_E`` is
``FILL_E``. The fill passes the pipeline, writes the line and its tag word in B5 and frees the miss
entry, and the waiting requests of the line are then replayed. The filled way stays out of victim
choice until the request that made the miss passes B2 again, and that pass wakes the requests that
wait for a resource. Without the hold, another miss could take each new fill as its victim before
the waiting request replays, every time, and the requests of one set would evict each other's lines
for good. A snoop that meets a line waiting for its fill is answered at once from the line's current
state (I, or S for an upgrade). The fabric sends the fill after that snoop, so the waiting request
merges into data that already hold the other agent's writes (DR-2). This replaces the first
architecture's rule that the waiting request asks again, which could put two fills in flight for one
miss.

Eviction buffer
~~~~~~~~~~~~~~~

A dirty victim moves into the eviction buffer in one B3 read of its four columns and leaves as a
two-beat ``WB`` in the FRSP class. The buffer has ``EVICT_DEPTH`` entries, 1 as delivered, and each
entry allows one more dirty eviction in flight. The depth is a parameter of ``iowc_pkg`` in the
range 1 to 4. It is set after trial synthesis to the value whose bank comes nearest 24,000 cells,
and the cell count of each value is recorded in runs/.

A snoop to a line in the buffer is answered from the buffer with the data, and the writeback is
dropped. This holds even when the snoop reaches B2 before the victim's data have arrived in the
buffer. The snoop then marks the reserved entry, and the entry frees when the snoop's response
leaves. A second snoop to a line already taken by an older snoop answers without data. Both rules
come from the pipeline model. Once the writeback has left, the line is invalid in the bank, a
snoop answers without data and the writeback is ahead of that response on ``fab_tx``.

Atomics
~~~~~~~

The atomic ALU works on one 16-byte column in B4 (64-bit add, 128-bit compare, swap select). An
atomic or partial write that follows an older one to the same line takes the older result from
B4 or B5 instead of its own B3 read. The loop from the B4 result register through the forward
select, the ALU and the byte merge back to that register is one cycle, and it is placed as one
compact group. Back-to-back atomics to one address therefore see each other's results in arrival
order.

Input and output credit classes
-------------------------------

Each bank has two input buffers with their own credits (``in_credit_req``, ``in_credit_fab``).
Fills and snoops use one, requests the other, so a full request buffer never stops a fill. Each
buffer holds four credited beats in a ring and one spare beat. The credit loop is four cycles (top
output flop, bank input flop, buffer read, bank credit flop and top counter), so four credits let
a bank take one beat per cycle as long as every beat leaves in the cycle in which it arrives.

The first beat of a line write or a fill cannot leave before its second beat is in the buffer,
which makes its loop five cycles. To cover that cycle, a buffer lends the spare's credit to the
top as soon as a beat has to wait, and takes it back by withholding the credit of the beat that
leaves it empty. The lent credit always stands for a beat that is still buffered, so the top never
holds more than four credits, and the spare takes the fifth beat while the head is blocked. The
spare is written only while the ring is full, and it moves into the ring in the cycle after the
head frees an entry, so the head and the beat behind it are always read from the ring. A buffer
decides every store from its own registered state and never from the choice of the beat that
leaves, and a beat that leaves in the cycle in which it arrives is also stored and passed at once.
The store in the cycle of a pop never goes to the entry that the beat left, except to write that
same beat, so the entry holds the beat for B1 in the next cycle.

The bank sends to the top in four classes, each with two credits per bank (``OUT_CREDITS``) that
the top grants by pulses after reset.

=====  ============================  ============================================================
Class  Messages                      Drained by
=====  ============================  ============================================================
CPL0   Completion beats of port 0    ``cpl0_ready``
CPL1   Completion beats of port 1    ``cpl1_ready``
FREQ   ``REQ_S``, ``REQ_E``          ``fab_tx_req_credit``
FRSP   ``WB``, ``RSP``, in order     ``fab_tx_rsp_credit``
=====  ============================  ============================================================

Snoop responses therefore pass completions and fill requests, and a response never passes an
earlier writeback of the same bank. A snoop without an FRSP credit waits in B2, because the
fabric always drains that class. This, and the column slot hold, are the only reasons for B2 to
hold. The first architecture let responses share the path of fill requests and completions, which can
deadlock two caches that each wait for the other's response.

Top units
---------

Request ports and ordering queues
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each request port has an input register and a two-beat skid buffer, since ``reqN_ready`` is a
registered output. An accepted request gets the next 8-bit sequence number of its port (seq),
and its completion context (tag, op, half, size) is written into the port's ordering queue
(``u_ordq0``, ``u_ordq1``, 128x64 two-port macros) at ``seq[6:0]``. A port holds at most 127
requests outstanding and drops ``reqN_ready`` at that count. With 128, a pointer exactly 128
ahead of an entry would read as not having passed it under the modulo 256 rule, and the port
would stop. After a reset, beats are dropped
until one with ``reqN_first`` arrives.

Crossbars
~~~~~~~~~

The request crossbar has three sources (the two ports and the fabric receive queues) and four
banks. Each bank takes at most one beat per cycle. Each port dispatches in arrival order. Where
sources want one bank in the same cycle, the oldest wins, and among beats that arrived in the same
cycle the fabric wins, then port 0. A two-beat write keeps its bank for both beats. The response
crossbar takes the ``out_`` beats of the four banks and routes completions to ``cpl0_`` or ``cpl1_``
with their context from the ordering queue, and REQ, WB and RSP to the fabric port.

Owned-through pointer
~~~~~~~~~~~~~~~~~~~~~

A posted write is performed when it is merged into a line that its bank holds in E or M. Posted
writes of one port are performed in arrival order, and a read or atomic is not performed ahead of
an older posted write of its port (DR-4). The top keeps, per port, one flag per outstanding
sequence number.

* ``out_own`` sets the flag of a posted write whose line is held in E or M.
* ``out_wd`` (withdraw) clears it again, unless the pointer has passed that write.
* ``out_done`` retires the write.

The pointer ``optrN`` is the seq of the oldest outstanding posted write of port N whose flag is
clear, or the next seq to be given if there is none. It goes to every bank every cycle on
``in_optrN``. Seq arithmetic is modulo 256, and x has passed s when ``(x - s) mod 256`` lies in 1
to 127. A bank merges a posted write only when the pointer equals or has passed its seq, and
returns data for a read or atomic only when the pointer has reached its seq. Hits keep the full
rate, and only a miss holds the younger requests of its port.

The pointer that a bank receives is six cycles old, so a stream of hits would wait for its round
trip. Each bank therefore extends the received pointer over the sequence numbers that follow it
and that the bank handles itself without blocking: reads, atomics, and posted writes that it has
reported owned. The bank applies the rules above to this extended pointer. An owned write that the
extended pointer has passed is never withdrawn. A snoop or eviction of its line waits until the
write has merged, which needs nothing from outside the bank, because every older posted write of
the port is then owned.

A write that is reported owned and waits for the pointer keeps its line. When a snoop or an
eviction needs that line, the bank withdraws.

1. The bank raises ``out_wd`` for the write and holds the snoop or eviction.
2. The top clears the write's flag unless the pointer has already passed it.
3. After ``WD_LATENCY`` (6) cycles the bank reads ``in_optr``. If it has passed the write, the
   bank merges the write first and then answers the snoop or evicts. If not, the bank releases the
   line, and the write asks for it again later and reports owned again.

Six cycles are the bank output flop, the top input flop, the flag update, the pointer register,
the top output flop and the bank input flop. The top applies ``out_own``, ``out_wd`` and
``out_done`` of one bank through pipelines of equal length, in that order within a cycle, so a
withdraw is never applied before the report that it cancels. Snoops are therefore never chained
behind the pointer, and a write never loses a line that the pointer has counted. The withdraw is
an addition to the first architecture.

Fabric port
~~~~~~~~~~~

The fabric port runs on ``clk``. On the receive side, each header (fill or snoop) goes into its
bank's header queue of four entries, returned by ``fab_rx_hdr_credit[b]``, so a blocked bank
never stops another bank's fills or snoops. Fill data go into the shared data buffer of 64 beat
slots (four 64x64 two-port macros, one 64-bit slice each), returned by ``fab_rx_data_credit``.
Sixty-four slots hold the 32 beats of the 16 fills that four banks can have in flight, plus 32 for
the credit loop. Fills and snoops enter each bank in the order in which they arrived at the port.

On the transmit side, the port arbitrates the banks' FREQ and FRSP beats onto ``fab_tx`` with
separate credit counters for the two classes. A two-beat message is never interleaved.

``fab_link_up`` falls at once when ``rst_n`` is asserted. All credit counters on both sides are
zero while it is low, and it rises only after tag initialization (and any armed MBIST run).

The design relies on the fabric for four things.

* It sends exactly one fill per ``REQ_*``, always with data, and never cancels a request.
* It sends at most one snoop for a line to this block at a time and waits for its response.
* It handles the messages of one line from this block in the order in which they were sent, so a
  fill request never passes an earlier writeback of the same line.
* It always drains the FRSP class.

AHB-Lite slave
~~~~~~~~~~~~~~

The register slave runs on ``fclk`` (400 MHz). Accesses to core registers cross to ``clk`` through
a four-phase request and acknowledge handshake with two-stage synchronizers. Each side leaves
reset waiting until the other side's line is low, so a stale acknowledge can never complete a new
access (DR-7). While the core is in reset, a flag synchronized to ``fclk`` makes the slave answer
core registers with the two-cycle ERROR response, and ``ID`` still reads normally.

TAP and MBIST control
~~~~~~~~~~~~~~~~~~~~~

The TAP is an IEEE 1149.1 controller on ``tck`` with a 4-bit instruction register. It holds
IDCODE, BYPASS and three MBIST data registers. MBIST is armed only while ``rst_n`` is low. At the
release of ``rst_n`` an armed run starts first, on all 26 macros in parallel, before any ready,
credit or ``fab_link_up``. Then every bank initializes its tags. An arm while the core is out of
reset is refused and nothing runs. This replaces the first architecture's start on a quiet cache, which
destroyed dirty lines (DR-8).

Clock multiplexers and reset synchronizers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both sit at the south end of the spine and are described in :doc:`clocking`.

Latency of an atomic
--------------------

An uncontended atomic is accepted in cycle 0 (the handshake on ``reqN_``) and its completion is
valid on ``cplN_`` in cycle 11. One spare cycle is kept, which gives 12 against the 14 allowed.

=========  ===================================================================
Cycle      Where the atomic is
=========  ===================================================================
0          Handshake, captured in the port's input register
1          Sequence number, ordering queue write, crossbar, top output flop
2 to 7     Bank B0 to B5, completion in the bank's ``out_`` flop at the end of 7
8          Top input flop, ordering queue read of the context
9          Response crossbar, context merge
10         Completion register
11         ``cplN_valid`` high
=========  ===================================================================

The pointer does not add a cycle, because the atomic's seq equals the pointer as soon as it is
given when no posted write is older.

Throughput
----------

A bank takes one 32-byte beat per cycle, 25.6 GB/s at 800 MHz, so four banks give 102.4 GB/s
against the 51.2 GB/s (64 bytes per cycle) of the two inbound ports. Line write hits need per line
two beat slots, one tag read (first beat), at most one tag write (second beat's slot) and one
write of each column, so the bank sustains one beat per cycle. The goal is at least 0.95 beats per
cycle.

At the ports, each port dispatches in arrival order, and two ports whose heads want the same bank
share it. With sequential lines per port, as a DMA engine writes, the ports fall into different
bank phases after the first collision, so the workload run reaches at least 60 of 64 bytes per
cycle. The random run streams the same two-beat line write hits, but each port picks every line at
random among the 256 lines of its own region, and its completion ports take every beat. Over 900
cycles after a 200-cycle warm-up it reaches 48.07 bytes per cycle.

Only line writes have a rate goal. Reads and atomics of one port that hit in one bank complete at
about 0.2 per cycle, and READ64 at about 0.08, limited by the two CPL credits per bank and class.

Test structures
---------------

Scan
~~~~

The block has 32 scan chains at the boundary, a count fixed by the tester. Chain ``i`` is a top
segment of about 1/32 of the top's scan flip-flops followed by chain ``i%8`` of bank ``i/8``. The
bank has eight chains balanced within one flip-flop, and the top's 32 segments are balanced within
one flip-flop, so every chain is within two flip-flops of the average, well inside 5%.

A lockup latch (DLLx1) sits at every entry to and exit from a bank and wherever a chain passes
from one clock tree to another. Chains are ordered by placement. No chain ends on the first stage
of a synchronizer. The TAP is not on the chains. ``scan_out`` is gated by ``test_mode`` and is
zero in ``func`` and ``mbist``.

MBIST
~~~~~

Each macro wrapper holds the MBIST multiplexer and a comparator that compares every read the
cycle after it against the expected pattern. On the first failure it latches the address and the
read data and sets a sticky fail flag. A comparator, unlike a compacted signature, cannot alias
("Evaluation of FPGA Resources for Built-In Self-Test of Programmable Logic Blocks", Stroud, Chen,
Konala and Abramovici, section 3).

One engine per bank drives the bank's five macros, and the top's engine drives its six. Every
engine steps 256 addresses, and a macro ignores addresses at or above its depth. The algorithm is
March C- (10N) on the solid background 0, then a 6N March on each of the seven stripe backgrounds
1 to 7, where bit ``i`` of background ``k`` is ``(i >> (k-1)) & 1``.

==========================  ===========================  ============
Pass                        Elements                     Cycles
==========================  ===========================  ============
March C-, background 0      w0, up r0 w1, up r1 w0,      2,560
                            down r0 w1, down r1 w0, r0
6N March, backgrounds 1..7  w0, up r0 w1, down r1 w0,    7 x 1,536
                            r0                           = 10,752
Total                                                    13,312
==========================  ===========================  ============

With at most 64 cycles of start, element turnaround and done, a run takes at most 13,376
cycles against the limit of 20,000. The 64 cycles of tag initialization follow the run. Eight
10N backgrounds would take 20,480 cycles, which is why the stripes use 6N (DR-12).

Hand-off views
--------------

``make`` builds, for the bank and the top, the GDS, LEF abstract, Liberty timing model, netlist,
SPEF and SDC by mode, and a scan chain description. The bank's abstract shows the M6 bands free.
The TAP and MBIST register map is the TAP section of :doc:`interface`. The design is handed off
when both levels sign off and MBIST through the TAP passes on the final netlist.

Protocol models
---------------

The fill, writeback and snoop protocol, with chaining, the eviction buffer and the owned-through
pointer, is model-checked in Murphi before its RTL is written. Run both models with
``make model`` (or ``make -C models``). They need ``rumur`` (Debian package ``rumur``) and gcc.

``models/messages.m`` holds two caches, each with two request ports and two banks of one line,
and a home with memory that serializes each line and snoops the other cache. The fabric's link
from each cache is one ordered queue. A message that a state does not expect is an error. It has
four start states: a producer posting data then flag with a consumer in the other cache (DR-4),
two caches posting to both lines in opposite orders with an observer (second review, case 1),
same-line chaining from both ports with a read behind a posted write, and the two ports of one
cache posting to both lines in opposite orders. It checks single ownership,
that every copy and memory hold the last performed write, that a reported-owned write holds its
line, that no request is performed ahead of an older posted write of its port, the flag-then-data
observations, and that every request can still complete (a liveness property, which also catches
deadlock).

``models/pipeline.m`` is one bank cycle by cycle with one set of two ways, three lines, one miss
entry, one eviction buffer entry, three tracker entries, two beats per input buffer and one credit
per ``out_`` class. It has the tag word bypass, the held-request refresh, the tracker with replay,
the miss entries, the eviction buffer and both input classes, and only the holds stated above. It
checks, at every tag write in B5, that the word it was computed from equals the macro's content,
that a dirty line is always M in the tag word or in the eviction buffer, that no line is in two
ways, that requests to one line complete in arrival order, and that every request can complete.

=========  =========================  =================  ========
Model      Result                     States             Time
=========  =========================  =================  ========
messages   No error found             427,472            27 s
pipeline   No error found             5,785,238          142 s
=========  =========================  =================  ========

Times are on one core, and ``make model`` takes about four minutes with compilation. To see that
the checks bite, each fix was removed in a copy of a model. Every copy failed.

======================================  ===================================================
Fix removed                             Failure
======================================  ===================================================
Tag word bypass                         Stale tag word written (DR-1)
Held-request refresh                    Stale tag word written (second review, case 2)
Requests wait in the tracker            Liveness, fills cannot enter (DR-3)
Snoop answered before the fill          Liveness, two caches wait for each other (DR-2)
Withdraw (snoop answered at once)       Consumer sees a younger write without the older one
Owned-through pointer                   Request performed ahead of an older posted write
One request per miss                    Second request for a line before its fill
Snoop answered from eviction buffer     Writeback from a cache that no longer owns the line
FRSP credit class                       Liveness, response waits for a fill request credit
======================================  ===================================================

The pipeline model also found three faults in the design as first written, all fixed above: a
snoop that reached the eviction buffer before the victim's data lost its mark, a second snoop to
that entry answered from a freed entry, and a new request passed a replayed request to its line.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The models were cut to their smallest colliding sizes to finish in minutes. Their writer had to
decide the following, and the benches cover what the models leave out.

* The message model delivers the pointer to the banks with no delay and applies a withdraw in one
  step. A late pointer only delays merges, and the six cycles of ``WD_LATENCY`` are checked in the
  bank bench.
* The message model evicts dirty lines only, at any time. A clean victim leaves without a message.
* Requests are reads and posted writes. Atomics behave like writes that complete, and their data
  are checked by the benches.
* The pipeline model has no data values, no column slots and no forwarding. It takes the
  pointer as always reached and the victim as the lowest eligible way. Line writes are one beat.
* The pipeline model's fabric may fill and snoop any line at any time, which includes more orders
  than the home allows.
