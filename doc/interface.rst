Interface
=========

This chapter gives everything that is seen at the ports of ``iowc`` and ``iowc_bank`` and in the
AHB and TAP registers. All request, completion and fabric signals are on ``clk`` and sampled on its
rising edge. A transfer on a valid/ready interface happens in a cycle in which both are 1.

Top ports
---------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

===============  ===  ======================================================================
Port             Dir  Description
===============  ===  ======================================================================
clk              in   Core clock, 800 MHz
rst_n            in   Core reset, active low, asynchronous assertion
fclk             in   AHB clock, 400 MHz
ahb_hresetn      in   AHB reset, active low
tck              in   TAP clock, 50 MHz
tap_trst_n       in   TAP reset, active low
scan_clk         in   Scan clock, 100 MHz
test_mode        in   1 in shift and capture
scan_en          in   1 in shift
scan_in[31:0]    in   Scan chain inputs
scan_out[31:0]   out  Scan chain outputs, 0 while ``test_mode`` is 0
===============  ===  ======================================================================

Request ports (N = 0, 1)
~~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  =================================================================
Port               Dir  Description
=================  ===  =================================================================
reqN_valid         in   Beat offered
reqN_ready         out  Beat accepted; 0 while ``rst_n`` is low and until initialization ends
reqN_first         in   First beat of a request
reqN_last          in   Last beat of a request
reqN_op[2:0]       in   Operation (table below), first beat only
reqN_asize[1:0]    in   Atomic size: 0 = 4 B, 1 = 8 B, 2 = 16 B (CAS only)
reqN_addr[47:0]    in   Byte address, first beat only
reqN_tag[7:0]      in   Returned on the completion
reqN_data[255:0]   in   Write data or atomic operands
reqN_be[31:0]      in   Byte enables, writes only
=================  ===  =================================================================

=====  ========  ====================================================================================
Code   Op        Request and completion
=====  ========  ====================================================================================
0      READ32    One beat, ``addr[4:0]`` ignored. One completion beat with the 32-byte half of the
                 line at ``addr[5]``.
1      READ64    One beat, ``addr[5:0]`` ignored. Two completion beats, bytes 0-31 then 32-63.
2      WRITE     Posted, no completion. One beat to the half at ``addr[5]`` with its enables
                 (``addr[4:0]`` ignored), or two beats (``addr[5]`` = 0), bytes 0-31 then 32-63, each
                 with its enables.
3      FADD      One beat. Addend low-aligned in ``data[127:0]``, bits above the operand size
                 ignored. Wraps without carry out.
4      SWAP      One beat. New value low-aligned in ``data[127:0]``, bits above the operand size
                 ignored.
5      CAS       One beat. Compare value low-aligned in ``data[127:0]``, swap value low-aligned in
                 ``data[255:128]``, in each half bits above the operand size ignored. Writes only
                 when the old value equals the compare value.
6, 7   reserved  Never sent
=====  ========  ====================================================================================

Data are little-endian: byte i of a beat is byte i of its 32-byte half, and an operand's least
significant byte is at the lowest address. Atomics are naturally aligned and complete with one beat
holding the old memory value low-aligned and all other bits 0. On the second beat of a write,
``reqN_first`` must be 0 and all fields other than data, enables and ``reqN_last`` are ignored. A
port accepts at most 127 outstanding requests.

