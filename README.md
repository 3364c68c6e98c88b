# qe_engine

`qe_engine` is the posting-decode and BM25 block-max scoring engine of the
Sandspit-QE search accelerator, one flat ASAP7 block at 1.06 GHz (943 ps).
Software loads a query of up to eight terms over a 250 MHz register port and
starts it. The engine walks the index in 4,096-document windows, skips every
window whose summed block maxima cannot beat the current top-16 threshold,
reads the surviving blocks over a 256-bit AXI4 port into an input FIFO,
unpacks and scores them in four BM25 lanes (`LANES`), accumulates the scores in eight
SRAM banks, scans the banks into a 16-entry top-k list at the end of each
window, and streams the final results on a 64-bit valid/ready port. A 545-bit
fabric response bus passes through the block in two register stages. Fourteen
`fakeregfile` macros hold the FIFO, the block headers and the accumulators.

![block of run r30 at global routing, cells by unit](runs/r30_grt.png)

## Status

The block is not signed off. The outline was frozen at commit 4465c5e: a
core of 172.260 by 206.820 um and a die of 176.580 by 211.140 um
(specification, Core outline). `LANES` is 4 (runs r01 and r02).

The RTL of this commit is that of commit d8cf688. Its last signed layout
is run r24 (`make signoff`, record `runs/r24_signoff.rst`): SIGNOFF FAIL
on gatesim, routing (6 shorts), LVS and slack. Run r25, `make signoff` of
commit 6eb52fc in a clean checkout, failed on hold at SS on one scan hop,
on port skew at TT and FF on one register, and on gatesim; its other
figures were waived by the pending list and not reported. Every sign-off
key and own check that missed on r24 or r25 is listed in
`signoff/pending` with that run's figure, or says that the figure was not
recorded. The table below gives r24's figures where r24 measured them.

Since r25 the bench drives the design's inputs from its top module
(gatesim on the synthesis netlist: 48 of 48 runs pass), and the tree step
starts each scan chain near the mean clock arrival and repairs hold with
the kit's delay cells. No layout of this commit's flow has been routed or
signed off: run r30, on the placement of run r26, reached global routing
with the figures in the table (record `runs/r30_cts.rst`); its detailed
routing left 48,496 violations after the first pass (1 hour 37 minutes
on twelve threads) and was stopped in the second at the end of a session. Its estimate at global
routing misses hold by 23.1 ps at the bank macros' write data, where r24
missed at sign-off.

