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
that measured it (runs/index.rst). The bank's R44 was built by make at commit 5212cbd and signed
with the sign-off command from the configuration of commit 7794729. The top's R38 ran on the top
RTL of commit 2e86b2c (the same as at the freeze), on the views of R27's routed bank (RTL of
commit 8ddf390). R42, R43 and R45 took the top's new grid, test clocks and tie cells through
global route, R45 by make on R44's views, and R45's detailed route was stopped unfinished. The
bench figures are from both benches on commit c1c1daf. Timing is at SS with OCV and uncertainty,
hold at FF.

| Target | Goal | Measured | Source |
|---|---|---|---|
| Core clock, bank, routed | WNS 0 | -21.8 ps in `func` and `mbist`, 9 endpoints, from the atomic unit's operand copies into its result; the ECO's sizing read +7.3 ps on the same database | R44, `signoff run` |
| Hold, bank, routed | 0 ps | -9.9 ps at FF on 2 endpoints, with no hold repair after the tree | R44, `signoff run` |
| Core clock, top, routed | WNS 0 | -363.9 ps on the scan input of chain 0 (TS-21), -168.8 ps on the west port inputs, 499 endpoints; R45 reads +12.2 ps after its route stage, and its detailed route did not finish | R38, `signoff run`; R45 |
| Hold, top, routed | 0 ps | -13.6 ps at FF in `func`; -547.6 ps in `shift` and `capture` between the core and fabric clock trees (TS-21) | R38, `signoff run` |
| Clock skew | 80 ps in a bank, 100 ps across levels | bank 58.1 ps by sign-off's measure (R44 65.0 ps); flat, R27's bank copies 77.7 ps and across the levels 281.3 ps at SS | R48, R38 flat timing |
| SLVT share | at most 28% of cells | bank 11.8%, top 13.8% at synthesis | R44, R43 |
| Bank utilization | 52% routed | 51.11% routed and filled on the wider outline (55.08% on R44's) | R48, R44 |
| Top channels | at most 12 um | 5.184 um west and east, 8.64 um south | flow/iowc/setup.tcl |
| Static IR drop | 0.4% in the bank, 2.0% in the top at workload | bank 0.26% on VDD, 0.35% on VSS at 56.8 mW (R44 0.37% and 0.48%); top 9.19% and 9.94% on R38's grid (TS-20), not yet measured on the new grid | R48, R44, R38, `signoff run` |
| IR drop of both levels added | 3% per rail at 1.25 times | workload 14.19% on VDD and 15.18% on VSS, MBIST 3.88% and 4.21% | R38 with R27's bank, `make check-ir-sum` |
| DRC and LVS | clean | bank clean; top routed with no router violation and LVS passes, its DRC deck not yet run | R44, R38 |
| Scan | 32 chains within 5% | 32 chains of 2,398 to 2,401 cells; shift simulation passes on every chain of R38's final top netlist and of R44's final bank netlist | R38, R44 |
| MBIST, all 26 macros | under 20,000 cycles | 13,321 cycles through the TAP, on RTL and on R38's final top netlist with the banks as RTL (`gatesim`, 24 of 24 runs) | top bench `mbist`, R38 |
| Bank line-write rate | at least 0.95 beats per cycle | 1.000 | bank bench `workload` |
| Inbound write rate | at least 60 of 64 bytes per cycle | 64.00 (random lines 48.07, plan about 56) | top bench `workload`, `random` |
| Atomic latency | at most 14 cycles | 11 | top bench `atomic` |
| Bank cells | about 24,000 planned | 76,198 synthesized, 77,692 from commit 5e51ad5 on | R44, R47 |
| Top cells | about 16,000 planned, 48,000 allowed | 57,433 synthesized, 52,875 by sign-off's count | R35, R38 |

## Status

What is closed: the specification, interface and review table in doc/, both Murphi models
(`make model`, no error found), the reference model, the full RTL of both levels, a bench for each
level, constraints for every mode, scan insertion, and both levels through placement, clock tree,
detailed routing, fill and GDS. All runs of each bench pass on RTL, the mutants of both levels
pass (the top's control mutants 17 of 20), coverage passes at both levels (90% of lines and
branches), the four-state reset check passes at both levels, and `signoff --early` passes at both
levels. The bank of R44, built by make from synthesis to GDS, passes 20 checks of `signoff run`,
among them DRC, LVS, equivalence, crossings, routing, gate-level runs, parasitics and corners,
and its scan shift simulation passes on all eight chains (runs/bank_register_names.rst). The top of
R38 had its first `signoff run`, in which 16 checks pass, among them LVS, routing, crossings,
structure, power, gate-level runs with MBIST through the TAP, constraints and parasitics
(runs/top_signoff.rst), and its scan shift simulation passes on all 32 chains.

The RTL is frozen at commit cb9c0f3. Any later RTL change must name its reason (a report, a
review finding or a failing test), and CI runs coverage at both levels from the freeze on. Three
changes have followed, all in the bank. Commit 575f709 gives the atomic unit a registered copy
of the size and offset for each of its three candidate columns, because every setup miss of
R39's routed bank ran from one offset register through a five-buffer fanout tree (TS-23).
Commit 5212cbd narrows the copies to the offset's word bits, because R41's `structure` check
found the other two bits copied into flops that nothing reads. Commit 5e51ad5 lets the tracker
read its waiting beat from the data path's B3 register, which loads the same value on every
clock, because synthesis that keeps every register apart for the `rtl` check came to 72,002
cells against the limit of 72,000. The bank's bench, mutants and coverage pass on each. The other
misses of both levels come from the clock tree, routing, scan order and power grid, and they are
worked in the flow.

What is open, each listed in `signoff/pending` with its figure or cause:

- Bank: R44 misses setup by 21.8 ps on 9 endpoints into the atomic result and hold by 9.9 ps at
  FF on 2, since no ECO has yet run to its end on a routed bank. Signal slew at 128 pins, three
  register clock pins over the clock slew limit, one clock buffer over the fanout limit, IR drop
  on VSS at 0.48% against 0.4%, 55.08% utilization and the `rtl` check's 7,105 registers whose
  next states differ also remain on R44. Since R44, synthesis keeps every register apart (the
  `rtl` check passed on R46's placed database), the bank is 205.632 um wide, the memories' halo
  and wider M5 straps put VSS at 0.32% in a probe of R41's placement, and the bank is filled from
  an ECO that sizes cells for setup and repairs hold. R48 builds all of it by make at commit
  6e0db85, filled from its detailed route, and there the `rtl`, IR and clock slew checks pass,
  with 51.11% utilization, VDD and VSS drops of 0.26% and 0.35%, setup -30.5 ps on 34 endpoints
  and hold -7.2 ps on 16. Slew and capacitance margins at the route stage were tried on R47 and
  taken out again, since setup fell to -147.9 ps.
- Top: the fixes for TS-20, TS-21 and TS-22 are in the flow and were taken through global route
  on R39's views (R42), and by make on R41's (R43) and R44's views (R45). R45's detailed route
  was stopped after 16 iterations with 509 violations, where R38's ended clean, and the cause is
  not yet located (runs/top_detail_route.rst). An IR probe of the new grid dropped 7.6% where
  R38's grid dropped 26.0% (runs/top_grid_and_test_clocks.rst), and sign-off's IR check needs
  routed nets. The sign-off figures of R38 stand until the top is routed again: setup -363.9 ps
  on chain 0's scan input and -168.8 ps on the west port inputs, hold -547.6 ps between the core
  and fabric trees in the test modes, IR drop 9.19% and 9.94%, clock slew on 866 register clock
  pins, tie nets with 23.7 ns of slew, and the top's cell count (TS-2). The top has not run its
  DRC deck. `equiv` and `rtl` now hold each bank's `scan_in` pins, and both pass on R38. The
  supply sources in signoff/iowc.toml are those of the wider die, which no top run has used yet.
- Flat timing of R38 with R27's bank netlists has run in every mode at SS and FF. Setup misses
  by 300.2 ps in `func` and `mbist` and by about 120 ps in `shift` and `capture` at SS, and is met
  at FF. Hold misses by 58.8 ps in `func` and `mbist` and by 547.6 ps in `shift` and `capture`
  (TS-21), and the skew across the levels is 281.3 ps at SS. The hand-off views have not been
  built from a routed top.
- Three of the top's control mutants survive: the MBIST result load outside its gather state,
  the park compare of a snoop against a replayed write, and a tail term of the tracker that
  another term covers. Each was reasoned to change nothing that the ports show, which is not
  proved. Six of the bank's mutants survive, on the lines listed in runs/bank_issue_paths.rst,
  and have no test of their own yet, though the bank's mutant check passes with them.

CI took 97 minutes on a clean clone of commit 6e0db85 with three jobs, beside detailed routing
and sign-off runs, against the aim of 20, mostly for the mutants and coverage of both levels, the
top bench's Verilator build, and the bank's synthesis and placement.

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
| `make iowc_bank-eco`, `make iowc-eco` | Setup sizing and hold repair on the extracted wires of the routed level, and a new detailed route; the bank is filled from it, and the top with `TOP_FINAL_SOURCE=eco` |
| `make iowc_bank-image`, `make iowc-image` | Picture of the placed level |
| `make iowc_bank-abstract` | LEF and Liberty views of the bank for the top, from the stage in `BANK_ABSTRACT_SOURCE` (placed, cts or final/iowc_bank) |
| `make signoff` | Both levels from a clean checkout to GDS, `signoff run` on each, the scan shift simulation of both final netlists, the checks below and the views; hours |
| `make checks` | Cells and SLVT share, top channels, bank utilization and outline grid, flat timing and skew across the levels, IR drop of both levels added, scan balance |
| `make xcheck`, `make scan-shift` | Four-state reset check in Icarus; scan shift simulation of a netlist |
| `make views` | GDS, LEF, Liberty, netlists, SPEF, SDC, scan chains and the register map under build/views |

`build/` is best made a link to a folder outside the checkout, so that each checkout starts empty.
