# IOWC: I/O coherent write cache

The IOWC is the write cache between the two inbound request ports of a PCIe root complex and the
coherent fabric of a server processor. It holds 64 KiB in 1,024 lines of 64 bytes, four ways,
interleaved by address over four identical banks, and serves reads, posted writes and PCIe
atomics (fetch-add, swap and compare-and-swap up to 128 bits). It is built in ASAP7 for an
800 MHz core clock as a bank partition, `iowc_bank`, hardened once and placed four times, and a
top level, `iowc`, with the ports, ordering queues, crossbars, fabric port, AHB-Lite registers,
TAP and MBIST control.

![Routed top with its four banks, R38](runs/figures/iowc_routed.png)

The design is not signed off. The table gives each target against its present figure and the run
that measured it (runs/index.rst). The bank's R27 ran on the RTL of commit 8ddf390, R32 and R33 on
that of commit 62863fa, and R36 and R37 on that of commit cb9c0f3. The top's R31 ran on the top
RTL of commit 90d047f, and R35 and R38 on that of commit 2e86b2c, all on the views of R27's
routed bank. The bench figures are from both benches on commit c1c1daf. Timing is at SS with OCV
and uncertainty, hold at FF.

| Target | Goal | Measured | Source |
|---|---|---|---|
| Core clock, bank, after the tree | WNS 0 | -0.7 ps, 2 endpoints, estimated wires | R36, tree |
| Core clock, bank, routed | WNS 0 | -201.8 ps in `func` and `mbist`, 231 endpoints, with no setup repair after the tree | R37, `signoff run` |
| Hold, bank, routed | 0 ps | -95.8 ps at FF on 383 endpoints, with no hold repair after the tree | R37, `signoff run` |
| Core clock, top, placed | WNS no worse than -62 ps | -26.6 ps, all on ports | R35, R38, placement |
| Core clock, top, global route | WNS 0 | -56.3 ps on `cpl0_ready` into the completion port registers, after a -369.9 ps shift path that sign-off's functional modes do not time; no overflow | R38, route stage |
| Clock skew | 80 ps in a bank, 100 ps across levels | bank 245.8 ps routed (78.5 ps at R36's tree); the top's registers 171.8 ps at its tree; across the levels not measured on routed databases | R37, R36, R38 |
| SLVT share | at most 28% of cells | bank 16.5%, top 13.8% at synthesis | R27, R35 |
| Bank utilization | 52% routed | 55.07% routed and filled | R37 |
| Top channels | at most 12 um | 5.184 um west and east, 8.64 um south | flow/iowc/setup.tcl |
| Static IR drop | 0.4% in the bank, 2.0% in the top at workload | bank 0.84% on VDD, 1.20% on VSS at 55.9 mW; top not measured | R37, `signoff run` |
| DRC and LVS | clean | bank clean; top in detailed routing, 52 violations after its 14th pass | R37; R38 |
| Scan | 32 chains within 5% | 32 chains of 1,939 or 1,940 bank flops and 459 to 462 top flops; shift simulation passes on R37's final bank netlist | R37, R35 |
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
(runs/bank_clock_detours.rst). All runs of each bench pass on RTL, the mutants of both levels
pass (the top's control mutants 17 of 20), coverage passes at both levels (90% of lines and
branches), the four-state reset check passes at both levels, and `signoff --early` passes at both
levels. The bank of R37 had a whole `signoff run`, in which 23 checks pass, among them DRC, LVS,
equivalence, routing, crossings, structure, power, gate-level runs, parasitics, corners,
constraints and macros. Its scan shift simulation passes on all eight chains of the final netlist.
The top's global route now has no overflow (TS-18, runs/top_routing.rst).

The RTL is frozen at commit cb9c0f3. The misses that remain in both levels come from the clock
tree, routing and power grid, not from the RTL, so they are worked in the flow. Any later RTL
change must name its reason (a report, a review finding or a failing test), and CI runs coverage
at both levels from the freeze on.

What is open, each listed in `signoff/pending` with its figure or cause:

- Setup and hold in the bank: R37 misses setup by 201.8 ps and hold by 95.8 ps. The global router
  takes three clock nets into the channel between the memory columns around the north memories,
  so the channel's registers and the north memories are clocked up to 167 ps late (TS-19). Hold
  is no longer repaired at global route, where it ran for hours. The ECO stage
  (`make iowc_bank-eco`) repairs it on the extracted wires (-95.8 to -54.0 ps on R37, the rest on
  scan paths across the channel) and then routes the whole bank again, but that route has not yet
  run, so the default flow fills the detailed route. Setup repair after the tree made no pass in
  the time given.
- Signal slew at 69 pins in the bank, one clock buffer over the fanout limit, clock slew at 435
  register clock pins, one port register 102.9 ps from the others, IR drop in the bank at two to
  three times its share, the bank's 55.07% utilization against 52%, and the top's size (TS-2).
- Clock skew: the bank's clock skew is 245.8 ps routed against 80 ps, from the same detours, and
  the top's own registers spread over 171.8 ps at its tree. The skew across the levels is not
  measured on routed databases.
- The top is not yet routed to GDS. With the default vias marked, its global route has no
  overflow (R38), and its detailed routing went from 49,865 violations after its first pass to
  52 after its 14th, in 3 hours at 33 GB; it was still running when these figures were written.
  The top's `signoff run`, flat timing, the IR sum of both levels, gate-level MBIST of the top
  and the hand-off views have not run. The top's hold after its route stage is -28.0 ps at FF on
  scan inputs.
- Three of the top's control mutants survive: the MBIST result load outside its gather state,
  the park compare of a snoop against a replayed write, and a tail term of the tracker that
  another term covers. Each was reasoned to change nothing that the ports show, which is not
  proved.
- The `rtl` check finds 6,867 registers of R37 whose next states differ from the RTL, and 364
  RTL registers without a partner. The cause is not settled.

CI took 57 minutes on a clean clone of commit 3d8c19b, beside a detailed routing run,, against the aim of 20, mostly for the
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
shift self-test, `signoff run --only lock,design,bench,mutants,coverage` at both levels,
the bank flow through placement with its floorplan and scan check, and `signoff run --early` on
the placed bank and on the synthesized top. Other targets:

| Target | Result |
|---|---|
| `make model` | Both Murphi models (outside CI, about 4 minutes) |
| `make iowc_bank-place`, `make iowc-place` | Placed database of each level under build/ |
| `make iowc_bank-gds`, `make iowc-gds` | Each level through clock tree, routing and fill to GDS |
| `make iowc_bank-eco`, `make iowc-eco` | Hold repair on the extracted wires of the routed level, and a new detailed route; `FINAL_SOURCE=eco` fills from it |
| `make iowc_bank-image`, `make iowc-image` | Picture of the placed level |
| `make iowc_bank-abstract` | LEF and Liberty views of the bank for the top, from the stage in `BANK_ABSTRACT_SOURCE` (placed, cts or final/iowc_bank) |
| `make signoff` | Both levels from a clean checkout to GDS, `signoff run` on each, the scan shift simulation of both final netlists, the checks below and the views; hours |
| `make checks` | Cells and SLVT share, top channels, bank utilization and outline grid, flat timing and skew across the levels, IR drop of both levels added, scan balance |
| `make xcheck`, `make scan-shift` | Four-state reset check in Icarus; scan shift simulation of a netlist |
| `make views` | GDS, LEF, Liberty, netlists, SPEF, SDC, scan chains and the register map under build/views |

`build/` is best made a link to a folder outside the checkout, so that each checkout starts empty.
