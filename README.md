# IOWC: I/O coherent write cache

The IOWC is the write cache between the two inbound request ports of a PCIe root complex and the
coherent fabric of a server processor. It holds 64 KiB in 1,024 lines of 64 bytes, four ways,
interleaved by address over four identical banks, and serves reads, posted writes and PCIe
atomics (fetch-add, swap and compare-and-swap up to 128 bits). It is built in ASAP7 for an
800 MHz core clock as a bank partition, `iowc_bank`, hardened once and placed four times, and a
top level, `iowc`, with the ports, ordering queues, crossbars, fabric port, AHB-Lite registers,
TAP and MBIST control.

![Placed top with its four banks, R35](runs/figures/iowc_placed.png)

The design is not signed off. The table gives each target against its present figure and the run
that measured it (runs/index.rst). The bank's R27 ran on the RTL of commit 8ddf390, R32 and R33 on
that of commit 62863fa, and R36 on that of commit cb9c0f3. The top's R31 ran on the top RTL of
commit 90d047f and R35 on that of commit 2e86b2c, both on the views of R27's routed bank. The
bench figures are from both benches on commit cb9c0f3. Timing is at SS with OCV and uncertainty,
hold at FF.

| Target | Goal | Measured | Source |
|---|---|---|---|
| Core clock, bank, after the tree | WNS 0 | -0.7 ps at commit cb9c0f3, 2 endpoints, estimated wires | R36, tree |
| Core clock, bank, routed | WNS 0 | -213.4 ps in `func` and `mbist` at commit 62863fa, 1,217 endpoints, before any setup repair | R33, `signoff run` |
| Hold, bank, routed | 0 ps | -4.2 ps at FF on 20 input port paths | R33, `signoff run` |
| Core clock, top, placed | WNS no worse than -62 ps | -26.6 ps, all on ports | R35, placement |
| Core clock, top, after the tree | WNS 0 | -119.0 ps, `cpl0_ready` into the completion port registers | R35, tree |
| Clock skew | 80 ps in a bank, 100 ps across levels | bank 92.4 ps routed (78.5 ps at R36's tree); the top's registers 171.8 ps at its tree; across the levels not measured on routed databases | R33, R36, R35 |
| SLVT share | at most 28% of cells | bank 16.5%, top 13.8% at synthesis | R27, R35 |
| Bank utilization | 52% routed | 56.5% routed and filled | R33 |
| Top channels | at most 12 um | 5.184 um west and east, 8.64 um south | flow/iowc/setup.tcl |
| Static IR drop | 0.4% in the bank, 2.0% in the top at workload | bank 0.89% on VDD, 0.91% on VSS at 57.0 mW; top not routed | R33, `signoff run` |
| DRC and LVS | clean | bank clean; top not yet through detailed routing | R33; R35 |
| Scan | 32 chains within 5% | 32 chains of 1,939 or 1,940 bank flops and 459 to 462 top flops; shift simulation passes on R33's final bank netlist | R33, R35 |
| MBIST, all 26 macros | under 20,000 cycles | 13,321 cycles through the TAP on RTL | top bench `mbist` |
| Bank line-write rate | at least 0.95 beats per cycle | 1.000 | bank bench `workload` |
| Inbound write rate | at least 60 of 64 bytes per cycle | 64.00 (random lines 48.07, plan about 56) | top bench `workload`, `random` |
| Atomic latency | at most 14 cycles | 11 | top bench `atomic` |
| Bank cells | about 24,000 planned | 76,282 synthesized | R36 |
| Top cells | about 16,000 planned, 48,000 allowed | 57,433 synthesized | R35 |

## Status

What is closed: the specification, interface and review table in doc/, both Murphi models
(`make model`, no error found), the reference model, the full RTL of both levels, a bench for each
level, constraints for every mode, scan insertion, both levels through placement and clock tree
on their designed floorplans, and the bank through detailed routing, fill and GDS
(runs/bank_signoff.rst, runs/bank_issue_paths.rst). All runs of each bench pass on RTL, the bank's mutants
pass, coverage passes at both levels (90% of lines and branches), the four-state
reset check passes at both levels, and `signoff --early` passes at both levels. The bank of R33
had a whole `signoff run`, in which 23 checks pass, among them DRC, LVS, equivalence, routing,
crossings, structure, power, gate-level runs, parasitics, corners, constraints, macros and slew.
Its scan shift simulation passes on all eight chains of the final netlist.

What is open, each listed in `signoff/pending` with its figure or cause:

- Setup: the routed bank of R33 misses by 213.4 ps, on the choice of the next beat into B1 and on
  the atomic loop, with no setup repair after routing. Commit cb9c0f3 gives the choice a cycle of
  its own for the wide data (TS-17), and R36 on that RTL reaches the tree at -0.7 ps, but it has
  not yet been routed or signed. The routed bank needs the setup and slew ECO, which is written
  (flow/iowc_bank/eco.tcl) but not yet part of make. RTL freeze is therefore not declared, and CI
  does not run coverage yet.
- Hold misses of 4.2 ps on 20 input port paths of the bank, 3 clock buffers over the fanout limit,
  clock slew at 263 register clock pins, IR drop in the bank at more than twice its share, the
  bank's 56.5% utilization against 52%, and the top's size (TS-2).
- Clock skew: the bank's clock skew is 92.4 ps routed against 80 ps, and the top's own registers
  spread over 171.8 ps at R35's tree. The skew across the levels is not measured on routed
  databases.
- The top has not been routed to GDS. Its west and east pins now stand in the M6 bands, its cells
  stay in the spine, and its vertical overflow is gone, but the global router rates each band at
  about a third of its tracks and leaves 150,000 to 210,000 of overflow in M6 over the banks
  (TS-18, runs/top_routing.rst). The flow keeps the router's pattern routes, which run each port
  straight along its band, but R35's detailed routing on them had 67,362 violations at a fifth of
  its first pass and was stopped. The top's
  `signoff run`, flat timing, the IR sum of both levels, gate-level MBIST of the top and the
  hand-off views therefore have not run.
- The top's mutants: on the RTL of commit cb9c0f3 the draw changed, and the top bench catches 13
  of its 20 control mutants (65% against 70%). The survivors need bench cases for the MBIST
  backgrounds, the owned reports of one bank, the replacement order, the tracker's tail and the
  snoop take-over of a writeback.
- The `rtl` check finds 6,839 registers of R33 whose next states differ from the RTL, and 355
  RTL registers without a partner. The cause is not settled.

CI took 45 minutes on a clean clone of commit eae69ee, against the aim of 20, mostly for the
mutants of both levels, the top bench's Verilator build, and the bank's synthesis and placement.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog: `iowc_pkg.sv`, common wrappers, memory wrappers with MBIST, bank, top |
| tb/ | Bank and top testbenches, behavioral models of the four macro types |
| model/ | Python reference model and its tests |
| models/ | Murphi models of the fabric messages and of the bank pipeline |
| tests/ | Memory wrapper tests, and generated bench cases under tests/cases/ with their generators |
| constraints/ | SDC of each level and mode |
| flow/, mk/ | Tcl flow library, analysis scripts and make rules |
| signoff/ | Sign-off configurations, locked limits and the list of open items |
| doc/ | Specification, interface, clocking, floorplan, test plan and design review (reStructuredText) |
| runs/ | Table of runs, run records, layout pictures and report excerpts |

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off),
Yosys with its built-in read_slang, Verilator, Icarus Verilog, OpenROAD with
OpenROAD-flow-scripts and its asap7 platform in `$FLOW_HOME`, KLayout, Python 3, GNU make, and
Debian's `rumur` for `make model`.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model and memory wrapper tests, the four-state reset check and the scan
shift self-test, `signoff run --only lock,design,bench,mutants` at both levels,
the bank flow through placement with its floorplan and scan check, and `signoff run --early` on
the placed bank and on the synthesized top. Other targets:

| Target | Result |
|---|---|
| `make model` | Both Murphi models (outside CI, about 4 minutes) |
| `make iowc_bank-place`, `make iowc-place` | Placed database of each level under build/ |
| `make iowc_bank-gds`, `make iowc-gds` | Each level through clock tree, routing and fill to GDS |
| `make iowc_bank-image`, `make iowc-image` | Picture of the placed level |
| `make iowc_bank-abstract` | LEF and Liberty views of the bank for the top, from the stage in `BANK_ABSTRACT_SOURCE` (placed, cts or final/iowc_bank) |
| `make signoff` | Both levels from a clean checkout to GDS, `signoff run` on each, the scan shift simulation of both final netlists, the checks below and the views; hours |
| `make checks` | Cells and SLVT share, top channels, bank utilization and outline grid, flat timing and skew across the levels, IR drop of both levels added, scan balance |
| `make xcheck`, `make scan-shift` | Four-state reset check in Icarus; scan shift simulation of a netlist |
| `make views` | GDS, LEF, Liberty, netlists, SPEF, SDC, scan chains and the register map under build/views |

`build/` is best made a link to a folder outside the checkout, so that each checkout starts empty.
