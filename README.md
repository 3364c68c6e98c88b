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
or a failing test. The clock gating has changed since, for the quarter-rate
power miss (see the open items), with the outline kept.

Run r11 took that RTL from an empty build folder on a new machine through
every stage of the current flow (commit 4dc81f7) and through sign-off in
one working session, all on twelve threads: synthesis, floorplan,
placement, the clock tree and global routing in 67 minutes (0 overflow,
setup -48.0 ps at SS after repair), then detailed routing, which was
stopped by its pass limit after two passes (1 hour 42 minutes, 6,688
violations left) so that fill, the top mesh, the GDS and sign-off (46
minutes) fitted in the same session. Its sign-off passes the RTL
comparison, equivalence, crossings, structure, placement, macros, the
grid, the static drop (VDD 2.19%, VSS 1.58%), power, corners,
parasitics, constraints and exceptions. It misses setup at SS by 32.5 ps
on 43 endpoints (the header macros' loop), hold by up to 22.8 ps on scan
inputs at the start of chains and a buffer on five scan ports (a stitch
defect, mended in the flow since and checked through the tree on a copy),
the slew limit, port skew on two registers at SS and clock slew at TT,
and, because its routing is unfinished, routing, DRC and LVS. With
`signoff/pending` brought up to date, its second run on the same GDS gave
SIGNOFF OPEN (18 checks passed, every miss on the pending list); the figures are in `runs/signoff.csv` and the run's
record is `runs/r11_signoff.rst`. Figures in this file come from
the RTL of commit 4465c5e, in runs r07, r07e and r11 and the bench, as
each row says. r11 ran the flow of commit 4dc81f7; the head of the
repository adds a buffer on every scan port (commit 38bc928), which has
been taken through placement and the tree but not routed or signed off.

Run r07, with the same RTL and an earlier flow, is the only block routed
to the end: 0 violations after 8 passes and 4 hours 40 minutes of
detailed routing on twelve threads on an earlier machine. Run r07e laid a
denser M8 and M9 mesh on it, and sign-off on that GDS passed DRC and LVS
but missed setup by 69.0 ps, hold by 3.5 ps at FF, slew, port skew, clock
slew and the drop on VDD (2.79%). On r11's machine a whole run of the
current flow takes about six hours, three and a half of them in detailed
routing, so a finished routing and its sign-off need a session that
starts with the run, or databases kept from an earlier one. The ECO stage
that repairs slew, hold, setup and the clock on the routed block (`make
eco`) routes the whole block again and has not completed on any block.

`LANES` is 4. The first synthesis counted 133,851 cells with eight lanes and
109,220 with four (runs r01 and r02), and four comes nearer the planned
50,000 instances, so a group of eight postings issues over two cycles.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS | worst slack at least -47 ps before routing, 0 at sign-off | -32.5 ps on 43 of 37,673 endpoints, 698 ps in all, header macro 1's read data into the fetch unit's look-ahead count; -48.1 ps after the tree and -48.0 ps after repair at global route (missed before routing too). r07e: -69.0 ps on 19 | sign-off on r11's GDS (routing unfinished) |
| Setup at SS, placed, ideal clock | at least -47 ps | -3.0 ps (TNS -25.6 ps) | r11 placement |
| Hold | 0 at sign-off | -22.8 ps at SS, -13.5 ps at TT, -10.3 ps at FF, 2 to 4 scan inputs at chain starts, in `func` and `shift` (stitch defect, fixed in the flow since, not yet routed); r07e: -3.5 ps at FF | sign-off on r11's GDS |
| Port registers against the mean clock arrival | within 30 ps at every corner | own check: within 19.4 ps at SS, TT and FF for every interface; sign-off's 47.15 ps missed by 2 of 1,531 registers at SS (66.6 ps, `u_unpack/coarse_group[14]`) | `make clock-skew` and sign-off on r11's final database |
| Throughput, stated over measured cycles | at least 0.95 | 19,584 / 19,612 = 0.9986 | bench `+test=peak` |
| Skip cost, one cycle a term (two blocks a cycle) | the stated formula | 1 term 305 for 303 stated, 2 terms 315 for 322, 8 dense terms 566 for 448 (missed) | bench `+test=skip` |
| Bench on the RTL | all 12 runs pass | 11 pass, `+test=skip` fails its 8-term rate check | `make bench` |
| Mutants | 26 of 30, 14 of 20 in control | not drawn while `+test=skip` fails; 28 of 30 and 17 of 20 in a copy without that run (commit 80665c4) | `make mutants` |
| Coverage | 90% of lines and branches | not run while `+test=skip` fails; 99.84% of lines and 99.67% of branches in a copy without that run (commit 80665c4) | `make coverage` |
| Size | about 50,000 instances planned, 100,000 ceiling, sign-off's bar 1.5 times the planned cells | 107,884 cells at synthesis, 128,922 standard cells placed after the tree and routing repairs (taps and fill aside), above the ceiling | r11 |
| Outline | 52% utilization, height 1.2 times width | 51.9%, core 172.260 by 206.820 um, die 176.580 by 211.140 um, frozen with the RTL | r06 synthesis, r07 floorplan |
| Floorplan and scan | pins by edge, R0 or MY macros, keep-outs, 16 chains, each region's density within the placer's 62% | every item passes; regions 49.1% to 59.1% (bus band 59.1%) | `make ci-floorplan` on the global placement of commit 70fcca5 (r07's own placement, with the earlier bus fences, has the band at 66.5%) |
| Scan shift through every chain | all 16 chains | 0 of 16 failing | `make scan-shift` on r11's final database |
| No unknown control output after reset | none | 0 of 4,524 samples | `make fourstate` |
| SRAM enables | none in idle, the model's reads and writes at quarter rate | idle 0; quarter: header macros read 576 and 832 cycles against 544 | `make enable-count` |
| SLVT share | at most 35% | 1.93% of 128,922 cells (1.56% of their area) | `make vt-share` on r11's final database |
| Idle and quarter-rate power | at most 16% and 40% of full load | 11.6% and 48.0% (quarter missed), standard cells at TT with extracted parasitics (full load 68.1 mW); r07e: 9.9% and 49.0% | `make power-ratio` on r11's final database |
| Static IR drop at the peak workload | at most 2.4% | 2.19% on VDD (15.3 mV at `clkbuf_macro_9`) and 1.58% on VSS with the floorplan's denser M6 and M7 straps; own estimate 2.27% and 1.61%. r07e: 2.79% on VDD | sign-off and `make ir-estimate` on r11's GDS |
| Global routing overflow | none | 0 after 6 extra iterations, 30.1% usage, 1,073,772 um of wire | r11 global route |
| Antennas at global route | none | 0 net and 0 pin violations after global and after detailed routing | r11 |
| DRC, LVS, detailed routing | clean | r11, routing stopped after two passes: 6,688 violations in the router, DRC 169 markers in 80 of 396 windows, LVS 348 shorts (missed). r07, routed to the end: 0 violations after 8 passes; DRC and LVS passed on r07e's GDS | sign-off on r11's and r07e's GDS |
| Slew | at most 150 ps | 60 pins over at SS, 4 at TT, 21 at FF, worst 198.2 ps at `scan_out[15]`; r07e: 167, 11 and 6 | sign-off on r11's GDS |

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
- The quarter-rate stream draws 48.0% of full-load standard-cell power
  against 40% (32.70 of 68.11 mW on r11's final database; 49.0% on
  r07e's). Its surviving windows hold 48 postings a lane, 192 with four
  lanes, so that the stream runs at a quarter of the peak posting rate.
  The earlier stream followed the eight-lane figure of 384 postings, kept
  the four lanes busy in 37% of cycles and read 57.3%. At quarter rate the
  fetch unit draws 4.23 mW against 3.68 mW at full load (r11). On r07e its
  gate was open in 91% of quarter-rate cycles and 97% at full load, so the
  difference lies in its header evaluation, which is busier when three
  windows in four are skipped.
  The top level's clock trunk and port and hold buffers draw 7.79 mW, the
  lanes 6.32 mW and the accumulator 3.87 mW (r11). Since r11 the lane,
  bank, scatter and top-k data registers load only behind their valid
  bits, each bank's touched map has a gate for each group of 16 words, the
  top-k beat loads only the banks whose scanned word was touched, and the
  query and applied-postings counters clear inside their load enables
  (commits 1486714 to 25eab97). Every bench run is cycle for cycle the
  same, the enable counts are unchanged, and synthesized area rose 0.9%
  (17,810.7 to 17,969.2 um2, 18,111 flops). `power_ratio.py` on the
  synthesized netlist reads 36.0% before and 30.9% after, and on the
  global placement (`make gp`) 38.5% and 33.9%, with idle at 4.5% and 4.3%,
  and 7.8% and 7.5%. These netlists have no clock tree, and OpenSTA caps a
  pin's toggle rate at one transition a slew, so on the unbuffered clock
  nets of large register groups it counts as few as half the clock edges.
  The split groups therefore read higher at full load than before, and so
  do the bank macros, whose clock activity is the same in the trace. The
  routed figure of this RTL is not known. A gate below the fetch unit's
  gate (open in 46% of quarter-rate cycles against 91% in a simulation
  copy) is not in the RTL. It takes `axi_rvalid` into its enable and three
  of its load enables start at the header macros' read data, so its enable
  paths need a run of the flow first.
- The static drop at the peak workload passes in r11's sign-off: 2.19%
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
  and +11.2 ps (FF) after the tree. That change has not been routed or
  signed off. The clock skew over all registers is 128.7 ps at SS, and the
  port registers lie within 19.4 ps of their interface's mean at every
  corner (own check, r11).
- The header macros sit in one loop of the fetch unit. Their read data
  decides, in the same cycle, the issue choice that sets their next read
  address and enable, and the window compare behind the worst path of r09,
  r10 and r11 (`rdata_out` to `look_avail`, 22 cells; -32.5 ps in r11's
  sign-off). Both their inputs and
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
- The block is above the plan's instance ceiling (128,922 standard cells
  in r11's routed block against 100,000; 142,024 instances after the tree
  in r07). The fetch unit alone is 30,949 cells at synthesis (r11).
- Detailed routing is the longest step. In r07 it took 4 hours 40 minutes
  on twelve threads and peaked at 44.1 GB, with the router's allocator set
  to a fixed mmap threshold and eight arenas (47.0 GB with the defaults, the
  machine's whole memory). The first three passes go over the whole
  block; the later ones are short. On r11's machine the first two passes
  took 37 and 54 minutes (peak 41.9 GB), against r10's 53 and 70 on the
  earlier machine, so the whole routing would take about three and a half
  hours there and a whole run about six. The router now stops after 24
  passes in place of the stock 64, since r10 held one violation from pass
  14 to pass 19 at 6 to 11 minutes a pass. A second `detailed_route` on a
  routed database, read back or in the same session, routes the block
  from its guides again (tried on the flow's small example design), so a
  stopped routing cannot be resumed.
- The ECO stage (`make eco`) stopped in its detailed routing on r07's
  block: after 43 minutes of a first pass (14,851 violations) and 43 of a
  second (3,866), the router found no access point on two scan inputs
  (DRT-1231) and the stage ended without a database. So the setup, hold,
  slew, port skew and clock slew misses of r07 stand. The stage routes the
  whole block again, which takes hours, and destroying the wires of the
  nets around such pins has not been tried.
- Sign-off's RTL comparison passes on r11's routed netlist, with 135 lane
  multiplier and divider points of 57,417 left to its random runs. It had
  failed on r07's netlist because that synthesis rebuilt the per-term
  arrays as wider words, recoded one state machine, moved two registers
  behind a table and named a merged flop after another, which
  `flow/synth.tcl` now avoids.
- Not reached at this commit: a finished routing and sign-off of the
  current flow, and the ECO stage's routing. Run r10, with the current
  tree step, came down to one violation after 14 passes (42,804, 7,635,
  5,859, 757, 345 and 132 after the first six, against r07's 40,067,
  6,215, 4,879, 301, 47 and 4) and was stopped with its session in the
  nineteenth pass; run r11 stopped after two passes by design. The
  hand-off views (`make views`) were written from r07e's final database:
  GDS, abstract LEF, Liberty for SS, TT and FF (1,579 ports and 868 setup
  arcs each, read back without warnings), netlists, SPEF, SDC and pin
  order. They carry r07's timing misses.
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
