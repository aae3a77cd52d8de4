# IOWC: I/O coherent write cache

The IOWC is the write cache between the two inbound request ports of a PCIe root complex and the
coherent fabric of a server processor. It holds 64 KiB in 1,024 lines of 64 bytes, four ways,
interleaved by address over four identical banks, and serves reads, posted writes and PCIe
atomics (fetch-add, swap and compare-and-swap up to 128 bits). It is built in ASAP7 for an
800 MHz core clock as a bank partition, `iowc_bank`, hardened once and placed four times, and a
top level, `iowc`, with the ports, ordering queues, crossbars, fabric port, AHB-Lite registers,
TAP and MBIST control.

![Routed top with its four banks, R64](runs/figures/iowc_routed_r64.png)

The bank is signed off on the current RTL and the top is not, so the block is not signed off. R71
is the bank built by make from an empty build folder at commit 1eec974, which holds every repair in
the table below. Each of its reports equals R68's, and its whole `signoff run` gives SIGNOFF PASS
with 29 checks, `size` (70,252 cells against 72,000) and `record` among them. Its scan shift
simulation passes (runs/clean_rebuild.rst). R72, the top by make on R71's views at the same
commit, meets setup and hold at its route stage and is routed in detail with no violation, and
it has no ECO, fill, GDS or sign-off. The last finished top is R64, built by make at commit 650dff2 on
R63's views through detailed routing and filled from it (runs/top_repaired.rst). It does not hold
the TAP repairs of commits a76cb6b and 20d75d0, nor the bank's repairs of commits 7b04d32 and
128e874, and R67 ran the top's ECO on it up to its placement (runs/top_eco_trial.rst). The bank
figures below are R68's, which R71 repeats, and the top's are R64's unless a run is named. The
bench, mutant and coverage figures are from the current commit. Timing is at SS with OCV and
uncertainty, hold at FF unless named (runs/index.rst).

| Target | Goal | Measured | Source |
|---|---|---|---|
| Core clock, bank, routed | WNS 0 | +15.9 ps in `func` and `mbist`, after one threshold swap on the routed ECO (+0.6 ps before it, -37.8 ps before the ECO) | R68, `signoff run` |
| Hold, bank, routed | 0 ps | +8.7 ps at FF and +15.9 ps at SS, in every mode | R68, `signoff run` |
| Core clock, top, routed | WNS 0 | -75.5 ps in `func` and `mbist`, 21 endpoints, from port 0's address, opcode and size inputs over the wires across the bank column (the route stage met setup by 40.0 ps); one output, `fab_tx_addr[10]`, -5.2 ps; the top's ECO, run on R64 up to its placement, leaves -60.8 ps on the extracted wires | R64, `signoff run`; R67 |
| Hold, top, routed | 0 ps | -3.6 ps at FF and -4.0 ps at SS in `func` (4 and 1 endpoints), -15.4 ps at SS in `shift` and `capture`; removal -27.1 ps from `tap_trst_n` into the TAP reset synchronizer in `shift` and `capture` | R64, `signoff run` |
| Clock skew | 80 ps in a bank, 100 ps across levels | flat, each bank copy 91.4 ps and across the levels 149.4 ps at SS (62.0 and 97.1 ps at FF), the top's own registers 129.2 ps, not yet measured with R68's bank; the bank's port registers 28.1 ps by sign-off | R64 with R63's bank, `make check-flat-timing`; R68 |
| SLVT share | at most 28% of cells | bank 5.14%, top 13.60%, in all 6.73%, filled | R68 and R64, `make check-cells` |
| Bank utilization | 52% routed | 52.12% routed and filled | R68, `make check-utilization` |
| Top channels | at most 12 um | 5.184 um west and east, 8.64 um south, on R64 and on the floorplan of the current commit | R64, `make check-channels` |
| Static IR drop | 0.4% in the bank, 2.0% in the top at workload | bank 0.25% on VDD, 0.26% on VSS; top 1.99% and 1.76%, with the banks' own power (R54: 2.77% and 2.35%) | R68, R64, `signoff run` |
| IR drop of both levels added | 3% per rail at 1.25 times | workload 3.11% on VDD and 2.88% on VSS, MBIST on all 26 memories 1.01% and 0.90% (R54 with R57's bank: 4.22% and 3.76%) | R64 with R63's bank, `make check-ir-sum` |
| DRC and LVS | clean | bank clean; top routed with no router violation and LVS passes; the top's DRC deck has not yet run to its end (R49, R52, not run on R54 or R64) | R68, R64 |
| Scan | 32 chains within 5% | 32 chains of 2,367 to 2,370 bits, DLLx1 lockups at every bank entry and exit; shift simulation passes on the 32 chains of R64's final top with R63's banks and on the 8 chains of R68's final bank (1,854 and 1,855 bits) | R64, R68, `make scan-shift`, `make check-scan` |
| MBIST, all 26 macros | under 20,000 cycles | 13,321 cycles through the TAP on RTL; the MBIST run through the TAP passes on R64's final top netlist with the banks as RTL (`gatesim`, 24 of 24 runs) | top bench `mbist`, R64 |
| Bank line-write rate | at least 0.95 beats per cycle | 1.000 | bank bench `workload` |
| Inbound write rate | at least 60 of 64 bytes per cycle | 64.00 (random lines 48.07, which has no goal) | top bench `workload`, `random` |
| Atomic latency | at most 14 cycles | 11 | top bench `atomic` |
| Bank cells | about 24,000 planned, 72,000 allowed by sign-off's count | 70,252 by sign-off's count and 75,998 synthesized | R68, `signoff run` |
| Top cells | about 16,000 planned, 48,000 allowed | 60,560 synthesized; 55,812 by sign-off's count and 83,664 placed with buffers | R64 |

## Status

What is closed: the specification, interface and review table in doc/, both Murphi models (`make
model`, no error found), the reference model, the full RTL of both levels, a bench for each level,
constraints for every mode, scan insertion, and both levels through placement, clock tree, detailed
routing, fill and GDS by make. All runs of each bench pass on the current RTL, and the bank's
mutants pass (28 of 30, and 20 of 20 in control logic), and so do the top's (29 of 30, and 16 of
20). Coverage passes at both levels (bank 99.8% of lines and 99.0% of branches, top 99.3% and
96.8%), the four-state reset check and the event counter bench pass, and `signoff --early` passes at both
levels. R68, the bank on the current RTL through its ECO and threshold swap, gives SIGNOFF PASS in
a whole recorded `signoff run` of 28 checks (runs/bank_slew_buffers.rst). Its scan shift simulation
passes on its eight chains and its utilization is 52.12%. The top of R64, built by make on R63's views, routed with no
violation, and its `signoff run` passes LVS, routing, equivalence, `rtl`, structure, crossings,
placement, macros, grid, power, parasitics, corners, SDC, constraints and exceptions, its IR drop is
within 2.0% for the first time, and its gate-level runs with MBIST through the TAP pass on its final
netlist (24 of 24, runs/top_repaired.rst). Before the repairs, R57 gave the bank SIGNOFF PASS
(runs/bank_eco.rst).

