# IOWC: I/O coherent write cache

The IOWC is the write cache between the two inbound request ports of a PCIe root complex and the
coherent fabric of a server processor. It holds 64 KiB in 1,024 lines of 64 bytes, four ways,
interleaved by address over four identical banks, and serves reads, posted writes and PCIe
atomics (fetch-add, swap and compare-and-swap up to 128 bits). It is built in ASAP7 for an
800 MHz core clock as a bank partition, `iowc_bank`, hardened once and placed four times, and a
top level, `iowc`, with the ports, ordering queues, crossbars, fabric port, AHB-Lite registers,
TAP and MBIST control.

![Placed bank](runs/figures/iowc_bank_placed.png)

The design is not signed off. The table gives each target against its present figure, and the
run that measured it.

Figures marked R6 come from run R6, the CI run of commit eb9e3e7 (runs/index.rst), as do the
bench figures. Timing is at SS with OCV and uncertainty, with ideal
clocks, since no level has a clock tree yet.

| Target | Goal | Measured | Source |
|---|---|---|---|
| Core clock, bank | 800 MHz, placed WNS no worse than -62 ps | WNS -58.5 ps, TNS -522.5 ps | R6, placement |
| Core clock, top | 800 MHz, placed WNS no worse than -62 ps | -44.8 ps on the first, narrower die; not placed on the present die | R4 |
| Hold at FF | 0 ps | -6.1 ps in the bank before the tree and hold repair | R6 |
| Uncertainty, derates, port budgets | as the limits state | `sdc`, `constrained`, `exceptions` pass in every mode | R6, `signoff --early` at both levels |
| Clock skew | 80 ps in a bank, 100 ps across levels | not measured, no clock tree | |
| SLVT share | at most 28% of cells | bank 9.7%, top 12.8% | R6, synthesis |
| Bank utilization | 52% routed | 51.6% placed, on 169.344 x 190.08 um | R6, floorplan check 25 passed |
| Top channels | at most 12 um | 5.184 um by construction, not placed on the present die | flow/iowc/setup.tcl |
| Static IR drop | 3% per rail at 1.25 times workload | not measured | |
| Scan | 32 chains within 5% | not inserted | |
| MBIST, all 26 macros | under 20,000 cycles | 13,321 cycles through the TAP on RTL | top bench `mbist` |
| Bank line-write rate | at least 0.95 beats per cycle | 0.799 | bank bench `workload` |
| Inbound write rate | at least 60 of 64 bytes per cycle | 56.88 (random lines 43.41, plan about 56) | top bench `workload`, `random` |
| Atomic latency | at most 14 cycles | 11 | top bench `atomic` |
| Bank cells | about 24,000 planned | 66,086 at EVICT_DEPTH 1 | R6, synthesis |
| Top cells | about 16,000 planned, 32,000 locked | 51,980 | R6, synthesis |

## Status

What is closed: the specification, interface and review table in doc/, both Murphi models
(`make model`, no error found), the reference model, the full RTL of both levels, a bench for each
level with the runs of the test plan, constraints for every mode, and both levels through
placement on their designed floorplans. All eleven bank bench runs pass, and `signoff --early`
passes at both levels.

What is open, each listed in `signoff/pending` with its figure or cause:

- Top bench runs `registers` (the bank counts a missed request again as a hit when it replays),
  `reset_core`, `reset_tap` and both `reset_all` seeds (request ports stop with ready low, cause
  not found yet).
- Throughput: the bank takes 0.8 beats per cycle on line writes, because the first beat of a
  write waits for the second and four request credits then cover a five-cycle loop. The top's
  inbound rate follows from it.
- Size: the bank is about 2.8 times and the top about 3 times the planned cells. The bank outline
  was widened to hold it, which makes the die about 397 um wide against about 270 um planned
  (doc/design_review.rst, TS-1 and TS-2).
- Bank mutants: 21 of 30 caught against 85%, and 12 of 20 in control logic against 70%. The
  survivors sit in what the bank bench does not check yet (event pulses, the MBIST first-fail
  capture and readout, the pseudo-LRU reset, the withdraw timer). The tag word update selects its
  way by constant positions, because Verilator reads the variable part-select that Yosys writes
  for it as zero. Top mutants wait for the top bench.
- Not started: scan insertion, clock trees, routing, GDS, the sign-off runs of the whole design,
  IR drop, the hand-off views beyond the placed bank's abstract, gate-level MBIST, coverage and
  RTL freeze. The design is therefore not signed off.

CI took 36 minutes in R6, against the aim of 20, mostly for the top bench's Verilator build and
the bank's placement.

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

It runs the reference model and memory wrapper tests, `signoff run --only lock,design,bench`
at both levels, the bank flow through placement with its floorplan check, and `signoff run --early`
on the placed bank and on the synthesized top. Other targets:

| Target | Result |
|---|---|
| `make model` | Both Murphi models (outside CI, about 4 minutes) |
| `make iowc_bank-place`, `make iowc-place` | Placed database of each level under build/ |
| `make iowc_bank-image` | Picture of the placed bank |
| `make iowc_bank-abstract` | LEF and Liberty views of the bank for the top |

`build/` is best made a link to a folder outside the checkout, so that each checkout starts empty.
