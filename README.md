# IOWC: I/O coherent write cache

The IOWC is the write cache between the two inbound request ports of a PCIe root complex and the
coherent fabric of a server processor. It holds 64 KiB in 1,024 lines of 64 bytes, four ways,
interleaved by address over four identical banks, and serves reads, posted writes and PCIe
atomics (fetch-add, swap and compare-and-swap up to 128 bits). It is built in ASAP7 for an
800 MHz core clock as a bank partition, `iowc_bank`, hardened once and placed four times, and a
top level, `iowc`, with the ports, ordering queues, crossbars, fabric port, AHB-Lite registers,
TAP and MBIST control.

![Placed top with its four banks, R31](runs/figures/iowc_placed.png)

The design is not signed off. The table gives each target against its present figure and the run
that measured it (runs/index.rst). The bank's R27 ran on the RTL of commit 8ddf390, R30 on that of
commit a780a2e and R32 on that of commit 62863fa. The top's R28, R29 and R31 ran on the top RTL of
commit 90d047f, which later commits leave unchanged, R31 on the views of R27's routed bank. The
bench figures are from both benches on commit 62863fa. Timing is at SS with OCV and uncertainty,
hold at FF.

| Target | Goal | Measured | Source |
|---|---|---|---|
| Core clock, bank, placed | WNS no worse than -62 ps | -1.9 ps, ideal clocks, with scan | R27, placement |
| Core clock, bank, after the tree | WNS 0 | -45.4 ps at commit 8ddf390, -151.0 ps at commit 62863fa, estimated wires, no setup repair | R27, R32, tree |
| Core clock, bank, routed | WNS 0 | -102.4 ps in `func` and `mbist`, 2,371 endpoints, before any setup repair | R27, `signoff run` |
| Hold, bank, routed | 0 ps | met in every mode at every corner | R27, `signoff run` |
| Core clock, top, placed | WNS no worse than -62 ps | -69.9 ps on the 91.584 um spine | R31, placement |
| Clock skew | 80 ps in a bank, 100 ps across levels | bank registers 84 ps at the tree (69.8 ps in R32); the top's registers 127.4 ps at its tree; across the levels not measured on routed databases | R27, R32, R31 |
| SLVT share | at most 28% of cells | bank 16.5%, top 16.8% at synthesis | R27, R28 |
| Bank utilization | 52% routed | 56% routed and filled | R26, R27 |
| Top channels | at most 12 um | 5.184 um west and east, 8.64 um south | flow/iowc/setup.tcl |
| Static IR drop | 0.4% in the bank, 2.0% in the top at workload | bank 1.03% on VDD, 0.99% on VSS at 59.7 mW; top not routed | R27, `signoff run` |
| DRC and LVS | clean | bank clean; top not routed (global route overflow 184,410) | R27, `signoff run`; R31 |
| Scan | 32 chains within 5% | 32 chains of 1,939 or 1,940 bank flops and 459 to 462 top flops; shift simulation passes on R27's final bank netlist | R27, R28 |
| MBIST, all 26 macros | under 20,000 cycles | 13,321 cycles through the TAP on RTL | top bench `mbist` |
| Bank line-write rate | at least 0.95 beats per cycle | 1.000 | bank bench `workload` |
| Inbound write rate | at least 60 of 64 bytes per cycle | 64.00 (random lines 48.25, plan about 56) | top bench `workload`, `random` |
| Atomic latency | at most 14 cycles | 11 | top bench `atomic` |
| Bank cells | about 24,000 planned | 75,506 synthesized | R32 |
| Top cells | about 16,000 planned, 48,000 allowed | 56,405 synthesized | R28 |

## Status

What is closed: the specification, interface and review table in doc/, both Murphi models
(`make model`, no error found), the reference model, the full RTL of both levels, a bench for each
level, constraints for every mode, scan insertion, both levels through placement and clock tree
on their designed floorplans, and the bank through detailed routing, fill and GDS
(runs/bank_signoff.rst). All runs of each bench pass on RTL, mutants pass at both levels,
coverage passes at both levels (90% of lines and branches), the four-state reset check passes at
both levels, and `signoff --early` passes at both levels. The bank of R27 has had a whole
`signoff run`, in which 22 checks pass, among them DRC, LVS, equivalence, routing, crossings,
structure, power, parasitics, corners, constraints, macros and hold in every mode. Its scan shift
simulation passes on all eight chains of the final netlist.

What is open, each listed in `signoff/pending` with its figure or cause:

- Setup: the routed bank misses by 102.4 ps (R27). Commit a780a2e took the input buffers' entry
  bits and the atomic loop's compare off the worst paths (runs/bank_issue_paths.rst), but the
  choice of the next beat still feeds the B1 registers through 22 to 27 levels, 62 ps short at
  the tree in R30 and 151 ps in R32. That choice needs a pipeline stage of its own, and the routed
  bank needs the setup and slew ECO, which is written (flow/iowc_bank/eco.tcl) but not yet part of
  make. RTL freeze is therefore not declared, and CI does not run coverage yet.
- Slew at 58 pins and clock slew at 93 register clock pins, IR drop in the bank at more than twice
  its share, the bank's 56% utilization against 52%, and the top's size (TS-2).
- Clock skew: the bank's registers spread over 84 ps at R27's tree against 80 ps (69.8 ps in
  R32), and the top's own registers over 127.4 ps at R31's tree. Neither is measured on a routed
  database, nor is the skew across the levels.
- The top has not been routed. On the 48.384 um spine its cells filled about 80% of the spine,
  and a global route overflowed by 544,615. The spine is now 91.584 um wide (TS-16), where the
  placed top routes globally with no vertical overflow, but after the tree and hold repair R31's
  global route ran 50 iterations in two hours and left 184,410, most of it in the edge channels
  near the pins (runs/top_routing.rst). The top's `signoff run`, flat timing, the IR sum of both
  levels, gate-level MBIST of the top and the hand-off views therefore have not run.
- The bank at commit 62863fa (R32) has not reached detailed routing or sign-off. Its first
  attempt stopped at the incremental global route after hold repair (GRT-0116), and the flow now
  reports that overflow and lets detailed routing judge it. That change has not yet been seen to
  run, since the second attempt was still in hold repair.
- The `rtl` check finds 5,700 registers of R27 whose next states differ from the RTL, and 927
  RTL registers without a partner. The cause is not settled. The gate-level runs with planted
  macro faults, which failed on R27 because the models missed the netlist's instance names, now
  pass on R27's netlists.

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
