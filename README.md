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

![routed block of run r13, cells by unit](runs/r13_final.png)

The block is not signed off. The outline was frozen at commit 4465c5e: a
core of 172.260 by 206.820 um and a die of 176.580 by 211.140 um, from the
synthesized area at 52% utilization and a height of 1.2 times the width
(specification, Core outline). `LANES` is 4, which comes nearer the planned
50,000 instances than 8 (runs r01 and r02).

The RTL of this commit has not been signed off. It carries repairs to the
register port under `rst_n`, to the read port after an error response, to
the fetch unit's commit pass for windows of many small blocks, and the
constraints time the register files with a margin that follows the kit's
spread between corners (specification, Register file margin). To meet
that margin the fetch unit takes its next header read address from flops
and registers, no longer from the header macros' read data, each bank's
forward register holds the old word, the slot and the new score, and the
tree step clocks each bank macro's write port a buffer after its read port
and brings the macro and forward register clocks together (specification,
Clocks). Synthesis infers no clock gates in the top-k list, so `res_ready`
reaches no gate enable. The fetch unit's flop copy keeps each header's
successor window, so skipped windows far apart cost one cycle a term, and
above four lanes its descriptor queue holds 64 entries.
Run r23 (record `runs/r23_signoff.rst`), `make signoff` from an empty
folder on the RTL of commit d8cf688 (the same as this commit's), left
-34.4 ps after the tree and -40.3 ps on 18 endpoints after the repair at
global routing (no overflow), all at bank 5's forward register, whose
clock arrives about 140 ps before its macro's. Its detailed routing
fell to 36 violations in nine passes (4 hours), and its tenth pass was
unfinished at the end of the session, so it has no GDS and no sign-off
verdict.
Run r25, `make signoff` of commit 6eb52fc in a clean checkout at eight
threads (record `runs/r27_cts.rst`; its build folder is not kept here),
failed besides the listed items on hold at SS (-0.665 ps on one scan hop),
on port skew at TT and FF (62.3 and 49.6 ps on the first flop of scan
chain 9, against 47.15) and on three bench runs on both netlists. The
bench now drives the design's inputs from its top module, the tree step
starts each scan chain on a leaf within 20 ps of the mean clock arrival,
and its hold repair goes on after a slice that ends at its buffer cap.
On r26's placement (run r28) the sixteen chain starts lie within
21.5 ps (slow corner) and 13.5 ps (fast) of the mean after the tree,
against up to 61.8 and 37.1 ps in r26. But r28 left setup at -63.1 ps
after the tree (r26: -37.8) and 22 tracks of overflow after global
routing, above the bank 2 and 3 macros where the extra hold buffers
stand, and its incremental routing after the design repair did not end
in 40 minutes; the run was stopped there. No layout of this commit's flow has been routed, so the
hold and port-skew misses stay listed in `signoff/pending` with r25's
figures.
The floorplan stage reads 58.4% of the frozen outline against 52 +/- 1, a
listed miss. The last routed block, run r13 (RTL of commit
25eab97, before these repairs and that margin), is what `make signoff`
signed last; figures in the table that name r13 come from it, and its
slacks at macro pins rest on the unscaled typical view of the register
files, so they are estimates.

`make signoff` rebuilds every stage from an empty build folder and takes
about six and a half hours or more on this machine (AMD EPYC, 15 cores, 47 GB):
about 1.3 hours to global routing (r23: 17 minutes to detailed placement,
37 for the tree step, 27 for global routing and its repairs), about four
hours of detailed routing in nine passes (r13: 3 hours 53 minutes to 0
violations; r23: 3 hours 45 minutes for pin access and nine passes, 36
left; peak 43.4 GB, so nothing large can run beside it), a quarter of an hour to
the GDS with the top mesh and 40 to 60 minutes of sign-off (r13). It
fails when sign-off fails, or when one of the project's own checks fails
or gives no status and its key is not in `signoff/pending`.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, placed, ideal clocks | worst slack at least -47 ps before routing | -3.4 ps (TNS -30.1 ps); before the fetch unit's change -58.1 ps (r15), and -44.8 ps on r13's RTL with the same constraints (r14) | r19 placement |
| Setup at SS after the tree and global routing | 0 at sign-off | after the tree -34.4 ps on 16 endpoints after its repair, -37.0 ps after its hold repair; at global routing 0 overflow and a repair from -82.2 ps on 913 endpoints to -40.3 ps on 18 (TNS -0.455 ns), all at bank 5's forward register; r22 (RTL before the successor windows): -21.3 ps on 49 | r23 |
| Setup at SS, routed | 0 | -5.5 ps on 6 endpoints (a bank's write data into its macro), estimate without the register-file margin | sign-off on r13's GDS |
| Hold, routed | 0 | -1.7 ps at TT on 1 endpoint and -14.7 ps at FF on 15 (bank macro inputs), SS passes, estimate without the register-file margin (r13); -0.665 ps at SS on 1 of 44,601 endpoints, a scan hop (r25) | sign-off on r13's GDS, r25 |
| Throughput, stated over measured cycles | at least 0.95 | 19,584 / 19,612 = 0.9986 | bench `+test=peak` |
| Windows of many small blocks, stated over measured | at least 0.95 | 0.995 to 1.000 in seven shapes at four lanes, 0.989 to 0.996 at eight | bench `+test=limits`, `make bench-eight` |
| Skipped windows far apart | at most 1.1 times the skip cost | 1.00 in 18 cases at four and eight lanes | bench `+test=skiprate` (far cases), `make bench-eight` (`+test=skipfar`) |
| Skip cost | at most 1.1 times max(1, ceil(b/2)) cycles a term | 23 of 51 cases pass (d8cf688); worst 2.13 (8 terms, 0 to 4 blocks a term), 1.26 (8 terms, at most 2) | `make skip-rate` on `+test=skiprate` |
| Bench on the RTL | all 12 runs pass | 12 pass | `make bench` |
| Bench on the netlists | all 12 runs from four starts on the synthesis and final netlists | synthesis netlist: 48 of 48 pass; final netlist not run with this bench (r24: `resets`, `abort` and `regs` failed on both with the earlier bench) | sign-off's gatesim on r26's synthesis |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30 and 18 of 20; 5 survivors (below) (RTL and bench of this commit) | `make ci-mutants` |
| Coverage | 90% of lines and branches | 99.86% of lines, 99.41% of branches (RTL and bench of this commit) | `make ci-coverage` |
| Size | about 50,000 instances planned, 100,000 ceiling | 123,728 cells at synthesis (r23); r13: 127,890 standard cells routed (taps and fill aside), above the ceiling | r23, r13 |
| Outline | 52% utilization, height 1.2 times width | 51.9% at the freeze, frozen; 58.4% at the floorplan stage of this RTL (missed, listed) | r06, r07, r23 |
| Floorplan and scan | pins by edge, R0 or MY macros, keep-outs, 16 chains, each region's density within the placer's 62% | every item passes but utilization (above) and three regions at 64.1% to 64.5% (north row, the strip below it, middle; missed, listed); other regions 57.4% to 59.1% | `make ci-floorplan` on the global placement of r23 |
| Scan shift through every chain | all 16 chains | 0 of 16 failing | `make scan-shift` on r13's final database |
| No unknown control output after reset | none | 0 of 4,524 samples | `make fourstate` |
| SRAM enables | none in idle, the model's reads and writes at quarter rate | idle 0; quarter: header macros read 576 and 832 cycles against 544, every other count equal | `make enable-count` |
| SLVT share | at most 35% | 2.13% of 128,815 cells | `make vt-share` on r13's final database |
| Idle and quarter-rate power | at most 16% and 40% of full load | 10.87% and 39.80% (full load 64.006 mW, quarter rate 25.474 mW) | `make power-ratio` on r13's final database |
| Static IR drop at the peak workload | at most 2.4% | 2.19% on VDD and 1.58% on VSS, own estimate 2.27% and 1.84%, taken with the bus payload static (below) | sign-off and `make ir-estimate` on r13's GDS |
| Port registers against the mean clock arrival | within 30 ps at every corner | own check 32.7 ps at SS, 23.5 ps at TT, 18.6 ps at FF; sign-off 57.0 ps at SS on 5 registers (r13); sign-off 62.3 ps at TT and 49.6 ps at FF on 1 register of 2,237, the first flop of scan chain 9 (r25); scan chain starts after the tree within 21.5 ps at the slow corner (r28) against up to 61.8 ps (r26), `make scan-starts` | r13, r25, r28 |
| Slew | at most 150 ps | 153 pins over at SS, 28 at TT, 21 at FF (worst 206.1 ps) | sign-off on r13's GDS |
| Clock slew | at most 60 ps at TT | 62 of 18,097 clock pins over, worst 113.0 ps | sign-off on r13's GDS |
| DRC, LVS, detailed routing | clean | router 0 violations after 9 passes; LVS, DRC and routing pass | sign-off on r13's GDS |

## Open items

- No layout of this commit's RTL has been signed off, so sign-off's
  timing, power, IR, DRC and LVS figures above belong to r13.
  Run r23's detailed routing left 36 violations (shorts, spacing and
  end-of-line rules on M2 to M5) after nine passes and did not write its
  database. The next full run starts from this commit with `make signoff`.
- The fetch unit's change for the header macros' loop (916 flops), its
  successor windows in the flop copy (2,220 flops, 1,027 um2), the bank's
  split forward register (144 flops, 274 um2) and the top-k list's load
  multiplexers (209 um2) take the floorplan stage to 58.4% of the frozen
  outline, against 52 +/- 1 (`floorplan_utilization` in
  `signoff/pending`; `make ci-floorplan` accepts a failed item only when
  it is listed there), and the north row, the strip below it and the
  middle to 64.1% to 64.5% against the placer's 62%
  (`floorplan_region_density`). Without the first, setup at SS misses by
  about 120 ps under the register-file margin (r15); without the second
  a skipped window whose successor lies eight or more windows away costs
  a second cycle a term; without the third the bank macros' read data
  into the forward register missed by 62.9 ps after the tree (r18).
- In r23 bank 5's forward register is clocked about 140 ps before its
  macro at global routing (the tree step had set it 57 to 72 ps early),
  and its score adder misses setup by up to 41.7 ps there. The tree step's
  alignment of forward clocks is done against the tree's latencies and
  is not redone after the macro moves and the repairs.
- The tree step's bank clocking (write clock a BUFx4 after the read clock,
  the forward register's clock delayed towards its macro's) is judged on
  the tree and global routing of r20 and r22 only; sign-off of it has not
  run.
