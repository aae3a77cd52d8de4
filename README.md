# IOWC: I/O coherent write cache

The IOWC is the write cache between the two inbound request ports of a PCIe root complex and the
coherent fabric of a server processor. It holds 64 KiB in 1,024 lines of 64 bytes, four ways,
interleaved by address over four identical banks, and serves reads, posted writes and PCIe
atomics (fetch-add, swap and compare-and-swap up to 128 bits). It is built in ASAP7 for an
800 MHz core clock as a bank partition, `iowc_bank`, hardened once and placed four times, and a
top level, `iowc`, with the ports, ordering queues, crossbars, fabric port, AHB-Lite registers,
TAP and MBIST control.

![Placed top with its four banks](runs/figures/iowc_placed.png)

The design is not signed off. The table gives each target against its present figure, and the
run that measured it (runs/index.rst). Runs R11 and later ran the flow by make on the RTL of commit
11bf2be, R15 and later with the floorplan of commit 10ee66e; bench figures are from the benches on
commit 11bf2be. Timing is at SS with OCV and uncertainty.

| Target | Goal | Measured | Source |
|---|---|---|---|
| Core clock, bank, placed | WNS no worse than -62 ps | -0.3 ps, ideal clocks, with scan | R15, placement |
| Core clock, bank, clock tree | WNS 0 | -240.3 ps before setup repair, worst at a clock gate's enable | R16, clock tree |
| Core clock, top, placed | WNS no worse than -62 ps | -41.6 ps on the 397.44 um die; on the present 435.456 um die legalization did not finish | R8, R13 |
| Hold at FF | 0 ps | -42.3 ps in the bank after 8,260 hold buffers | R16 |
| Uncertainty, derates, port budgets | as the limits state | `sdc`, `constrained`, `exceptions` pass in every mode | R6, `signoff --early` at both levels |
| Clock skew | 80 ps in a bank, 100 ps across levels | 181 ps in the bank, from the clock gates on the register leaves | R16 |
| SLVT share | at most 28% of cells | bank 14.5%, top 13.9% | R11, synthesis |
| Bank utilization | 52% routed | 50.6% placed, on 188.352 x 190.08 um | R15, floorplan check 28 passed |
| Top channels | at most 12 um | 5.184 um west and east, 8.64 um south | flow/iowc/setup.tcl |
| Static IR drop | 3% per rail at 1.25 times workload | not measured | |
| Scan | 32 chains within 5% | 32 chains of 1,924 or 1,925 bank flops and 454 to 457 top flops; shift simulation passes on the placed bank of R7 | R7, R8, R15 |
| MBIST, all 26 macros | under 20,000 cycles | 13,321 cycles through the TAP on RTL | top bench `mbist` |
| Bank line-write rate | at least 0.95 beats per cycle | 1.000 | bank bench `workload` |
| Inbound write rate | at least 60 of 64 bytes per cycle | 64.00 (random lines 48.25, plan about 56) | top bench `workload`, `random` |
| Atomic latency | at most 14 cycles | 11 | top bench `atomic` |
| Bank cells | about 24,000 planned, 72,000 allowed | 70,114 synthesized | R11 |
| Top cells | about 16,000 planned, 48,000 allowed | 52,807 synthesized | R13, synthesis |

## Status

What is closed: the specification, interface and review table in doc/, both Murphi models
(`make model`, no error found), the reference model, the full RTL of both levels, a bench for each
level, constraints for every mode, scan insertion, and both levels through placement on their
designed floorplans. All twelve runs of each bench pass, with planted macro faults in the MBIST
runs of both, mutants pass at both levels (bank 26 of 30 and 17 of 20 in control logic, top 28 of
30 and 14 of 20), the four-state reset check passes at both levels, and `signoff --early` passes
at both levels.

What is open, each listed in `signoff/pending` with its figure or cause where sign-off judges it:

- Size: the bank is about 2.9 times and the top about 3.3 times the planned cells, and the top is
  over its 48,000 (doc/design_review.rst, TS-1 and TS-2). The bank outline was widened to
  188.352 um, which makes the die 435.456 x 389.34 um against about 270 x 385 um planned. The top
  has not been placed on that die yet (R13).
- Clock trees: the clock gates are split into clones and hung on the register leaves, so that
  their enables keep the cycle, but the gated registers then run about 150 ps late, and the
  bank's tree has 181 ps of skew against 80 ps (runs/clock_tree.rst). Setup repair after the
  tree made no pass in half an hour and is left to the ECO. The five MBIST collars share one
  merged background register, the worst path at global route (TS-12).
- Routing: the bank routes globally with an overflow of 3 (R17, runs/bank_routing.rst), but hold
  repair on the global routes made no pass in 45 minutes and was stopped (R18). Detailed
  routing, GDS, the sign-off runs of both levels, IR drop, flat timing, gate-level MBIST and the
  hand-off views are written as flow stages and scripts (`make signoff`, `make views`,
  `make checks`) but have not completed on this design yet. Coverage of the top is not measured,
  and RTL freeze is not declared.

CI took 47 minutes on a clean clone of commit 10ee66e, against the aim of 20, mostly for the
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
shift self-test, `signoff run --only lock,design,bench` at both levels with mutants on the bank,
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