`make signoff` rebuilds every stage from an empty build folder and takes
about six and a half hours on this machine (15 cores, 47 GB): about 1.3
hours to global routing, about four hours of detailed routing in nine
passes (peak 43.4 GB at twelve threads, so nothing large can run beside
it; r23), a quarter of an hour to the GDS with the top mesh and 40 to 60
minutes of sign-off (r13). The first pass of detailed routing took 1 hour
37 minutes in r30 against r23's 39 minutes, both on twelve threads, so the
flow of this commit may take longer. It fails when sign-off fails, or when one of
the project's own checks fails or gives no status and its key is not in
`signoff/pending`.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, placed, ideal clocks | worst slack at least -47 ps before routing | -3.4 ps (TNS -30.1 ps); before the fetch unit's change -58.1 ps (r15), and -44.8 ps on r13's RTL with the same constraints (r14) | r19 placement |
| Setup at SS after the tree and global routing | 0 at sign-off | after the tree -39.4 ps (TNS -5.65 ns); at global routing 0 overflow and a repair to -34.7 ps on 14 endpoints (TNS -0.247 ns), worst at bank 5's forward register; hold +10.3 ps ahead of global routing (flow constraints) | r30 |
| Setup at SS, routed | 0 | -26.8 ps on 35 endpoints in func (bank 5's macro read data through the score adder into its forward register) | sign-off on r24's GDS |
| Hold, routed | 0 | -18.3 ps at SS, -19.8 ps at TT (u_fetch spare_route[5]) and -26.0 ps at FF on 22 endpoints (bank 0's macro write data) in func, endpoint counts at SS and TT and the shift mode not recorded (r24); -0.665 ps at SS on 1 of 44,601 endpoints in func and 1 of 66,663 in shift, a scan hop, TT and FF not reported (r25) | sign-off on r24's GDS, r25 |
| Throughput, stated over measured cycles | at least 0.95 | 19,584 / 19,612 = 0.9986 | bench `+test=peak` |
| Windows of many small blocks, stated over measured | at least 0.95 | 0.995 to 1.000 in seven shapes at four lanes, 0.989 to 0.996 at eight | bench `+test=limits`, `make bench-eight` |
| Skipped windows far apart | at most 1.1 times the skip cost | 1.00 in 18 cases at four and eight lanes | bench `+test=skiprate` (far cases), `make bench-eight` (`+test=skipfar`) |
| Skip cost | at most 1.1 times max(1, ceil(b/2)) cycles a term | 23 of 51 cases pass (d8cf688); worst 2.13 (8 terms, 0 to 4 blocks a term), 1.26 (8 terms, at most 2) | `make skip-rate` on `+test=skiprate` |
| Bench on the RTL | all 12 runs pass | 12 pass | `make bench` |
| Bench on the netlists | all 12 runs from four starts on the synthesis and final netlists | synthesis netlist: 48 of 48 pass; final netlist not run with this bench (r24: `resets`, `abort` and `regs` failed on both with the earlier bench) | sign-off's gatesim on r26's synthesis |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30 and 18 of 20; 5 survivors (below) (RTL and bench of this commit) | `make ci-mutants` |
| Coverage | 90% of lines and branches | 99.86% of lines, 99.41% of branches (RTL and bench of this commit) | `make ci-coverage` |
| Size | about 50,000 instances planned, 100,000 ceiling | 123,728 cells at synthesis (r23, the RTL of this commit); 141,706 standard cells after the tree, taps and fill aside (r30), above the ceiling | r23, r30 |
| Outline | 52% utilization, height 1.2 times width | 51.9% at the freeze, frozen; 58.4% at the floorplan stage of this RTL (missed, listed) | r06, r07, r23 |
| Floorplan and scan | pins by edge, R0 or MY macros, keep-outs, 16 chains, each region's density within the placer's 62% | every item passes but utilization (above) and three regions at 64.1% to 64.5% (north row, the strip below it, middle; missed, listed); other regions 57.4% to 59.1% | `make ci-floorplan` on the global placement of r23 |
| Scan shift through every chain | all 16 chains | passes on r24's final database (figure not recorded); 0 of 16 failing on r13's | `make scan-shift`, r24 and r13 |
| No unknown control output after reset | none | 0 of 4,524 samples | `make fourstate` |
| SRAM enables | none in idle, the model's reads and writes at quarter rate | idle 0; quarter: header macros read 576 and 832 cycles against 544, every other count equal | `make enable-count` |
| SLVT share | at most 35% | passes on r24's final database (figure not recorded); 2.3% of the standard cells at global routing (r30) | `make vt-share` in r24, stage report of r30 |
| Idle and quarter-rate power | at most 16% and 40% of full load | quarter rate 42.78% (missed, listed); idle not recorded | `make power-ratio` on r24's final database |
| Static IR drop at the peak workload | at most 2.4% | sign-off 2.19% on VDD and 2.28% on VSS; own estimate 3.00% on VSS (missed, listed), VDD not recorded; `+test=peak` with the bus payload inverted every cycle | sign-off and `make ir-estimate` on r24's GDS |
| Port registers against the mean clock arrival | within 30 ps at every corner (own check), 47.15 ps (sign-off) | sign-off 62.3 ps at TT and 49.6 ps at FF on 1 of 2,237 port registers, the first flop of scan chain 9 (r25); r24's sign-off and own-check figures not recorded; the tree step of this commit starts every scan chain within 21.5 ps of the mean at the slow corner and 13.5 ps at the fast one after the tree (r30) (`make scan-starts`) | r25, r30 |
| Slew | at most 150 ps | 269 pins over at SS, 81 at TT, 91 at FF in func (worst pins and shift not recorded) | sign-off on r24's GDS |
| Clock slew | at most 60 ps at TT | not recorded for r24; 62 of 18,097 clock pins over, worst 113.0 ps (r13, RTL of 25eab97) | sign-off on r13's GDS |
| DRC, LVS, detailed routing | clean | r24: 6 shorts (LVS and routing fail), router 36 violations after pass 8; r25: DRC, LVS and routing not among its failures | sign-off on r24's GDS, r25 |

## Open items

A key in parentheses names the miss's row in `signoff/pending`.

- Sign-off timing, slew, port skew and clock slew (`qe_engine:slack:*`,
  `qe_engine:electrical:slew/*`, `qe_engine:clocks:*`): figures of r24
  and r25 as in the table. The worst setup paths end at a bank's forward
  register, which takes its macro's read data through the score adder;
  the worst hold misses are at bank macro inputs.
- Own checks on r24's final database: `power_ratio` (quarter rate 42.78%
  of full load against 40%) and `ir_estimate` (3.00% on VSS against
  2.4%, where sign-off reads 2.28%); `clock_skew` (figure not recorded).
- LVS and routing on r24 (6 shorts at u_regs and u_topk) are not listed:
  they failed on r24 and were not among r25's failures.
- The final netlist has not been simulated with this bench, because no
  routed block of this commit exists. On r24's netlists, with the earlier
  bench, `+test=resets`, `abort` and `regs` failed.
- Outline: the floorplan stage reads 58.4% of the frozen outline against
  52 +/- 1 (`floorplan_utilization`), and the north row, the strip below
  it and the middle 64.1% to 64.5% against the placer's 62%
  (`floorplan_region_density`), from the repairs named there.
- Skip rate: 28 of 51 cases of `+test=skiprate` take more than 1.1 times
  the stated skip cost (`skip_rate`); the two 64x64 header macros cannot
  hold the header pool that the bound needs (specification, Throughput).
- SRAM enables: the fetch unit reads every header of a surviving window a
  second time to build its descriptors (`enable_count`).
- The block is above the plan's instance ceiling (100,000): 141,706
  standard cells after the tree (r30).
- Five mutants survive `make mutants`. By reading, four change no output
  under legal inputs: the fetch unit's stale mark on a saturated record's
  data reads, left set by a reset, is cleared at the next fetch-clock edge
  before it acts; a bank macro's write clock inverted moves its write half
  a cycle earlier with no read between; `ar_valid` in the fetch unit's
  idle condition matters only after a read beat ahead of its address,
  which AXI4 forbids; and a bank's `write_forward` loaded without an offer
  is never read, since `write_valid` follows only an offer. A copy of each
  of the first three simulated beside the design on all twelve runs
  changed no output; no proof of these has run. The fifth is bit 20 of a
  32-bit window counter.
- The ECO stage (`make eco`, `flow/eco.mk`, `flow/eco_*.tcl`,
  `flow/eco_hold.py`) repairs a routed block in place; it ran at commit
  702e659 on r13's block (record `runs/r13e_eco.rst`) and is outside CI
  and `make signoff`. Its step that delays the clock of bank forward
  registers has not run.
- `make ci` took 50 minutes in a clean clone (commit 6eb52fc); it was not
  run in a clean clone of this commit.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, the bench at eight lanes, mutants, coverage, flow through global placement with its checks, early sign-off, floorplan check and the self-tests |
| `make bench` | `signoff run signoff/qe_engine.toml --only lock,design,bench` |
| `make bench-eight` | `+test=skipfar` and `+test=limits` with `LANES` = 8 (Verilator) |
| `make mutants`, `make coverage` | sign-off's mutation and coverage checks |
| `make sim TEST=peak` | one bench run in Verilator, for debugging |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow, one database a stage under `build/flow` |
| `make grid` | the top mesh on the routed block, then final report and GDS (flow variant `grid`, which sign-off reads) |
| `make signoff` | the flow to the GDS with the top mesh, the own checks beside every check of sign-off, and the verdict on both |
| `make fourstate`, `make scan-shift`, `make enable-count`, `make clock-skew`, `make power-ratio`, `make ir-estimate`, `make vt-share`, `make skip-rate` | the project's own checks, each with a self-test under `tests/` |
| `make scan-starts` | a report, not a check: each scan chain's first flop against its clock's mean arrival at the tree (`SCAN_STAGE=4_cts`) or global routing (`5_1_grt`), in `build/flow/reports` |
| `make own-checks-verdict` | fails when an own check's status in `build/own_checks` is a miss not listed in `signoff/pending` |
| `make views` | the hand-off views of the final database in `build/views`: GDS, abstract LEF, Liberty for SS, TT and FF (each in its own session), netlists with and without supplies, SPEF, SDC and pin order |
| `make eco`, `make eco-report` | the ECO stage on a routed block (see Open items) |

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with its ASAP7 platform in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog (for the
four-state run), KLayout and Python 3. `build/` may be a link to a cache folder; every result is rebuilt
from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module a file; `qe_pkg.sv` first |
| `macros/` | simulation models of the two `fakeregfile` macros (the kit's have other ports) |
| `tb/` | the self-checking testbench, its reference model, and a clock-gate cell model for own runs |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | OpenROAD-flow-scripts settings and the project's hooks |
| `scripts/`, `tests/` | the project's own checks, their self-tests and the damaged cases they use |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface and design review |
| `runs/` | the run table and the records of runs that decided something |