- The skip rate misses its bound in 28 of 51 cases of `+test=skiprate` at
  60 cycles of memory latency (listed in `signoff/pending` as
  `skip_rate`). Each term's share of the 128 header entries runs dry, and
  a cycle estimate meets the bound in every case only with a pool of 192
  entries or fixed shares of 256, which the two 64x64 header macros cannot
  hold (specification, Throughput).
- The fetch unit reads every header of a surviving window a second time to
  build its descriptors, where the plan turns the headers just read into
  descriptors, so the header macros' read counts at quarter rate are above
  the model's (`enable_count` in `signoff/pending`).
- Run r24 (`runs/r24_signoff.rst`) signed off the routed block of d8cf688
  with the bench of eef2032: SIGNOFF FAIL. On `+test=peak` with the payload
  inverted every cycle, power is 152.5 mW (TT) and static IR drop 2.19 % on
  VDD and 2.28 % on VSS (limit 2.4 %), both passing; the own IR estimate
  reads 3.00 % on VSS and the own power ratio 42.78 % at quarter rate
  (limit 40 %), both failing and not yet listed. Setup misses by 26.8 ps
  at bank 5's forward register, hold by 26.0 ps at FF (bank 0 macro write
  data), 6 shorts remain, and `+test=resets`, `abort` and `regs` failed
  on both netlists with the bench of that commit (a read address after an
  error beat, below). The figures in the table above that name r13 are
  r13's.
