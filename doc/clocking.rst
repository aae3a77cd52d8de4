Clocks, modes and resets
========================

Clocks
------

The block has three functional clocks, mutually asynchronous, and a scan clock.

==============  ==========  =======  ==============================================================
Clock           Port        Period   Domain
==============  ==========  =======  ==============================================================
``clk``         clk         1.25 ns  Banks, crossbars, ordering queues, fabric port, MBIST engines
``fclk``        fclk        2.5 ns   AHB-Lite slave
``tck``         tck         20 ns    TAP
``scan_clk``    scan_clk    10 ns    Scan shift and capture, on the core and fabric clock trees
==============  ==========  =======  ==============================================================

Every crossing between the three functional clocks goes through a two-stage synchronizer
(``iowc_sync``) or a handshake built from them.

=================================  ===================================================
Crossing                           Mechanism
=================================  ===================================================
AHB access to a core register      Four-phase request and acknowledge, data held stable
Core in reset, to ``fclk``         Level, synchronized
Core in reset, to ``tck``          Level, synchronized (MBIST_STATUS bit 5)
MBIST arm, to ``clk``              Level, synchronized, sampled only while in reset
MBIST busy and done, to ``tck``    Levels, synchronized; results stable while read
=================================  ===================================================

The bank receives ``clk`` only. Its ports are driven by and captured in flip-flops next to the
pins on both sides, and flow control between the top and a bank is by credits, so no path crosses
the boundary combinationally. The top's side of a bank port gets about 60% of the period.

Clock trees
-----------

Each level builds its core clock tree in four steps (``flow/common/procs.tcl``):

1. Every clock gate with more than 16 registers is split into clones, each beside its own group of
   registers, so that a clone drives its registers without a subtree.
2. The tree is built on the ungated registers only. The memories and the clock gates are taken off
   the clock first, because the tree builder would put them on a tree of their own, clocked well
   ahead of the registers that they talk to.
3. Each memory and each clock gate is connected to the leaf of the nearest register.
4. The registers on each leaf get a buffer of their own, in the place of the clock gate on a gated
   register's path. Each such buffer and each clock gate is then sized so that its registers'
   mean arrival meets the median arrival of all registers at the slow corner.

A clock gate's clock pin therefore arrives one gate delay ahead of its registers, which its
enable must allow for. A gate whose enable is decided late in the cycle is not used. The bank's
request-class input buffer, miss entries, eviction records and eviction line addresses, and the
top's request port buffers and completion port registers, load through enables. The tracker
registers a parked beat for one cycle before its gated slot takes it.

The memories arrive with the leaves, about one buffer delay ahead of their registers. This gives
the memory inputs hold margin and the read paths setup margin, and the skew figures count
flip-flops only.

At the top, the tree builder reads each bank's insertion delay from the bank's timing view and
clocks the bank's ``clk`` pin that much ahead of the top's own registers, so that the registers
of the top and of the four banks arrive together.

Modes
-----

Both levels have four modes.

=========  ===========  =====================================================================
Mode       test_mode    Clocks
=========  ===========  =====================================================================
func       0            ``clk`` 800 MHz, ``fclk`` 400 MHz, ``tck`` 50 MHz
shift      1            ``scan_clk`` 100 MHz on the core and fabric trees, ``scan_en`` = 1
capture    1            ``scan_clk`` 100 MHz on the core and fabric trees, ``scan_en`` = 0
mbist      0            ``clk`` 800 MHz, ``tck`` 50 MHz
=========  ===========  =====================================================================

In ``shift`` and ``capture``, clock multiplexers (``iowc_clock_mux``) at the roots of the core and
fabric clock trees select ``scan_clk``, so the bank's ``clk`` pin carries the clock named
``scan_clk``. In those modes every port is held to 4.5 ns. The TAP keeps ``tck``.

Because both trees carry ``scan_clk`` in the scan modes, they must arrive together. The fabric
tree's own insertion is about 130 ps and the core tree's about 740 ps, so the top's tree stage
puts delay buffers between the fabric multiplexer and the fabric tree's root until the mean
register arrivals of the two trees meet, and it repairs hold between the trees. In ``func`` the
AHB registers are therefore clocked as late as the core registers, and the AHB port budgets,
which count from the fabric tree's mean arrival, move with them.

Resets
------

Each domain has its own reset, asserted asynchronously and released through a two-stage
synchronizer (``iowc_reset_sync``) in its domain. Logic behind the synchronizers uses synchronous
reset, so every functional flip-flop maps to a scan flip-flop without a reset pin. The TAP is the
exception. It is not on the chains, and its flip-flops take their synchronizer's output as an
asynchronous reset, so ``tap_trst_n`` resets the TAP at once, also while ``tck`` is stopped. The
bank's ``rst_n`` comes from a flip-flop in the top.