Completion ports (N = 0, 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  =================================================================
Port               Dir  Description
=================  ===  =================================================================
cplN_valid         out  Completion beat offered; 0 while ``rst_n`` is low
cplN_ready         in   Beat taken
cplN_tag[7:0]      out  Tag of the request
cplN_first         out  First beat of the completion
cplN_last          out  Last beat of the completion
cplN_data[255:0]   out  Read data or old atomic value
=================  ===  =================================================================

Completions of ``req0_`` leave on ``cpl0_`` and those of ``req1_`` on ``cpl1_``. Completions of one
port may leave in any order (match them by tag). The two beats of a READ64 are never interleaved
with another completion.

Fabric port
~~~~~~~~~~~

======================  ===  ============================================================
Port                    Dir  Description
======================  ===  ============================================================
fab_link_up             out  0 at once when ``rst_n`` falls; 1 after initialization
fab_tx_valid            out  Beat offered (no ready, sent on credit)
fab_tx_type[1:0]        out  0 REQ_S, 1 REQ_E, 2 WB, 3 RSP
fab_tx_addr[47:6]       out  Line address
fab_tx_first            out  First beat of a message
fab_tx_last             out  Last beat of a message
fab_tx_dirty            out  RSP carries the line (two beats)
fab_tx_data[255:0]      out  WB and dirty RSP data, bytes 0-31 then 32-63
fab_tx_req_credit       in   Pulse, one more REQ_S or REQ_E message may be sent
fab_tx_rsp_credit       in   Pulse, one more WB or RSP message may be sent
fab_rx_valid            in   Beat sent by the fabric
fab_rx_type[1:0]        in   0 FILL_S, 1 FILL_E, 2 SNP_SHARED, 3 SNP_INV
fab_rx_addr[47:6]       in   Line address
fab_rx_first            in   First beat of a message
fab_rx_last             in   Last beat of a message
fab_rx_data[255:0]      in   Fill data, bytes 0-31 then 32-63
fab_rx_hdr_credit[3:0]  out  Pulse per bank b, one more header (fill or snoop) to bank b
fab_rx_data_credit      out  Pulse, one more data beat slot
======================  ===  ============================================================

REQ_S and REQ_E are one beat. WB is two beats. RSP is one beat without data or two with
(``fab_tx_dirty`` = 1). Fills are two beats with data and snoops one beat. A tx credit covers one
message, an rx header credit one fill or snoop header, and an rx data credit one beat. The bank of
an rx message is ``fab_rx_addr[7:6]``.

All counters are zero while ``fab_link_up`` is 0. After it rises, the top grants 4 header credits
per bank and 64 data credits by pulses, and the fabric grants its tx credits by pulses once it sees
``fab_link_up`` at 1.

=============  ==========================================================================
Snoop          Response and new state
=============  ==========================================================================
SNP_SHARED     M: RSP with data, M to S. E: RSP, E to S. S: RSP, stays S. I: RSP, stays I.
SNP_INV        M: RSP with data, M to I. E, S, I: RSP, to I.
=============  ==========================================================================

Every snoop gets exactly one RSP. REQ_S is answered with FILL_S or FILL_E, and REQ_E with FILL_E.
The fabric sends exactly one fill per request, always with data, never refuses or cancels a
request, sends at most one snoop for a line at a time, handles the messages of one line in the
order in which they were sent, and always drains the WB and RSP class.

AHB-Lite slave
~~~~~~~~~~~~~~

===================  ===  ================================================
Port                 Dir  Description
===================  ===  ================================================
ahb_hsel             in   Slave select
ahb_haddr[31:0]      in   Address
ahb_htrans[1:0]      in   Transfer type (IDLE, BUSY, NONSEQ, SEQ)
ahb_hwrite           in   1 for a write
ahb_hsize[2:0]       in   Must be 2 (32 bits)
ahb_hwdata[31:0]     in   Write data
ahb_hready           in   Previous transfer done
ahb_hrdata[31:0]     out  Read data
ahb_hreadyout        out  Slave ready
ahb_hresp            out  0 OKAY, 1 ERROR
===================  ===  ================================================

``hburst`` and ``hprot`` are not used. An access with ``ahb_hsize`` other than 2, to an unmapped
offset, or to a core register while the core is in reset gets the two-cycle ERROR response.

TAP
~~~

=============  ===  ========================
Port           Dir  Description
=============  ===  ========================
tap_tms        in   Test mode select
tap_tdi        in   Test data in
tap_tdo        out  Test data out
tap_trst_n     in   TAP reset, active low
=============  ===  ========================

``tap_tdo`` is 0 outside Shift-IR and Shift-DR, and the block has no TDO enable.

Registers
---------

AHB registers
~~~~~~~~~~~~~

Offsets are bytes from the slave's base, and only word accesses are allowed. The slave decodes
``haddr[11:0]``, and every offset not listed answers ERROR. A write to ID or STATUS gets OKAY and
changes nothing.

======  ============  ======  ============  =========================================================
Offset  Name          Domain  Access        Content
======  ============  ======  ============  =========================================================
0x00    ID            fclk    RO            0x1A0C0001
0x04    CTRL          core    RW            Bit 0 read_unique, read misses ask REQ_E. Reset 0.
0x08    STATUS        core    RO            Bit 0 ready (tags initialized), bit 1 link_up,
                                            bit 2 mbist_done, bit 3 mbist_fail
0x10    HIT_COUNT     core    RO, W clears  Requests that sent no fill request, 32 bits, saturating
0x14    MISS_COUNT    core    RO, W clears  Fill requests (REQ_S and REQ_E), as above
0x18    EVICT_COUNT   core    RO, W clears  Dirty evictions, as above
0x1C    SNOOP_COUNT   core    RO, W clears  Snoops received, as above
======  ============  ======  ============  =========================================================

A write of any value clears a counter. Counters add the bank events (``evt_hit``, ``evt_miss``,
``evt_evict``, ``evt_snoop``) of all four banks and are zero after ``rst_n``. A request whose line
is snooped or withdrawn before it is performed asks again, so MISS_COUNT can count one request
more than once, and HIT_COUNT plus MISS_COUNT can exceed the requests.

TAP registers
~~~~~~~~~~~~~

The instruction register is 4 bits and captures 0b0101. Unlisted codes select BYPASS.

====  ============  =====  ====================================================================
IR    Register      Bits   Content
====  ============  =====  ====================================================================
0x1   IDCODE        32     0x10C10001 (version 1, part 0x0C10, bit 0 = 1). Selected at reset.
0x2   MBIST_CTRL    6      Bit 0 arm, bits [5:1] result select (macro 0 to 25)
0x3   MBIST_STATUS  49     Bit 0 armed, 1 busy, 2 done, 3 refused, 4 any fail, 5 core in reset,
                           bits [31:6] fail of macro m at bit 6+m, bits [48:32] cycles of the
                           last run
0x4   MBIST_RESULT  265    Bit 0 fail, bits [8:1] first failing address, bits [264:9] read data
                           at that address, zero-extended, of the selected macro
0xF   BYPASS        1
====  ============  =====  ====================================================================

MBIST_CTRL captures its contents. From power-up its select is undefined until a write sets it. A
write takes effect on the falling edge of ``tck`` in Update-DR, and a ``tap_trst_n`` after that edge
keeps it. The address and data of a macro that passed are not defined.

Macro numbers are ``4b + c`` for data column c of bank b (0 to 15), ``16 + b`` for the tag macro
of bank b, 20 to 23 for ``u_fab_rxd0`` to ``u_fab_rxd3``, and 24 and 25 for ``u_ordq0`` and
``u_ordq1``.

To run MBIST, assert ``rst_n``, wait until MBIST_STATUS bit 5 reads 1, set MBIST_CTRL bit 0, wait at
least two ``tck`` cycles and release ``rst_n``. After an earlier release the run may not start, and
then the arm stays set for the next release. The run starts after the release, sets busy, and ends
with done. The cycle count is from the first cycle of the run to done. Setting arm while bit 5 reads
0 sets refused, runs nothing and leaves the select as it was. Armed clears when a run starts.

After a run, MBIST_CTRL selects the macro whose result MBIST_RESULT shows. Busy reads 1 from the
select until that result has been gathered, which takes about 270 core cycles for a bank macro, so
read MBIST_RESULT only once busy reads 0. A core reset clears done, the fail flags and the cycle
count. MBIST_RESULT then keeps the last result gathered, and a new select is gathered only after the
next run. Before the first run after power-up the results are undefined.

Bank ports
----------

All bank ports are on ``clk`` and registered at the pin on both sides. ``rst_n`` is synchronous and
comes from a flip-flop in the top.

Top to bank
~~~~~~~~~~~

=========================  =====================================================================
Port                       Description
=========================  =====================================================================
clk, rst_n                 Clock and synchronous reset
test_mode, scan_en         Test controls
scan_in[7:0]               Bank scan chains
in_valid                   Beat valid
in_op[3:0]                 0 READ32, 1 READ64, 2 WRITE, 3 FADD, 4 SWAP, 5 CAS, 8 FILL_S, 9 FILL_E,
                           10 SNP_SHARED, 11 SNP_INV
in_first, in_last          First and last beat
in_port                    Request's port
in_seq[7:0]                Request's sequence number
in_asize[1:0]              Atomic size
in_addr[45:0]              Bank-local address ``{addr[47:8], addr[5:0]}``; byte bits 0 for fabric
in_data[255:0]             Data
in_be[31:0]                Byte enables
in_optr0[7:0], in_optr1    Owned-through pointer of each port, every cycle
in_credit_cpl0, _cpl1      Pulse, one ``out_`` slot of class CPL0 or CPL1 freed
in_credit_freq, _frsp      Pulse, one ``out_`` slot of class FREQ or FRSP freed
mbist_start                Pulse, start the bank's MBIST engine
mbist_sel[2:0]             Result macro, 0 to 3 data column, 4 tag
mbist_bit[8:0]             Result bit index
cfg_read_unique            Read misses ask REQ_E
=========================  =====================================================================

Bank to top
~~~~~~~~~~~

=====================================  ==============================================================
Port                                   Description
=====================================  ==============================================================
scan_out[7:0]                          Bank scan chains
in_credit_req, in_credit_fab           Pulse, one input buffer beat freed (request or fabric class)
out_valid                              Beat valid
out_op[2:0]                            0 CPL, 1 REQ_S, 2 REQ_E, 3 WB, 4 RSP
out_port, out_seq[7:0]                 For CPL, the request's port and seq
out_first, out_last, out_dirty         As at the fabric and completion ports
out_addr[39:0]                         Line address for REQ, WB and RSP
out_data[255:0]                        Data
out_own_valid, _port, _seq[7:0]        Posted write found its line in E or M
out_wd_valid, _port, _seq[7:0]         Withdraw of an earlier own report
out_done_valid, _port, _seq[7:0]       Posted write performed
mbist_done                             Level, run finished
mbist_fail[4:0]                        Sticky fail, 0 to 3 data columns, 4 tag
mbist_res                              ``{data[255:0], addr[7:0]}[mbist_bit]`` of macro
                                       ``mbist_sel``, one cycle after the select
evt_hit, evt_miss, evt_evict,          Pulses
evt_snoop
evt_ready                              Level, tags initialized
=====================================  ==============================================================

After reset, and after a run of MBIST, the bank writes its 64 tag words invalid and raises
``evt_ready``. The first time that this ends after a reset, the bank also sends 4 pulses on each of
``in_credit_req`` and ``in_credit_fab``. A run of MBIST without a reset sends no pulses, since the
top still holds the credits of the reset. The top grants
2 credits per ``out_`` class by pulses after reset. The bank sends a beat of a class only while it
holds a credit of that class, and beats of a two-beat message leave in consecutive cycles.

Handshakes
----------

==============  ====================================================================================
Interface       Rule
==============  ====================================================================================
reqN\_, cplN\_  Valid/ready. A valid beat is held with its fields until taken.
fab_tx          Valid on credit, no ready. Two-beat messages in consecutive cycles.
fab_rx          Valid on credit. Two-beat fills in consecutive cycles.
ahb             AHB-Lite, zero wait states for ``ID``, wait states for core registers while the
                request crosses to ``clk`` and back.
TAP             IEEE 1149.1
Bank in\_       Credit per class, one beat per cycle at most
Bank out\_      Credit per class, one beat per cycle at most
==============  ====================================================================================

Collisions and their outcomes
-----------------------------

==============================================  ========================================================
Case                                            Outcome
==============================================  ========================================================
Two ports want one bank in one cycle            The older beat goes. Among beats accepted in the same
                                                cycle the fabric goes first, then port 0. A two-beat
                                                write keeps the bank for both beats.
Requests to one line (same-line chaining)       Performed in arrival order. A request to a line in
                                                flight waits in the tracker and is replayed in order.
Atomics back to back to one address             Each sees the previous one's result through the
                                                forwarding path, in arrival order, and each completion
                                                holds the value before that atomic.
Read behind a posted write of its port          Returns data only after every older posted write of the
                                                port owns its line, so it sees the write if to the same
                                                line.
Completions of one port                         Leave in the order in which they become ready. The order
                                                between requests is free; match by tag.
Posted writes of one port across banks          Performed in arrival order as seen by any observer. A
                                                younger write merges only when the owned-through pointer
                                                has passed every older one.
Snoop against a waiting fill                    Answered at once from the current state (I, or S for an
                                                upgrade). The fill comes after the snoop with the newer
                                                data, and the waiting request merges into it. There is
                                                no second request.
Snoop against a line in the eviction buffer     Answered from the buffer with data, and the writeback is
                                                dropped. If the writeback has already left, the snoop
                                                answers without data and the writeback is ahead of it.
Two snoops to one line in the eviction buffer   The first takes the data, the second answers without.
Snoop against an owned write waiting for the    Withdraw. If the pointer has passed the write, the write
pointer                                         merges first and the response carries its data. If not,
                                                the line is released, the write asks again and no
                                                younger request of its port is performed before it.
Eviction of a line held by such a write         Withdraw, then as for a snoop.
Fill request against writeback of one line      The writeback leaves first. A request waits in the
                                                tracker while its line is in the eviction buffer.
Response against completions and fill requests  Passes them (class FRSP). Never passes an earlier
                                                writeback of the same bank.
MBIST against traffic                           Cannot meet. Arm is taken only while ``rst_n`` is low,
                                                and the run ends before any ready, credit or link.
                                                Arm at any other time sets refused.
AHB access while the core is in reset           ERROR for core registers, OKAY for ``ID``.
==============================================  ========================================================

Resets at the ports
-------------------

=================  ===========================================  =============================================
Reset              During the reset                             First cycle after the release
=================  ===========================================  =============================================
``rst_n``          reqN_ready, cplN_valid, fab_tx_valid,        All stay 0 until MBIST (if armed) and tag
                   fab_link_up and all credit pulses 0 at       initialization end. Then fab_link_up and
                   once. Outstanding requests and completions   reqN_ready rise in the same cycle, and the
                   are lost. AHB core registers answer ERROR.   credit pulses follow. A beat with first = 0
                   TAP works, MBIST may be armed.               is taken and dropped. The first access after
                                                                ready rises is served normally.
``ahb_hresetn``    ahb_hreadyout 1, ahb_hresp OKAY, no          A transfer in the first fclk cycle is
                   transfer taken. Core and other ports         captured and completed after wait states.
                   unaffected.                                  An IDLE is answered at once with OKAY.
``tap_trst_n``     TAP in Test-Logic-Reset, IR = IDCODE,        TMS is ignored on the first two tck edges,
                   MBIST arm cleared at once, also with tck     then followed.
                   stopped, select kept. A started run ends
                   normally. Core unaffected.
All together       Each domain as above                         Each domain as above
=================  ===========================================  =============================================

The minimum length of each reset is in :doc:`clocking`.
