Scan insertion and placement of both levels
===========================================

Runs R7 and R8 placed both levels with scan for the first time, on the RTL of commit 1670aea. They
ran the flow stage by stage while it was written toward commit 37c55b8, and the bank still had
its old outline, 169.344 x 190.08 um.

Every DFFHQNx1 is swapped for an SDFHx1 at the floorplan, so placement sees the scan flops at
their size. After global placement the flops are cut into strips from south to north and
stitched as serpentines, eight chains in the bank and 32 at the top. Each top chain is a top
segment, a lockup latch on the core tree beside the bank's scan input, the bank chain, a second
lockup latch and the test-mode gate of ``scan_out``. The 49 scan flops of the fabric clock sit at
the head of the two chains that hold them (41 and 8), behind their own lockup latch. The TAP's
flops stay off the chains, and 14,561 of the top's flops are swapped.

::

   scan: replaced 14729 flops with scan flops
   scan: wrote 8 chains to build/iowc_bank/reports/stitched.scandef, flops per chain 1841 1842
   scan: wrote 32 chains to build/iowc/reports/stitched.scandef, flops per chain 454 455 457
   chain 7 length 1842 PASS (chain7, scan_in[7] to scan_out[7], 1842 inverting, expected not inverted)
   scan: 8 of 8 chains pass

The last two lines are the scan shift simulation of the placed bank's netlist. Each top chain
holds 454 to 457 top flops and 1,841 or 1,842 bank flops, so the longest is within 0.2% of the
mean.

Two faults of the first attempts were fixed before these runs. Names from the timer escape no
brackets, and the database's do, so the TAP's flops were at first swapped too. A synchronizer's
second stage could land in another strip than its first stage, and the first stage would then
feed a second flop. Each second stage now joins its first stage's strip and follows it in the
chain.

At the top, global placement first filled the 5.184 um edge channels with port registers, and
legalization failed (DPL-0036 on 20 instances). Soft blockages over the edge channels keep the
port logic in the spine, and the port buffers legalize into the channels.

=====  ================================  =========  =========  ==========  ===========  ===================
Run    Level                             Setup WNS  Setup TNS  Hold WNS    Utilization  Floorplan check
=====  ================================  =========  =========  ==========  ===========  ===================
R6     bank, no scan                     -58.5 ps   -522.5 ps  -6.1 ps     51.6%        25 passed
R7     bank with scan                    -52.5 ps   -437.1 ps  -0.7 ps     55.0%        27 passed, 1 failed
R8     top with scan, die 397.44 um      -41.6 ps   -168.4 ps  -9.3 ps     n/a          not run
=====  ================================  =========  =========  ==========  ===========  ===================

The scan flops raised the bank's utilization from 51.6% to 55.0%, above the 53% allowed before
the tree and hold repair, so the outline grows to 188.352 um (109 columns of 1.728 um) for the
next run. The bank's worst path is unchanged, from the fabric input queue's read pointer to the
tag macro's address. The top's worst paths run from ``rst_n`` to the fabric credit outputs, which
the asynchronous reset gates, and stay within the 62 ps allowed.

.. image:: figures/iowc_placed.png
   :width: 480
