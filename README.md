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

![routed block, cells by unit](runs/r12_final.png)

The block is not signed off. The RTL was frozen at commit 4465c5e with its
outline: a core of 172.260 by 206.820 um and a die of 176.580 by
211.140 um (37,283.1 um2), derived from the synthesized area at 52%
utilization and a height of 1.2 times the width (specification, Core
outline). Later RTL changes need a reason from a report, a review finding
or a failing test. The only change since is register gating in the lanes,
banks, scatter and top-k (commits 1486714 to 25eab97), for the quarter-rate
power miss, with the outline kept (52.4% at the floorplan stage).

Run r12 is the first run of the current flow (commit 38bc928) whose
detailed routing ran to its end, on the frozen RTL and on twelve threads.
It went on from the placement and tree of r11's stitch test: global
routing in 20 minutes (0 overflow), detailed routing in 4 hours 54
minutes (two violations on one clock net left after its 24-pass limit),
fill, the top mesh and the GDS in 17 minutes, and sign-off in about an
hour. Its verdict was SIGNOFF FAIL: two rows of `signoff/pending` (LVS
shorts and the scan port buffers) had nothing left failing, and port skew
at TT newly missed on one register. With the list brought up to date, a
run of LVS and electrical alone on the same GDS gave PASS and OPEN, and
a whole verdict with that list has not been read. Its sign-off passes LVS, the RTL comparison, equivalence,
crossings, structure, placement, macros, the grid, the static drop,
power, corners, parasitics, constraints and exceptions. It misses setup
at SS by 34.2 ps on 47 endpoints (the header macros' loop), hold by up to
19.3 ps at FF on 15 endpoints into the top-k, the slew limit on 114 pins
at SS, port skew on two registers at SS and one at TT, clock slew at TT
on 66 pins, and one V4 spacing marker in routing and DRC, the router's
last violation. The record is `runs/r12_signoff.rst` and the figures are
in `runs/signoff.csv`. Figures in this file come from the RTL of commit
4465c5e in runs r07, r07e, r11 and r12 and from the bench, unless a row
names r13.

Run r13 took the gated RTL through the tree and global routing (0
overflow, setup and hold met by the repair at global routing). The power
check on that database reads the quarter-rate stream at 39.4% of full
load, an estimate that global-route parasitics and fewer hold buffers
flatter (about 41% with r12's top level); r12's routed figure on the
frozen RTL is 48.5%. The gated RTL has not been routed.

On this machine (AMD EPYC, 15 cores, 47 GB) a whole run from an empty
build folder takes about seven hours, five of them in detailed routing,
so a routed run and its sign-off need a session that starts with the
run. The ECO stage that repairs slew, hold, setup and the clock on the
routed block (`make eco`) routes the whole block again and has not
completed on any block.

`LANES` is 4. The first synthesis counted 133,851 cells with eight lanes and
109,220 with four (runs r01 and r02), and four comes nearer the planned
50,000 instances, so a group of eight postings issues over two cycles.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS | worst slack at least -47 ps before routing, 0 at sign-off | -34.2 ps on 47 of 37,673 endpoints, 670 ps in all, header macro 0's read data into the fetch unit's look-ahead count; -36.3 ps after the tree and -42.6 ps after repair at global route. r13 (gated RTL): -7.6 ps after the tree, met after repair at global route | sign-off on r12's GDS |
| Setup at SS, placed, ideal clock | at least -47 ps | -3.0 ps (TNS -25.6 ps); r13 -6.6 ps (TNS -78.8 ps) | r11 and r13 placement |
| Hold | 0 at sign-off | SS passes; -10.1 ps at TT on 1 endpoint and -19.3 ps at FF on 15, into the top-k beat registers, in `func` and `shift`; every scan input passes | sign-off on r12's GDS |
| Port registers against the mean clock arrival | within 30 ps at every corner | own check: 35.8 ps at SS (`u_bus_pipe/east_valid`, and 16 result-port registers up to 32.6 ps), within 27.7 ps at TT and 22.4 ps at FF; CLOCKSKEW | `make clock-skew` and sign-off on r12's final database |
| Throughput, stated over measured cycles | at least 0.95 | 19,584 / 19,612 = 0.9986 | bench `+test=peak` |
| Skip cost, one cycle a term (two blocks a cycle) | the stated formula | 1 term 305 for 303 stated, 2 terms 315 for 322, 8 dense terms 566 for 448 (missed) | bench `+test=skip` |
| Bench on the RTL | all 12 runs pass | 11 pass, `+test=skip` fails its 8-term rate check | `make bench` |
| Mutants | 26 of 30, 14 of 20 in control | not drawn while `+test=skip` fails; 28 of 30 and 17 of 20 in a copy without that run (commit 80665c4) | `make mutants` |
| Coverage | 90% of lines and branches | not run while `+test=skip` fails; 99.84% of lines and 99.67% of branches in a copy without that run (commit 80665c4) | `make coverage` |
| Size | about 50,000 instances planned, 100,000 ceiling, sign-off's bar 1.5 times the planned cells | 107,883 cells at synthesis (109,231 with the gating), 130,109 standard cells in r12's routed block (taps and fill aside), above the ceiling | r11, r12, r13 |
| Outline | 52% utilization, height 1.2 times width | 51.9%, core 172.260 by 206.820 um, die 176.580 by 211.140 um, frozen with the RTL | r06 synthesis, r07 floorplan |
| Floorplan and scan | pins by edge, R0 or MY macros, keep-outs, 16 chains, each region's density within the placer's 62% | every item passes; regions 49.1% to 59.1% (bus band 59.1%) | `make ci-floorplan` on the global placement of commit 70fcca5 (r07's own placement, with the earlier bus fences, has the band at 66.5%) |
| Scan shift through every chain | all 16 chains | 0 of 16 failing | `make scan-shift` on r12's final database |
| No unknown control output after reset | none | 0 of 4,524 samples | `make fourstate` |
| SRAM enables | none in idle, the model's reads and writes at quarter rate | idle 0; quarter: header macros read 576 and 832 cycles against 544 | `make enable-count` |
| SLVT share | at most 35% | 2.24% of 130,109 cells (1.85% of their area) | `make vt-share` on r12's final database |
| Idle and quarter-rate power | at most 16% and 40% of full load | 12.4% and 48.5% (quarter missed), standard cells at TT with extracted parasitics (full load 68.76 mW). Gated RTL: 10.4% and 39.4% on r13's global-route database, an estimate (about 41% with r12's top level) | `make power-ratio` on r12's final database; `scripts/power_ratio.py` on r13's |
| Static IR drop at the peak workload | at most 2.4% | 2.19% on VDD (15.3 mV) and 1.58% on VSS; own estimate 2.27% and 1.61% | sign-off and `make ir-estimate` on r12's GDS |
| Global routing overflow | none | 0 after the extra iterations, 30.6% usage, 1,092,693 um of wire (r13: 0, 1,070,664 um) | r12 global route |
| Antennas at global route | none | 0 net and 0 pin violations after global and after detailed routing | r12 |
| DRC, LVS, detailed routing | clean | LVS passes; the router ended its 24 passes with 2 violations on one clock net, which sign-off reads as 1 routing marker and 1 DRC marker (V4 spacing at (20.92, 30.30) um) | sign-off on r12's GDS |
| Slew | at most 150 ps | 114 pins over at SS, 49 at TT, 41 at FF, worst 244.9 ps at a bus input buffer (`input1394`); r11: 60, 4 and 21 | sign-off on r12's GDS |

## Open items

- The 8-term skip of dense windows (0 to 4 blocks a term) takes 1.26 times
  the stated cost at 60 cycles of memory latency, so `+test=skip` fails and
  is listed in `signoff/pending`. A cycle model met the stated cost only with
  about 192 header entries against the plan's 128, so meeting it needs two
  128x64 header macros or a stated cost that depends on memory latency, both
  changes to the plan. One and two terms meet the stated cost.
- Sign-off's mutant and coverage checks do not run while that run fails. In
  a copy of the bench without it, five mutants survived: a clock gate's test
  pin, a bank macro's write clock inverted, the fetch unit's `ar_valid` term
  in its idle condition, the unpacker's high-beat load and a stage-2 load
  condition in the fetch unit. Reading the RTL, each looks equivalent in
  function; no proof of that has run. Two coverage misses remain there:
  POSTINGS saturation at 2^32 - 1 and a delta width above 11, which the fetch
  unit clamps.
- The quarter-rate stream draws 48.5% of full-load standard-cell power
  against 40% on r12's routed block (33.36 of 68.76 mW; 48.0% in r11).
  Its surviving windows hold 48 postings a lane, 192 with four lanes, so
  that the stream runs at a quarter of the peak posting rate. At quarter
  rate the fetch unit draws 4.26 mW against 3.71 mW at full load, because
  its header evaluation is busier when three windows in four are skipped,
  the top level's clock trunk and port and hold buffers 8.42 mW, the lanes
  6.32 mW and the accumulator 3.88 mW (r12). Since then the lane, bank,
  scatter and top-k data registers load only behind their valid bits, each
  bank's touched map has a gate for each group of 16 words, the top-k beat
  loads only the banks whose scanned word was touched, and the query and
  applied-postings counters clear inside their load enables (commits
  1486714 to 25eab97). Every bench run is cycle for cycle the same, the
  enable counts are unchanged, and synthesized area rose 0.9%. On r13's
  global-route database, with the tree's clocks, the check reads 39.4%
  (accumulator 1.73 mW, lanes 5.90 mW, top level 6.15 mW at quarter rate).
  That database has fewer hold buffers than a routed run, because its
  tree's hold repair stopped after one slice, and with r12's top level the
  figure would be about 41%, so the target is not shown to be met. A
  second gate below the fetch unit's gate for its evaluation registers,
  open in 16% of quarter-rate cycles, moved the estimate on a global
  placement by 0.3 points, within its spread from one synthesis to the
  next, and is not in the RTL.
- The static drop at the peak workload passes in r11's and r12's sign-off: 2.19%
  on VDD (15.3 mV at a macro clock buffer of the north row) and 1.58% on
  VSS, with the floorplan grid's M6 and M7 straps at twice r07's density
  and the M8 and M9 mesh (1.6 um straps every 50/9 um a rail, nine feed
  points a pad). On r07's routed block it was 6.70% on VDD with r07's own
  straps and 2.79% with the mesh (r07e). pdngen laid the VSS straps of
  the mesh at no place, so the floorplan keeps two straps under each pad
  row and column and the mesh comes in on the routed block. The grid's
  extra straps take 12.5% more of M6 and M7, which global routing absorbs
  with M4 to M7 keeping 10% of their tracks in place of 15% (r09).
- Hold repair after the tree stops at its cap of 6% more instances, leaving
  misses at the FIFO macros' data inputs and on scan inputs whose chain
  neighbour sits on another clock branch (r08: 7,396 buffers, worst
  -69.2 ps). Of r08's hold buffers, 6,595 of 9,141 end on a scan input.
  The macros' clock copies arrive 35 to 70 ps after the registers' median
  at SS. The tree step now moves each macro's clock up its buffer chain as
  far as its input setup allows, orders each scan chain by clock after the
  tree, and chains buffers ahead of the repair on flop inputs more than
  25 ps short, which the repair left below zero (bus input registers and
  the gate-reset flops' scan inputs). In run r10 that took the hold slack
  below zero after repair from -37.5 ns in all (r08) to -0.57 ns, while
  the repair still reaches its cap on the 20 ps margin (run r10's record). A
  second repair ahead of global routing, on placement parasitics at a
  10 ps margin, found none below it in r10 and r11. In r11 hold was
  +4.3 ps at SS and +8.3 ps at FF after the tree, but sign-off on the
  routed block found 2 to 4 scan inputs at the start of chains short by up
  to 22.8 ps (SS), 13.5 ps (TT) and 10.3 ps (FF): the stitch wired each
  scan input port straight to its chain's first flop, and the restitch
  after the tree joined the new first flop to the port's own net and
  dropped any repair buffer, so those chains start right behind a port
  that is timed at the mean clock arrival. Five scan ports also failed
  sign-off's port buffer item. The stitch now puts a buffer behind every
  scan input and ahead of every scan output, and the restitch keeps it; a
  copy of r11's floorplan taken through placement and the tree with that
  change has every scan port on a single buffer and hold +16.7 ps (SS)
  and +11.2 ps (FF) after the tree. In r12, routed with that change, every
  scan port passes its buffer item and every scan input passes hold. Its
  sign-off finds new hold misses at TT and FF on 15 data inputs of the
  top-k beat registers (worst -19.3 ps at FF), which the repair ahead of
  global routing passed on placement parasitics. The clock skew over all
  registers is 138.8 ps at SS, and the port registers lie within 35.8 ps
  of their interface's mean at SS (27.7 ps at TT, 22.4 ps at FF; own
  check, r12; r11 had 19.4 ps).
- The header macros sit in one loop of the fetch unit. Their read data
  decides, in the same cycle, the issue choice that sets their next read
  address and enable, and the window compare behind the worst path of r09,
  r10, r11 and r12 (`rdata_out` to `look_avail`, 22 cells; -34.2 ps in
  r12's sign-off). Its depth varies from one synthesis to the next: r13's
  synthesis of the gated RTL met setup there after repair at global
  routing, and mapping the fetch unit against a period shortened by the
  macros' 240 ps read delay made it worse in one synthesis (-60 ps at
  the macro enables against +11 ps, ideal clocks). Both their inputs and
  their outputs are therefore short of setup, and the tree step cannot
  move their clock. A probe copy that drives every macro pin from a flop
  and keeps the next four headers of each term in flops met both sides in
  a synthesis of the fetch unit alone (ideal clocks, no wires), with peak
  throughput unchanged and the 8-term skip 8 cycles slower (574 cycles).
  It added 2,029 flops and about 12,400 cells to the fetch unit (44% of
  its area), and the `look_avail` update stayed 24 cells deep, so it is
  not in the RTL.
- The fetch unit reads every header of a surviving window a second time to
  build its block descriptors, where the plan turns the headers just read
  into descriptors, and the testbench model counts one read a header. At
  quarter rate this gives 32 extra read cycles on header macro 0 (window 0
  of each query) and 288 on macro 1 (the later survivors, each an odd
  header of its term), so `make enable-count` misses. A queue of 24
  header descriptors in the fetch unit met the count at quarter rate with
  every bench run cycle for cycle the same, but added 890 flops and about
  3,800 cells, took the floorplan's utilization to 53.8% against the
  frozen outline's 52 +/- 1, and still read most headers of `+test=peak`
  twice, so it is not in the RTL.
- The block is above the plan's instance ceiling (130,109 standard cells
  in r12's routed block against 100,000; 142,024 instances after the tree
  in r07). The fetch unit alone is 30,949 cells at synthesis (r11).
- Detailed routing is the longest step. In r12 it took 4 hours 54 minutes
  on twelve threads and peaked at 43.7 GB, with the router's allocator set
  to a fixed mmap threshold and eight arenas (47.0 GB with the defaults, the
  machine's whole memory). Its first four passes went over the whole block
  (37, 56, 45 and 31 minutes), and it then spent 45 minutes of passes 14 to
  24 on two violations of one clock net at the west end of the bank row,
  which it did not clear before its limit of 24 passes (the stock limit is
  64). A second `detailed_route` on a routed database, read back or in the
  same session, routes the block from its guides again (tried on the
  flow's small example design), so a stopped routing cannot be resumed.
- The ECO stage (`make eco`) stopped in its detailed routing on r07's
  block: after 43 minutes of a first pass (14,851 violations) and 43 of a
  second (3,866), the router found no access point on two scan inputs
  (DRT-1231) and the stage ended without a database. So the setup, hold,
  slew, port skew and clock slew misses of r07 stand. The stage routes the
  whole block again, which takes hours, and destroying the wires of the
  nets around such pins has not been tried.
- Sign-off's RTL comparison passes on r11's and r12's routed netlists, with 135 lane
  multiplier and divider points of 57,417 left to its random runs. It had
  failed on r07's netlist because that synthesis rebuilt the per-term
  arrays as wider words, recoded one state machine, moved two registers
  behind a table and named a merged flop after another, which
  `flow/synth.tcl` now avoids.
- Not reached at this commit: a routed run of the gated RTL, the ECO
  stage's routing, and the hand-off views of r12. The views (`make views`)
  were written from r07e's final database: GDS, abstract LEF, Liberty for
  SS, TT and FF (1,579 ports and 868 setup arcs each, read back without
  warnings), netlists, SPEF, SDC and pin order. They carry r07's timing
  misses.
- In r13 the tree's hold repair stopped after its first slice, which took
  only 0.6% off the shortfall below its margin (the loop stops below 2%),
  and the repair ahead of global routing made up the rest for 2.3% more
  area. The loop's stop rule has not been changed.
- The bus fences were resized (58% in place of 65%) after r07's floorplan,
  so the floorplan check passes on the current flow, while r07's own
  placement has the bus band at 66.5%.
- `make ci` takes about 45 minutes, most of it the flow through global
  placement.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants, coverage, flow through global placement with its checks, early sign-off, floorplan check and its self-test |
| `make bench` | `signoff run signoff/qe_engine.toml --only lock,design,bench` |
| `make mutants` | sign-off's mutation check |
| `make sim TEST=peak` | one bench run in Verilator, for debugging |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow, one database a stage under `build/flow` |
| `make coverage` | sign-off's coverage check |
| `make fourstate`, `make scan-shift`, `make enable-count`, `make clock-skew`, `make power-ratio`, `make ir-estimate`, `make vt-share` | the project's own checks, each with a self-test under `tests/` |
| `make signoff` | the flow to the GDS with the top mesh, the project's own checks, then every check of sign-off |
| `make grid` | the top mesh on the routed block, in the flow variant `grid`, then final report and GDS; sign-off reads this variant |
| `make eco` | clock, slew, hold and setup repair on the routed block with its extracted parasitics, then the top mesh, fill, final report and GDS, in the flow variant `eco` (`-D variant=eco` for sign-off); its routing stopped in r07e |
| `make views` | the hand-off views of the final database in `build/views`: GDS, abstract LEF, Liberty for SS, TT and FF (each written in its own session, from the constraints without the driving cell), netlists with and without supplies, SPEF, SDC and pin order |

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
