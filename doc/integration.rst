Integration notes
=================

The block is delivered as the top level ``iowc`` with four placements of the hardened bank
``iowc_bank``. You connect the top's ports as :doc:`interface` gives them. This page collects what
you need beyond the port tables.

Clocks and resets
-----------------

``clk`` (800 MHz), ``fclk`` (400 MHz) and ``tck`` (50 MHz) are asynchronous to each other. Each
domain has its own reset, asserted asynchronously and released through a synchronizer inside the
block. The minimum lengths are in :doc:`clocking`. The block holds every ready, valid and credit
output low while the logic behind it is in reset, so you may assert any reset alone at any time.

In the scan modes, ``test_mode`` is 1 and ``scan_clk`` drives the core and fabric clock trees.
``scan_out`` stays 0 while ``test_mode`` is 0.

Fabric expectations
-------------------

The block depends on these properties of the coherent fabric.

* Messages of one line are kept in the order sent, so a fill request never passes an earlier
  writeback of that line.
* At most one snoop per line is outstanding to the block.
* The writeback and response class is always drained, independent of fill requests.
* Every fill request gets exactly one fill, and a fill always carries the line's data.

The fabric grants its transmit credits by pulses after it sees ``fab_link_up`` high, and clears
its counts while ``fab_link_up`` is low.

MBIST through the TAP
---------------------

MBIST runs only at the release of ``rst_n``. You assert ``rst_n``, read ``MBIST_STATUS`` until the
core-in-reset bit is 1, set ``MBIST_CTRL.arm`` and release ``rst_n``. The run takes about 13,300
core cycles, after which the banks initialize their tags and the block starts to accept traffic.
Results stay readable through ``MBIST_RESULT`` until the next run. An arm while the core is out of
reset is refused and reported in ``MBIST_STATUS``.

Hand-off views
--------------

The views of each level are built under ``build/LEVEL/``. In this release the bank's LEF and
Liberty views are written from the placed bank with ideal clocks, so every top-level timing figure
that rests on them is an estimate. Routed views, GDS, SPEF and the scan chain description are not
built yet.