The RTL is frozen at commit cb9c0f3. Any later RTL change must name its reason (a report, a
review finding or a failing test), and CI runs coverage at both levels from the freeze on. Three
changes followed in the bank before R57. Commit 575f709 gives the atomic unit a registered copy
of the size and offset for each of its three candidate columns, because every setup miss of
R39's routed bank ran from one offset register through a five-buffer fanout tree (TS-23).
Commit 5212cbd narrows the copies to the offset's word bits, because R41's `structure` check
found the other two bits copied into flops that nothing reads. Commit 5e51ad5 lets the tracker
read its waiting beat from the data path's B3 register, which loads the same value on every
clock, because synthesis that keeps every register apart for the `rtl` check came to 72,002
cells against the limit of 72,000. The bank's bench, mutants and coverage pass on each.

Twelve repairs followed R57 and R54, each with a bench case that fails on the RTL before it and
passes after it:

| Repair | Commit | Case that failed before |
|---|---|---|
| The bank's pointer run is cut in front of a withdrawn write after the B2 extension, not before | 6b8a2fd | bank `pointer`: a read returned data while an older posted write of its port did not own its line |
| A request short of the pointer waits for it when owned writes hold every way of its set | 5d9ba42 | bank `pointer`: no progress for 20,000 cycles behind a withdrawn write |
| Every snoop that passes B2 wakes the tracker | d6c2dad | bank `snoop`: an atomic miss never replayed after a snoop took the reserved eviction entry |
| Request and fabric beats keep their age order however long they wait | bfd46c4, b4d21e2 | top `ordering`: a read 222 cycles behind a posted write of the other port to its line overtook it |
| A fill request waits only behind a writeback or response of its own line | 6564ac9 | top `coherence`: 1 of 10 fill requests sent while writebacks waited for credits |
| The AHB slave takes an address phase while its synchronized reset ends | 41e2445 | top `reset_ahb`: a write in the first cycle after the release was acknowledged and lost |
| `tap_trst_n` clears the TAP without a TCK edge | 9b7a9f3 | top `reset_tap`: with TCK stopped, MBIST ran at every core reset |
| The MBIST result select is taken only with its toggle | 20b158d | top `mbist`: a select written during a gather was acknowledged without being gathered |
| Event counters saturate | f218453 | `make test-registers`: a counter read 0x00000142 after passing 0xFFFFFFFF |
| A filled way is left out of victim choice until the request that waits for it replays | 7b04d32 | bank `pointer`: six rounds with a fill latency of 3 cycles never ended, each new fill taken as another miss's victim (a livelock) |
| The TAP's MBIST select changes only with its toggle, and `tap_trst_n` keeps it | a76cb6b | top `mbist`: after a refused arm, and after `tap_trst_n`, MBIST_CTRL named another macro than MBIST_RESULT held |
| The TAP latches MBIST_CTRL on the falling `tck` edge in Update-DR, and `tap_trst_n` keeps the select toggle | 20d75d0 | top `mbist`: a `tap_trst_n` just after the Update-DR of a select lost it, or left it ungathered while MBIST_CTRL named it |

