First sign-off run of the routed top
====================================

R38 is the top's RTL of commit 2e86b2c, placed and routed on the views of R27's routed bank
(runs/top_routing.rst). Its detailed route ended with no violation and no antenna, and fill, the
final stage and the GDS followed. ``signoff run`` then ran on it from the flow's files of commit
b82df7c, with every check but the function group and DRC::

   signoff run signoff/iowc.toml -j 4 --only lock,design,gatesim,size,equiv,rtl,structure,
      crossings,placement,macros,grid,routing,power,ir,lvs,corners,parasitics,slack,clocks,
      electrical,sdc,constrained,exceptions,levels,goals

The function group (bench, coverage and mutants) passed on the same RTL in the CI run of commit
ebc43f0. DRC was left out because it cuts the top into 375 windows, and a first run that had it
was stopped by the kernel for memory beside the bank's detailed route, at 8 of them. The first
run also showed two faults of the configuration, both mended before this one. Fifty-two AHB
inputs that the slave does not read (address bits above its 4 KiB window, ``htrans[0]`` and
write data above the one writable bit) were not listed, and the crossing entry from the AHB
slave named a register ``counter`` where the RTL has ``counter_low`` and ``counter_high``.

The picture runs/figures/iowc_routed.png is drawn by flow/layout_image.py from R38's final DEF,
with the bank's abstract for the four copies.

Results
-------

=============  ==========================================================================
Check          Result
=============  ==========================================================================
lock, design   pass
placement      pass
grid           pass
structure      pass, with the 52 unread inputs and 65 latches listed
crossings      pass, 13 items
lvs            pass; the banks are traced to their pins and not checked inside
gatesim        pass, 24 of 24 runs, the banks as RTL; the MBIST run through the TAP ends
               after 13,321 cycles on the final netlist