In ``shift`` and ``capture`` a reset's release is timed against the mean arrival of ``scan_clk``
(``tck`` for the TAP's), which reaches the synchronizers later than in ``func``. The top's layout
therefore delays each reset into its synchronizer through a short chain of buffers (seven stages
for ``ahb_hresetn``, five for ``rst_n`` and three for ``tap_trst_n``). The reset gates on the
ready, valid and credit outputs are not delayed.

Every ready, valid and credit output of a domain is gated by that domain's asynchronously asserted
reset. No port accepts a transfer while the logic behind it is in reset.

Minimum lengths
~~~~~~~~~~~~~~~

===============  ============  =========================================================================
Reset            Minimum       Derivation
===============  ============  =========================================================================
``rst_n``        64 clk        80 ns. The TAP's synchronizer needs two ``tck`` periods (40 ns) to show
                               core-in-reset, and the AHB slave two ``fclk`` periods (5 ns). The core
                               needs four cycles (two synchronizer stages, the bank reset flop, one
                               edge). The rest is margin for the fabric to see ``fab_link_up`` low.
``ahb_hresetn``  8 fclk        Two synchronizer stages, the two-cycle ERROR response that may be in
                               progress, and four cycles for the core side of the handshake to see
                               the request line fall (two ``clk`` stages and its acknowledge).
``tap_trst_n``   4 tck         The TAP is cleared as soon as the pin falls, with or without ``tck``.
                               The release takes two synchronizer stages and two edges in
                               Test-Logic-Reset. Holding ``tap_tms`` at 1 for five ``tck`` cycles
                               also resets the TAP.
===============  ============  =========================================================================

Core reset alone
~~~~~~~~~~~~~~~~

While ``rst_n`` is low, the core (banks, crossbars, queues, fabric port, MBIST engines) is reset
and the cache is lost, dirty lines included. At the pins:

* ``req0_ready`` and ``req1_ready`` fall at once, and beats offered are not accepted. A two-beat
  write cut by the reset is lost, and after the release beats are dropped until one with
  ``reqN_first`` at 1.
* ``cpl0_valid`` and ``cpl1_valid`` fall at once. Completions outstanding at the reset are lost.
* ``fab_link_up`` and ``fab_tx_valid`` fall at once and no credit pulses are sent. The fabric
  clears its counts and sends nothing while ``fab_link_up`` is low.
* The AHB slave answers core registers with ERROR. ``ID`` reads normally.
* The TAP keeps working, MBIST_STATUS bit 5 reads 1 and MBIST may be armed.

After the release, an armed MBIST runs first, then each bank writes its 64
tag words invalid with correct parity (64 cycles). Only then do ``fab_link_up`` and ``reqN_ready``
rise in the same cycle, and the credit pulses follow.

AHB reset alone
~~~~~~~~~~~~~~~

While ``ahb_hresetn`` is low, the slave holds ``ahb_hreadyout`` at 1 and ``ahb_hresp`` at OKAY and
takes no transfer. The core side finishes an access it has started and lowers its acknowledge,
which the ``fclk`` side ignores. The core, the cache and all other ports are unaffected. After the
release the ``fclk`` side sends no request until it sees the acknowledge line low.

The synchronized reset holds the slave's state machine for two ``fclk`` cycles after
``ahb_hresetn`` rises, but the slave takes an address phase in those cycles as at any other time.
It answers an IDLE at once with OKAY. A transfer taken there gets wait states until the
synchronized reset has ended and then completes normally, so a transfer in the first ``fclk``
cycle after the release is served.

TAP reset alone
~~~~~~~~~~~~~~~

``tap_trst_n`` puts the TAP in Test-Logic-Reset with IDCODE in the instruction register and clears
the MBIST arm as soon as it falls, without a ``tck`` edge. An arm that waits in a core reset is
therefore dropped even while ``tck`` is stopped. A run that has already started completes, and its
results stay in the core. MBIST_CTRL keeps its select, so it still names the macro whose result
MBIST_RESULT shows. The core, the cache and all other ports are unaffected. The TAP follows
``tap_tms`` from the third rising edge of ``tck`` after the release, and it stays in
Test-Logic-Reset on the two edges before.

Resets together
~~~~~~~~~~~~~~~

Any set of resets may be asserted together, in any order and from any state. Each domain comes out
as described above, and the four-phase handshake starts clean because each side waits for the
other's line to be low.