After R63, commit 128e874 carries only the 37 used bits of each way through the tag lookup,
because R63's sign-off run found the synthesized bank 109 cells over the size limit. The bits
above them are zero in every word that the tag macro holds, and the bank's bench, mutants and
coverage and the top's bench pass on it.

The other misses of both levels come from the clock tree, routing, scan order and power grid, and
they are worked in the flow.

What is open, each listed in `signoff/pending` with its figure or cause:

- The top must be laid out and signed off on the current RTL, on the bank's views. The bank is
  signed off (R68, repeated from an empty build by R71). By make at eight threads, the bank took
  3 h 2 min from synthesis to GDS in R71 and its sign-off run 25 minutes, and the top took 54
  minutes from its floorplan to the end of its route stage in R72. The top's two detailed routes
  (before and after its ECO) took 1 h 40 min to 1 h 53 min each on earlier runs, and its sign-off
  run 1 h 42 min on R49, so both levels from an empty build take about ten hours.
- Top: R64 is the first top on the repaired RTL, and it is filled from its detailed route. Setup
  misses by 75.5 ps on 21 endpoints, from port 0's address, opcode and size inputs over their
  wires across the west bank column (the route stage met setup by 40.0 ps), and by 5.2 ps at
  `fab_tx_addr[10]`. Hold misses by 3.6 ps at FF and 4.0 ps at SS in `func`, and by 15.4 ps at SS
  in `shift` and `capture`. Removal misses by 27.1 ps from `tap_trst_n` into the TAP reset
  synchronizer in `shift` and `capture`, where the port's input delay is referred to an earlier
  branch of the TAP's tree than the synchronizer's; the tree stage now puts six delay stages ahead
  of the synchronizer instead of three. The port wires across the bank columns read about 57 fF of
  M6, so 1,524 pins stay over 250 ps of slew whatever drives them. R67 ran the top's ECO on R64
  for the first time, up to its placement: on the extracted wires it met hold in every mode,
  removal included, and left setup at -60.8 ps on the port paths and 759 nets over the slew limit,
  473 of them driven by the channels' port buffers, which have no stronger size. Read for their
  neighbours, every port wire of R64 with port wires on both adjacent M6 tracks is over the slew
  limit, and so is a third of those with one such neighbour, while none with free tracks on both
  sides is. A free track on both sides of every west wire needs 2,484 band tracks against 1,980, so
  this miss is a limit of the specified floorplan (runs/top_port_wire_tracks.rst). R69 blocked the
  free band tracks so that each wire kept its pin's track, and global routing did not converge.
  The floorplan now blocks the strips south and north of the bank columns, through which R64's
  router took 62 port wires on M2 and M4, the worst setup path among them. R70, the top on the
  RTL before the TAP repair and R68's views, met setup by 40.5 ps at its route stage with no
  overflow and left hold at -25.2 ps at SS from `fab_rx_data[2]`. R72, on the current RTL and
  R71's views, meets setup by 39.5 ps and hold by 10.0 ps at SS and 8.8 ps at FF at its route
  stage, with no overflow. Its detailed route has no violation and, before the ECO, misses setup
  by 34.5 ps on 11 endpoints from the core reset synchronizer and hold by 19.0 ps at SS and 5.5 ps
  at FF (runs/clean_rebuild.rst). The ECO first stopped on a dont_touch port buffer, which
  it now leaves alone. The top's IR drop passes (1.99% on VDD and 1.76% on VSS against 2.0%). Its
  cell count (TS-2) stands, and its DRC deck has not yet run to its end.