routing        pass
macros         pass
power          pass
corners        pass
parasitics     pass
size           open, 52,875 cells against 48,000 (TS-2)
equiv, rtl     fail, 32 of 2,468 macro inputs differ (each bank's ``scan_in``)
slack          fail, 60 of 90 items
electrical     fail, 0 of 37 items
ir             fail, 9.19% on VDD and 9.94% on VSS against 2%
clocks         fail, 32 of 38 items: clock slew and port skew in the test modes
sdc            pass
constrained    pass
exceptions     pass
levels         fail, the bank's views are R27's, older than the RTL
goals          error, since the bench that prints the goals' figures was left out
=============  ==========================================================================

Timing
------

The worst setup path in ``func`` and ``mbist`` is the scan path that the flow's own reports
showed (runs/top_routing.rst)::

   fail setup/func/SS: -0.36387 ns, scan_in[0] to u_ahb_slave.hrdata[27]$_SDFFE_PN0P_/SI;
   499 of 32445 endpoints miss, by 35.71 ns in all

Holding ``scan_en`` at 0 does not remove the setup check of a scan flop's scan input, so the
input budget of ``scan_in[0]``, counted on ``clk``, meets the maximum delay between ``clk`` and
``fclk`` at the first register of chain 0, which is clocked by ``fclk``. A chain that starts on
a ``clk`` register would remove it. The 498 other endpoints are the west port paths, worst
``cpl0_ready`` into ``g_completion[0].u_port.tag[4]`` at -168.8 ps, and one output,
``req0_ready`` at -40.5 ps.

Hold misses by 13.6 ps at FF on 76 endpoints in ``func``, on scan inputs between the bank
interfaces' response buffers. In ``shift`` and ``capture`` the ``clk`` and ``fclk`` trees both
carry ``scan_clk``, and the paths from the AHB slave into the core's synchronizers
miss hold by up to 547.6 ps (185 endpoints at SS), since the two trees were balanced only
against their own registers::

   fail hold/shift/SS: -0.54756 ns, u_ahb_slave.core_request$_SDFFE_PN0P_/QN to
   u_core_registers.u_sync.stage1$_DFF_P_/D; 185 of 32436 endpoints miss, by 63.05 ns in all
   fail output_hold/shift/SS: -0.48258 ns, u_ahb_slave.hrdata[15]$_SDFFE_PN0P_/QN to ahb_hrdata[15]
   fail removal/shift/SS: -0.06065 ns, tap_trst_n to u_tap_reset_sync.stage2$_DFF_PN0_/RESETN

The ``clocks`` check finds register clock pins over the 60 ps slew limit at TT (866, worst
386.3 ps at the TAP's reset synchronizer), and in ``shift`` and ``capture`` a port register of the
AHB slave clocked 628 ps before the mean of the port registers, against 500 ps::

   fail port_skew/shift/SS/scan_clk: 0.62788 ns (at most 0.5), u_ahb_slave.hrdata[0]$_SDFFE_PN0P_/CLK
   at 0.1638, mean 0.7917; 48 of 3579 port registers over

The run ended after 1 h 42 min at 4 jobs::

   SIGNOFF FAIL iowc (not signed off): 16 passed; failed: equiv, rtl, ir, slack, clocks,
   electrical, levels, goals; open: size

Electrical
----------

The worst slews are on tie nets. One TIEHIx1 holds the set pins of the core's reset synchronizer
and every write-mask bit of the fabric receive buffer ``u_fab_rxd0`` (23.7 ns at SS), and other
tie cells hold the write masks of the other memories (15.3 ns at ``u_ordq1``). In all, 2,491
pins are over 250 ps. The top's placement stage now gives each tie pin a
tie cell of its own, which has not yet run. Two clock buffers exceed the fanout of 24
(``clkbuf_leaf_628_core_clock_regs`` with 49 and ``clkbuf_2_2__f_tck`` with 26), and one gate
and one scan output gate are over their capacitance limits.

Static IR drop
--------------

With the supplies at the 128 and 124 bump points of ``[power]`` and each bank at the power of
its own workload run, the drop reaches 64.3 mV (9.19%) on VDD and 69.6 mV (9.94%) on VSS, worst
at the fabric receive buffers (``u_fab_rxd0`` to ``u_fab_rxd2``) at x = 277 um. A quarter of
the analysed nodes, in the banks and the spine alike, are below the 2% share, so the top's
M7 to M9 grid is too weak for the whole die and not only near the memories. The design review
had estimated about 2%.

Scan shift
----------

The scan shift simulation of the final top netlist, with R27's bank netlist on its chains,
passes on all 32 chains (2,398 to 2,401 cells each, 2,465 shift cycles in Icarus)::

   chain 31 length 2400 PASS (chain31, scan_in[31] to scan_out[31], 2400 inverting, expected not inverted)
   SCAN PASS

A first run shifted on ``clk``, which the clock multiplexers do not pass in test mode, so every
output stayed unknown. ``make signoff`` now gives the top's run ``SCAN_CLOCK=scan_clk``.

Flat timing
-----------

The project's flat timing check read R38's final netlist and R27's bank netlist for each copy,
with sign-off's extracted wires of both levels, in ``func`` at both corners
(the make targets ``flat-timing-func-slow`` and ``flat-timing-func-fast``)::

   FAIL setup/func/slow: WNS -300.2 ps, TNS -331265.9 ps (WNS at least 0 ps)
   FAIL hold/func/slow: WNS -58.8 ps, TNS -7667.5 ps (WNS at least 0 ps)
   PASS skew/u_bank0/func/slow: 15513 registers, latest rising arrival 763.2 ps, earliest 685.5 ps, skew 77.7 ps (at most 80 ps)
   FAIL skew/design/func/slow: 76775 registers of the top and banks, skew 281.3 ps (at most 100 ps)
   PASS setup/func/fast: WNS 30.2 ps, TNS 0.0 ps (WNS at least 0 ps)
   FAIL hold/func/fast: WNS -38.8 ps, TNS -4789.6 ps (WNS at least 0 ps)
   FAIL skew/design/func/fast: 76775 registers of the top and banks, skew 193.6 ps (at most 100 ps)

The setup total includes R27's own misses inside each bank copy. The other three modes were not
run.

Not run
-------

DRC of the top's GDS, the project's IR sum check and flat timing in ``shift``, ``capture`` and
``mbist`` did not run.