- The bench feeds every input of the design other than the clocks from a
  variable of its top module, copied from the drive interface after a
  zero delay. Written through the virtual interface by the bench's
  classes, `axi_rresp` never reached the fetch unit's error decode in the
  netlists as Verilator 5.046 builds them for sign-off, so no error
  response reached the netlist and the three runs with error responses
  failed. With the copy, sign-off's gatesim passes all 48 runs (twelve
  runs from four starts) on the synthesis netlist of this commit's RTL
  (`signoff run --only gatesim` on run r26's synthesis). The final
  netlist has not been simulated with this bench, since no routed block
  of this commit exists.
- The ECO stage now delays the clock of bank forward registers whose
  read data misses setup (a chain of BUFx4 on their leaf net, bounded by
  hold and launch slack). That step has not yet run.
- Five mutants survive `make mutants` on this RTL. By reading, four
  change no output under legal inputs: the fetch unit's stale mark on a
  saturated record's data reads, left set by a reset, is cleared at the
  next fetch-clock edge before it acts; a bank macro's write clock inverted
  moves its write half a cycle earlier with no read between; `ar_valid` in
  the fetch unit's idle condition matters only after a read beat ahead of
  its address, which AXI4 forbids; and a bank's `write_forward` loaded
  without an offer is never read, since `write_valid` follows only an
  offer. A copy of each of the first three simulated beside the design on
  all twelve runs changed no output; no proof of these has run. The fifth
  is bit 20 of a 32-bit window counter.
- Hold repair after the tree stops at its cap of 6% more instances. A
  slice that ends at its buffer cap no longer stops it on the 2% rule: in
  r13 and in r27 the first slice reached its cap and took 0.6% and 0.5%
  off the shortfall, and the loop stopped there (r27: hold -157.1 ps after
  the tree, -47.2 ps ahead of global routing). In r28 five slices added
  10,509 cells and took the shortfall from 115.6 to 107.5 ns; hold reads
  -48.4 ps after the tree and +7.1 ps ahead of global routing, but global
  routing left 22 tracks of overflow above bank macros 2 and 3 (r26: 0),
  so this change is judged on one unfinished run only.
- The block is above the plan's instance ceiling (100,000); the fetch unit
  alone is about 29,000 cells at synthesis.
- The ECO stage (`make eco`, `flow/eco.mk` and the `flow/eco_*.tcl` and
  `flow/eco_hold.py` scripts) repairs a routed block in place. It runs at
  commit 702e659 on r13's block (run r13e, record `runs/r13e_eco.rst`),
  whose repaired block failed LVS on 4 shorts, and it is outside CI and
  `make signoff`. A new layout starts from its own synthesis instead.
- `make ci` took 50 minutes in a clean clone of this work, most of it the
  flow through global placement and the mutants (8 minutes).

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