- Flat timing of R64 with R63's bank netlists: setup misses by 42.9 ps in `func` and `mbist` at
  SS, and hold by 40.3 ps in `func` and `mbist`, 60.5 ps in `shift` and 54.2 ps in `capture`.
  At FF setup is met and hold misses by up to 42.6 ps. Each bank copy has 91.4 ps of skew at SS
  against 80 ps, and the skew across the levels is 149.4 ps, most of it the spread of the top's
  own registers (129.2 ps). Both levels' IR drop added at 1.25 times the workload reads 3.11% on
  VDD against 3% and 2.88% on VSS (R54 with R57's bank: 4.22% and 3.76%).
- R64's clock pins: 15 over 60 ps of slew at TT, worst 103.5 ps at the MBIST controller's result
  register (R54: 30 pins, 107.5 ps). `levels` stays open until the top is built and signed off on the bank's current views.
- Weaknesses found while repairing, with no test that fails on them in the benches: the fabric
  headers' side of the new age order has no directed case. The case of `tap_trst_n` low from
  power-up with TCK never toggling is not in the bench (the bench arms, stops TCK and pulses the
  reset). The MBIST select toggle has no reset and takes a value only from `tck` edges in
  Test-Logic-Reset while the core is held, as at power-up in the benches. A toggle that powers up
  unequal to the core's acknowledge makes busy read 1 until the core's first idle cycle, and no bench
  case starts that way. Found by reading the RTL, not simulated: a core reset in the middle
  of a result gather leaves MBIST_RESULT partly gathered, and busy reads 1 through a core reset
  while the toggle is 1. A read of MBIST_CTRL passes Update-DR like any scan, so it writes what is
  shifted in, and the interface does not say so. The TAP's flip-flops now reset asynchronously,
  the MBIST select and its toggle aside. Their recovery against `tck` is met in R64's sign-off run, and their
  removal is not (above).
- Seven mutants survive. In the bank's draw, the reset value of one pseudo-LRU tree bit, which every
  fill overwrites before a victim choice reads it, and bit 1 of the atomic size held at 0 in the
  8-byte compare, which changes only the reserved size 3. In the top's draw, the pointer run's drop
  term inverted in the bank's control logic, which the bank bench's `pointer` run catches and the
  top bench does not. Then, as before, the owned-through pointer's first-one search at an index that
  needs more outstanding port-0 requests than the banks can hold, the MBIST result load one cycle
  after busy falls (the TAP reads results only after its synchronized busy reads 0), the park
  compare of a snoop against a replayed write, which changes only the snoop's response latency, and
  a tracker tail term whose `waiting` bit is always set with `pred_valid`. Each of these four was
  reasoned to change nothing that the ports show, which is not proved. The term that makes a miss
  whose dirty victim got no read slot retry (`victim_dirty & ~victim_grant`), held at 0, survived
  the top's draw before; at the current commit the top bench's `reset_tap` run catches it, and the
  bank bench's `tables` run has a case that fails on it.

CI took 104 minutes on a clean clone of commit 23eb05f, with eight jobs beside the top's sign-off
run and flat timing, against the aim of 20, mostly for the mutants and coverage of the top (78
minutes), the top bench's Verilator build, and the bank's synthesis and placement. It has not been
timed on a clean clone since the RTL, bench and flow changes of commits 7b04d32 to a76cb6b.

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

It runs the reference model and memory wrapper tests, the event counter bench, the four-state
reset check and the scan shift self-test, `signoff run --only lock,design,bench,mutants,coverage` at both levels,
the bank flow through placement with its floorplan and scan check, and `signoff run --early` on
the placed bank and on the synthesized top. Other targets:

| Target | Result |
|---|---|
| `make model` | Both Murphi models (outside CI, about 4 minutes) |
| `make iowc_bank-place`, `make iowc-place` | Placed database of each level under build/ |
| `make iowc_bank-gds`, `make iowc-gds` | Each level through clock tree, routing and fill to GDS |
| `make iowc_bank-eco`, `make iowc-eco` | On the extracted wires of the routed level, in every mode at both corners: clock buffers over the fanout limit split in two, the drivers of slow nets sized up in rounds, setup and hold repair; then a second stage routes the repaired placement again, and a third swaps the cells of the last paths under 10 ps of setup to a faster threshold flavour on the routed wires. Both levels are filled from it (`TOP_FINAL_SOURCE=routed` fills the top from its detailed route instead) |
| `make iowc_bank-image`, `make iowc-image` | Picture of the placed level |
| `make iowc_bank-abstract` | LEF and Liberty views of the bank for the top, from the stage in `BANK_ABSTRACT_SOURCE` (placed, cts or final/iowc_bank) |
| `make signoff` | Both levels from a clean checkout to GDS, `signoff run` on each, the scan shift simulation of both final netlists, the checks below and the views; hours |
| `make checks` | Cells and SLVT share, top channels, bank utilization and outline grid, flat timing and skew across the levels, IR drop of both levels added, scan balance |
| `make xcheck`, `make scan-shift` | Four-state reset check in Icarus; scan shift simulation of a netlist |
| `make views` | GDS, LEF, Liberty, netlists, SPEF, SDC, scan chains and the register map under build/views |

`build/` is best made a link to a folder outside the checkout, so that each checkout starts empty.
