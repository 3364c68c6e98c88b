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

![routed block of run r32, cells by unit](runs/r32_final.png)

## Status

The block is not signed off. The outline was frozen at commit 4465c5e: a
core of 172.260 by 206.820 um and a die of 176.580 by 211.140 um
(specification, Core outline). `LANES` is 4 (runs r01 and r02).

The RTL of this commit is that of commit d8cf688. Its last signed layout
is run r32, `make signoff` of commit 4ab3b9d (the RTL and flow of this
commit) from an empty build folder on twelve threads (record
`runs/r32_signoff.rst`). Sign-off failed on LVS (19 shorts), DRC (8
markers), clock slew at TT (31 pins) and routing, where the router had left 142 violations after
its ninth pass, 135 of them in one corner beside the south end of the
`bus_in` pins; the other misses of r32 stand in `signoff/pending` with
r32's figures: setup -17.9 ps on 21 endpoints, hold -29.0, -28.3 and
-31.7 ps at SS, TT and FF at one bank register, slew, the own checks
`clock_skew`, `power_ratio` and `ir_estimate`, and the RTL's `skip_rate`
and `enable_count`. Gate-level runs of the bench on the synthesis and
final netlists passed (24 of 24). The table below gives r32's figures.

`make signoff` rebuilds every stage from an empty build folder. In r32 it
took 64 minutes to detailed routing, 3 hours 26 minutes of detailed
routing (peak 43.9 GB at twelve threads, so nothing large can run beside
it), 20 minutes to the GDS with the top mesh and 48 minutes of
sign-off. It fails when sign-off fails, or when one of the project's own
checks fails or gives no status and its key is not in `signoff/pending`.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, placed, ideal clocks | worst slack at least -47 ps before routing | -3.4 ps (TNS -30.1 ps); before the fetch unit's change -58.1 ps (r15), and -44.8 ps on r13's RTL with the same constraints (r14) | r19 placement |
| Setup at SS after the tree and global routing | 0 at sign-off | after the tree -7.9 ps and hold -9.1 ps (flow constraints); at global routing 0 overflow and a repair to +0.003 ps; sign-off's constraints on the global-route database +0.1 ps at SS, hold -20.8 ps at FF (bank 0's write_score[5]) | r32 |
| Setup at SS, routed | 0 | -17.9 ps on 21 of 44,613 endpoints in func (u_fetch's descriptor read index into u_unpack's block register) | sign-off on r32's GDS |
| Hold, routed | 0 | -29.0 ps at SS on 2, -28.3 ps at TT on 3 and -31.7 ps at FF on 9 endpoints, in func and shift alike, worst from u_accum's scatter register into bank 0's write_score[5] | sign-off on r32's GDS |
| Throughput, stated over measured cycles | at least 0.95 | 19,584 / 19,612 = 0.9986 | bench `+test=peak` |
| Windows of many small blocks, stated over measured | at least 0.95 | 0.995 to 1.000 in seven shapes at four lanes, 0.989 to 0.996 at eight | bench `+test=limits`, `make bench-eight` |
| Skipped windows far apart | at most 1.1 times the skip cost | 1.00 in 18 cases at four and eight lanes | bench `+test=skiprate` (far cases), `make bench-eight` (`+test=skipfar`) |
| Skip cost | at most 1.1 times max(1, ceil(b/2)) cycles a term | 23 of 51 cases pass (d8cf688); worst 2.13 (8 terms, 0 to 4 blocks a term), 1.26 (8 terms, at most 2) | `make skip-rate` on `+test=skiprate` |
| Bench on the RTL | all 12 runs pass | 12 pass | `make bench` |
| Bench on the netlists | all 12 runs from four starts on the synthesis and final netlists | 24 of 24 items pass on the synthesis and final netlists | sign-off's gatesim on r32 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30 and 18 of 20; 5 survivors (below) (RTL and bench of this commit) | `make ci-mutants` |
| Coverage | 90% of lines and branches | 99.86% of lines, 99.41% of branches (RTL and bench of this commit) | `make ci-coverage` |
| Size | about 50,000 instances planned, 100,000 ceiling | 123,728 cells at synthesis; 142,919 standard cells at global routing, taps and fill aside, above the ceiling | r32 |
| Outline | 52% utilization, height 1.2 times width | 51.9% at the freeze, frozen; 58.4% at the floorplan stage of this RTL (missed, listed) | r06, r07, r23 |
| Floorplan and scan | pins by edge, R0 or MY macros, keep-outs, 16 chains, each region's density within the placer's 62% | every item passes but utilization (above) and three regions at 64.1% to 64.5% (north row, the strip below it, middle; missed, listed); other regions 57.4% to 59.1% | `make ci-floorplan` on the global placement of r23 |
| Scan shift through every chain | all 16 chains | 0 of 16 chains failing | `make scan-shift` on r32's final database |
| No unknown control output after reset | none | 0 of 4,524 samples | `make fourstate` in r32 |
| SRAM enables | none in idle, the model's reads and writes at quarter rate | idle 0; quarter: header macros read 576 and 832 cycles against 544, every other count equal | `make enable-count` |
| SLVT share | at most 35% | 1.93% of 143,844 cells, 1.52% of the cell area | `make vt-share` on r32's final database |
| Idle and quarter-rate power | at most 16% and 40% of full load | idle 9.45%; quarter rate 42.75% (missed, listed) | `make power-ratio` on r32's final database |
| Static IR drop at the peak workload | at most 2.4% | sign-off passes (figure below); own estimate 2.893% on VDD and 2.949% on VSS (missed, listed); `+test=peak` with the bus payload inverted every cycle | sign-off and `make ir-estimate` on r32's GDS |
| Port registers against the mean clock arrival | within 30 ps at every corner (own check), 47.15 ps (sign-off) | sign-off passes at SS, TT and FF; own check: 288 of the 777 res_in registers beyond 30 ps at SS, worst +41.5 ps (missed, listed), every other interface and corner within 30 ps | sign-off and `make clock-skew` on r32 |
| Slew | at most 150 ps | 238 pins over at SS (worst 210.2 ps), 88 at TT, 119 at FF, in func and shift alike | sign-off on r32's GDS |
| Clock slew | at most 60 ps at TT | 31 of 21,439 clock pins over, worst 85.3 ps at u_unpack/prefix_group[23] | sign-off on r32's GDS |
| DRC, LVS, detailed routing | clean | LVS 19 shorts; DRC 8 markers (M4 and V4 spacing) in 80 of 396 windows; router 142 violations after pass 8, 135 of them in the corner at x 0-20, y 40-50 um | sign-off on r32's GDS |

