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

![routed block, cells by unit](runs/r07_final.png)

The block is not signed off. The RTL is frozen at commit 4465c5e with its
outline: a core of 172.260 by 206.820 um and a die of 176.580 by
211.140 um (37,283.1 um2), derived from the synthesized area at 52%
utilization and a height of 1.2 times the width (specification, Core
outline). Later RTL changes need a reason from a report, a review finding
or a failing test.

Run r07 took that RTL from an empty build folder through synthesis, the
floorplan, placement, the clock tree, global routing (0 overflow, setup
+0.1 ps at SS after repair), detailed routing, which ended with 0
violations and 0 antenna violations after 8 passes and 4 hours 40 minutes
on twelve threads, fill and the GDS. Run r07e replaced the M8 and M9
straps of that routed block by a denser mesh (`make grid`), which is the
GDS that sign-off now reads. Sign-off on it passes DRC, LVS, equivalence,
crossings, the grid, routing and power. It misses setup at SS by 68.2 ps
on 18 endpoints, hold at FF by 3.5 ps on one, the slew limit on 179 pins
at SS, port skew at SS on 5 registers, the clock slew limit at TT on 32
pins and the IR limit on VDD (2.79%, from 6.70% in r07), all as r07 did
apart from the drop, which now passes on VSS.
Its RTL comparison fails on 930 registers that r07's synthesis renamed,
which the synthesis script now avoids. A first run's verdict was SIGNOFF
FAIL only because the VSS drop now passed while `signoff/pending` still
listed it. With that row removed, a second run on the same GDS at commit
3901b51 gave SIGNOFF OPEN: every miss stands in `signoff/pending`, and the
run's figures are recorded in `runs/signoff.csv`.
The ECO stage that repairs slew, hold, setup and the clock on the routed
block (`make eco`) ran in r07e and stopped in its detailed routing. Open
items stand in `signoff/pending` and in the list below. Figures come from
commit 4465c5e's RTL, in runs r06, r07 and r07e and the bench, as each row
says. The flow at the head of the repository differs from r07's in its
synthesis script, floorplan grid, global-route layer adjustments and clock
tree step. Run r09 took the synthesis and grid through global routing (0
overflow, setup -57.0 ps at SS) into detailed routing, which had not
finished at this commit (see below). The tree step's changes, which move the macros' clocks and
order the scan chains by clock after the tree, were taken to global
routing in run r10 (hold +12.3 ps after the tree against r08's -68.2 ps,
0 overflow, setup -55.7 ps at SS). Its detailed routing converged, unlike
r09's, to one violation after 14 passes, kept it through pass 18, and had not finished at this
commit, so r10 has no GDS or sign-off yet.