## Open items

A key in parentheses names the miss's row in `signoff/pending`.

- Routing, LVS and DRC of r32 (`qe_engine:routing:*`,
  `qe_engine:lvs:shorts`, `qe_engine:drc:rule/*`): the
  router stops after pass 8 and left 142 violations, still falling (187
  at pass 7); 135 lie in the corner at x 0-20, y 40-50 um, at 80% cell
  density, where 544 `bus_in` pins each drive a delay cell of the hold
  repair placed beside the pin, next to u_topk's logic; 7 lie in u_regs
  at x 110-120, y 90-100 um (84%). r24's six shorts were at the same two
  places. No mend has run.
- Sign-off timing, slew and clock slew (`qe_engine:slack:*`,
  `qe_engine:electrical:slew/*`, `qe_engine:clocks:slew/*`): figures of
  r32 as in the table. Setup
  misses from u_fetch's descriptor read index into u_unpack; hold misses
  from u_accum's scatter register into bank 0's write register; the
  causes have not been read.
- Own checks on r32's final database: `power_ratio` (quarter rate 42.75%
  of full load against 40%), `ir_estimate` (2.95% on VSS against 2.4%,
  where sign-off passes) and `clock_skew` (res_in registers up to 41.5 ps
  late at SS against 30 ps).
- Outline: the floorplan stage reads 58.4% of the frozen outline against
  52 +/- 1 (`floorplan_utilization`), and the north row, the strip below
  it and the middle 64.1% to 64.5% against the placer's 62%
  (`floorplan_region_density`), from the repairs named there.
- Skip rate: 28 of 51 cases of `+test=skiprate` take more than 1.1 times
  the stated skip cost (`skip_rate`); the two 64x64 header macros cannot
  hold the header pool that the bound needs (specification, Throughput).
- SRAM enables: the fetch unit reads every header of a surviving window a
  second time to build its descriptors (`enable_count`).
- The block is above the plan's instance ceiling (100,000): 142,919
  standard cells at global routing (r32).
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