`LANES` is 4. The first synthesis counted 133,851 cells with eight lanes and
109,220 with four (runs r01 and r02), and four comes nearer the planned
50,000 instances, so a group of eight postings issues over two cycles.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS | worst slack at least -47 ps before routing, 0 at sign-off | -69.0 ps routed with the top mesh, 19 of 37,749 endpoints, 435 ps in all (AXI read-data registers into the header macros' write data), -68.2 ps on 18 before it; FF met. Before routing: -0.4 ps after the tree, +0.1 ps after setup repair at global route | sign-off on r07e's and r07's GDS |
| Setup at SS, placed, ideal clock | at least -47 ps | -5.4 ps (TNS -79 ps) | r07 placement |
| Hold | 0 at sign-off | -3.5 ps at FF routed, one FIFO macro data input, in `func` and `shift`; SS met | sign-off on r07e's GDS |
| Port registers against the mean clock arrival | within 30 ps at every corner | 68.7 ps at SS (`axi_*` north, 168 of 305 beyond 30 ps; one `bus_out` register 31.2 ps), 44.4 ps at TT, within 30 ps at FF; sign-off's 47.15 ps missed by 5 registers at SS | `make clock-skew` and sign-off on r07e's final database |
| Throughput, stated over measured cycles | at least 0.95 | 19,584 / 19,612 = 0.9986 | bench `+test=peak` |
| Skip cost, one cycle a term (two blocks a cycle) | the stated formula | 1 term 305 for 303 stated, 2 terms 315 for 322, 8 dense terms 566 for 448 (missed) | bench `+test=skip` |
| Bench on the RTL | all 12 runs pass | 11 pass, `+test=skip` fails its 8-term rate check | `make bench` |
| Mutants | 26 of 30, 14 of 20 in control | not drawn while `+test=skip` fails; 28 of 30 and 17 of 20 in a copy without that run (commit 80665c4) | `make mutants` |
| Coverage | 90% of lines and branches | not run while `+test=skip` fails; 99.84% of lines and 99.67% of branches in a copy without that run (commit 80665c4) | `make coverage` |
| Size | about 50,000 instances planned, 100,000 ceiling, sign-off's bar 1.5 times the planned cells | 107,630 cells at synthesis, 139,021 standard cells routed (taps and fill aside), 275,037 instances with fill (above the ceiling) | r07 |
| Outline | 52% utilization, height 1.2 times width | 51.9%, core 172.260 by 206.820 um, die 176.580 by 211.140 um, frozen with the RTL | r06 synthesis, r07 floorplan |
| Floorplan and scan | pins by edge, R0 or MY macros, keep-outs, 16 chains, each region's density within the placer's 62% | every item passes; regions 49.1% to 59.1% (bus band 59.1%) | `make ci-floorplan` on the global placement of commit 70fcca5 (r07's own placement, with the earlier bus fences, has the band at 66.5%) |
| Scan shift through every chain | all 16 chains | 0 of 16 failing | `make scan-shift` on r07's final database |
| No unknown control output after reset | none | 0 of 4,524 samples | `make fourstate` |
| SRAM enables | none in idle, the model's reads and writes at quarter rate | idle 0; quarter: header macros read 576 and 832 cycles against 544 | `make enable-count` |
| SLVT share | at most 35% | 1.24% of 139,946 cells (1.09% of their area) | `make vt-share` on r07's final database |
| Idle and quarter-rate power | at most 16% and 40% of full load | 9.9% and 49.0% (quarter missed), standard cells at TT with extracted parasitics (full load 69.3 mW) | `make power-ratio` on r07e's final database |
| Static IR drop at the peak workload | at most 2.4% | 2.79% on VDD at header macro 0 (missed), VSS passes; 6.70% and 4.68% with r07's own straps; own estimate 2.86% and 2.25% | sign-off and `make ir-estimate` on r07e's GDS |
| Global routing overflow | none | 0 after 7 extra iterations, 29.5% usage, 1,070,872 um of wire | r07 global route |
| Antennas at global route | none | 0 net and 0 pin violations after global routing | r07 global route |
| DRC, LVS, detailed routing | clean | DRC passes (80 of 396 windows, sign-off's sample) and LVS passes on r07's and r07e's GDS; 0 violations in the detailed router after 8 passes, 0 antenna violations | sign-off on r07e's GDS |
| Slew | at most 150 ps | 167 pins over at SS, worst 257.9 ps in the fetch unit; 11 at TT, 6 at FF (179, 12 and 7 in r07) | sign-off on r07e's GDS |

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
- The quarter-rate stream draws 49.0% of full-load standard-cell power
  against 40% (33.96 of 69.29 mW on r07e's final database). Its surviving
  windows now hold 48 postings a lane, 192 with four lanes, so that the
  stream runs at a quarter of the peak posting rate. The earlier stream
  followed the eight-lane figure of 384 postings, kept the four lanes busy
  in 37% of cycles and read 57.3%. At quarter rate the fetch unit draws
  6.20 mW against 4.79 mW at full load. Its gate is open in 91% of
  quarter-rate cycles and 97% at full load, so the difference lies in its
  header evaluation, which is busier when three windows in four are skipped.
  The top level's clock trunk and port and hold buffers draw 6.88 mW, the
  lanes 6.37 mW and the accumulator 3.85 mW. In a simulation copy of the
  RTL with the earlier stream, gating each bank's touched map and update
  registers, loading lane and scatter data registers only behind their
  valid bits and stopping the fetch unit's refill turn took the estimate
  from 57% to about 52%. A second copy with the committed stream added a
  gate below the fetch unit's gate (open in 46% of quarter-rate cycles
  against 91%), a touched-map gate for each bank, lane, scatter and top-k
  data registers loaded only behind their valid bits, and clears moved
  inside the enables of the counters that synthesis did not gate because
  their reset overrode the enable. Every bench run was cycle for cycle the
  same, area rose 0.6%, and the estimate fell to about 40.6% (39 to 43% by
  the way gates below gates are counted), from synthesized netlists scaled
  to r07e's routed figures with the top level held. Three of its load
  enables start at the header macros' read data and the new fetch gate
  takes `axi_rvalid` into its enable, so its clock-gate enable paths need a
  run of the flow before the change is taken. None of it is in the RTL.
- The static drop on r07's routed block was 6.70% on VDD in sign-off,
  against 2.4%, worst at the north macro row beyond the last VDD pad row.
  The mesh of r07e (1.6 um M8 and M9 straps every 50/9 um a rail, nine
  feed points a pad) takes it to 2.79% on VDD in
  sign-off and VSS passes. Copies of that block with the
  M6 and M7 straps at twice their density gave 2.29% in the own estimate,
  so the floorplan grid now has them so (run r07e's record). The first
  run of that grid, r08, ended its global routing with 18 tracks of
  overflow at the west end of the bank row, since the straps take 12.5%
  more of M6 and M7. With M4 to M7 keeping 10% of their tracks in place of
  15%, r09 cleared it after 9 extra iterations. The drop on that grid has
  not been read in sign-off. pdngen laid the VSS straps of
  the mesh at no place, so the floorplan keeps two straps under each pad
  row and column and the mesh comes in on the routed block.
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
  10 ps margin, takes every endpoint to +10 ps (r07). The clock skew over
  all registers is 150 ps at SS, and the port registers of `axi_*` lie up
  to 64 ps from the mean against 30 ps (r07).
- The header macros sit in one loop of the fetch unit. Their read data
  decides, in the same cycle, the issue choice that sets their next read
  address and enable, and the window compare behind the worst path of r09
  and r10 (`rdata_out` to `look_avail`, 22 cells). Both their inputs and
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
  header of its term). A simulation copy without the second read gave the
  same results one cycle a query sooner, so the cost is read energy. The
  RTL is frozen, so this stays a listed miss.
- The block is above the plan's instance ceiling (142,024 after the tree
  in r07 against 100,000). The fetch unit alone is 30,662 cells.
- Detailed routing is the longest step. In r07 it took 4 hours 40 minutes
  on twelve threads and peaked at 44.1 GB, with the router's allocator set
  to a fixed mmap threshold and eight arenas (47.0 GB with the defaults, the
  machine's whole memory). The third and later passes were short, so most
  of the time goes to the first three passes over the whole block. For that
  run 24 GB of swap was added on this machine as a guard; it was not used.
- The ECO stage (`make eco`) stopped in its detailed routing on r07's
  block: after 43 minutes of a first pass (14,851 violations) and 43 of a
  second (3,866), the router found no access point on two scan inputs
  (DRT-1231) and the stage ended without a database. So the setup, hold,
  slew, port skew and clock slew misses of r07 stand. The stage routes the
  whole block again, which takes hours, and destroying the wires of the
  nets around such pins has not been tried.
- Sign-off's RTL comparison fails on r07's netlist because its synthesis
  rebuilt the per-term arrays as wider words, recoded one state machine,
  moved two registers behind a table and named a merged flop after
  another. `flow/synth.tcl` now avoids all four, and the comparison of a
  netlist synthesized so passes its registers and macros items, with 135
  lane multiplier and divider points left to its random runs. Five RTL
  registers have no partner in that netlist, since no output depends on
  them (`u_fetch.refill_free[1:0]` and the unpacker's `first_cycle` of
  posting 6), which the comparison notes without failing.
- Not reached at this commit: a routed and signed-off run of the current
  flow and the ECO stage's routing. Run r09 (the tree step before r10's
  changes) stopped in detailed routing with 1,527 violations after six
  passes, most at x 0 to 20 um and y 20 to 60 um, where the bus pins
  enter. Run r10, with the current tree step, came down to one violation
  after 14 passes (42,804, 7,635, 5,859, 757, 345 and 132 after the first
  six, against r07's 40,067, 6,215, 4,879, 301, 47 and 4) and was still
  in its nineteenth pass, still on that violation, when this commit was made. The hand-off views (`make views`) were written from
  r07e's final database: GDS, abstract LEF, Liberty for SS, TT and FF
  (1,579 ports and 868 setup arcs each, read back without warnings),
  netlists, SPEF, SDC and pin order. They carry r07's timing misses.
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
