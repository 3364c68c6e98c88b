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

![routed block, cells by unit](runs/r13_final.png)

The block is not signed off. The RTL was frozen at commit 4465c5e with its
outline: a core of 172.260 by 206.820 um and a die of 176.580 by
211.140 um (37,283.1 um2), derived from the synthesized area at 52%
utilization and a height of 1.2 times the width (specification, Core
outline). Later RTL changes need a reason from a report, a review finding
or a failing test. The only change since is register gating in the lanes,
banks, scatter and top-k (commits 1486714 to 25eab97), for the quarter-rate
power miss, with the outline kept (52.4% at the floorplan stage).

Run r13 is the first routed run of the gated RTL (commit 25eab97), with
the flow of commit 38bc928 on twelve threads, from its own synthesis,
placement, tree and global routing (record `runs/r13_grt.rst`). Its
detailed routing took 3 hours 53 minutes and ended with no violation
after nine passes; fill, the top mesh and the GDS followed. A first
sign-off run was stopped after 28 minutes to free the machine's memory,
and a second ran to its end with SIGNOFF FAIL, whose one failure was a
stale pending row: port skew at TT, which missed in r12, passes here.
With that row removed, the clocks check alone on the same GDS
(`--only clocks`, 36 minutes) reads OPEN, its three misses all listed, so
no check of r13 fails outside `signoff/pending`. The record is
`runs/r13_route.rst`, and the figures of the second run are in
`runs/signoff.csv`. On r13's GDS sign-off passes LVS, DRC, routing, the
RTL comparison, equivalence, crossings, structure, placement, macros, the
grid, the static drop (2.19% on VDD), power, corners and parasitics. It
misses setup at SS by 5.5 ps on 6 endpoints (a bank's write data into its
macro), hold by 1.7 ps at TT on one endpoint and by 14.7 ps at FF on 15
(bank macro inputs), the slew limit on 153 pins at SS, port skew at SS on
5 registers (57.0 ps from the mean against 47.15) and clock slew at TT on
62 pins (113.0 ps against 60), and the bench's `+test=skip`, behind which
coverage, mutants and two gate-level runs stay open. The quarter-rate
power now passes at 39.80% of full load (own check on the
routed block). Figures in this file come from r13 unless they name another
run (r13e is the ECO stage's block); runs r07, r07e, r11 and r12 routed the frozen RTL of commit
4465c5e (r12's record: `runs/r12_signoff.rst`).

The ECO stage that repairs slew, hold, setup and the clock on the routed
block (`make eco`) now writes a repaired block (run r13e, record
`runs/r13e_eco.rst`, flow of commit 25e0c61 on r13's block). Its sign-off
(`-D variant=eco`) reads setup at SS -1.1 ps on 2 endpoints, hold
-2.3 ps at TT and -7.9 ps at FF, 11 slew misses at SS and none at TT or
FF, port skew within sign-off's limit at every corner, one clock pin
over its slew limit (64.5 ps), and the own clock-skew check passes there
(29.1 ps); but LVS fails
on 4 shorts that its routing left (two in the top-k, one in the
register file, one at a bus input), and the routing and DRC checks on
447 and 27 markers, mostly end-of-line and corner spacing between a
drawn wire and a held one, which the router does not check against
special wiring. So `make signoff` still reads r13's block with the top
mesh alone, whose figures follow. The router's own rule check finds
those markers on the repaired block, and the stage now ends with a round
on the nets around them and the check again (record, section Sixth
attempt); its first run was stopped by the end of a session after seven
passes (3,813 violations in the router down to 136), so no block of it
has been signed off.

On this machine (AMD EPYC, 15 cores, 47 GB) a whole run from an empty
build folder takes about six hours (r13: about an hour to global routing,
3 hours 53 minutes of detailed routing, a quarter of an hour to the GDS
with the top mesh, and 40 to 60 minutes of sign-off), so a routed run and
its sign-off need a session that starts with the run. The router holds about 40 GB, so nothing else large can
run beside it.

`LANES` is 4. The first synthesis counted 133,851 cells with eight lanes and
109,220 with four (runs r01 and r02), and four comes nearer the planned
50,000 instances, so a group of eight postings issues over two cycles.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS | worst slack at least -47 ps before routing, 0 at sign-off | -5.5 ps on 6 of 37,807 endpoints, 16.3 ps in all, a bank's write data into its macro (`u_accum/g_bank[3]`); -7.6 ps after the tree, met after repair at global route; the header macros' loop has slack. r12 (frozen RTL): -34.2 ps on 47 endpoints | sign-off on r13's GDS |
| Setup at SS, placed, ideal clock | at least -47 ps | -6.6 ps (TNS -78.8 ps); r11 -3.0 ps (TNS -25.6 ps) | r13 and r11 placement |
| Hold | 0 at sign-off | SS passes; -1.7 ps at TT on 1 endpoint and -14.7 ps at FF on 15, bank macro address and data inputs, in `func` and `shift`; every scan input passes. r12: -10.1 ps and -19.3 ps | sign-off on r13's GDS |
| Port registers against the mean clock arrival | within 30 ps at every corner | own check: 32.7 ps at SS (`u_topk/stream_last_accepted`, `res_in`, early), within 23.5 ps at TT and 18.6 ps at FF; sign-off (47.15 ps from the mean of all port registers): 57.0 ps at SS on 5 registers (`u_accum/g_bank[7].u_bank.write_score[12]`, early), TT and FF pass | `make clock-skew` and sign-off on r13's final database |
| Throughput, stated over measured cycles | at least 0.95 | 19,584 / 19,612 = 0.9986 | bench `+test=peak` |
| Skip cost, one cycle a term (two blocks a cycle) | the stated formula | 1 term 305 for 303 stated, 2 terms 315 for 322, 8 dense terms 566 for 448 (missed) | bench `+test=skip` |
| Bench on the RTL | all 12 runs pass | 11 pass, `+test=skip` fails its 8-term rate check | `make bench` |
| Mutants | 26 of 30, 14 of 20 in control | not drawn while `+test=skip` fails; 28 of 30 and 17 of 20 in a copy without that run (commit 80665c4) | `make mutants` |
| Coverage | 90% of lines and branches | not run while `+test=skip` fails; 99.84% of lines and 99.67% of branches in a copy without that run (commit 80665c4) | `make coverage` |
| Size | about 50,000 instances planned, 100,000 ceiling, sign-off's bar 1.5 times the planned cells | 109,231 cells at synthesis (107,883 before the gating), 127,890 standard cells in r13's routed block (taps and fill aside), above the ceiling | r13, r11 |
| Outline | 52% utilization, height 1.2 times width | 51.9%, core 172.260 by 206.820 um, die 176.580 by 211.140 um, frozen with the RTL | r06 synthesis, r07 floorplan |
| Floorplan and scan | pins by edge, R0 or MY macros, keep-outs, 16 chains, each region's density within the placer's 62% | every item passes; regions 49.1% to 59.1% (bus band 59.1%) | `make ci-floorplan` on the global placement of commit 70fcca5 (r07's own placement, with the earlier bus fences, has the band at 66.5%) |
| Scan shift through every chain | all 16 chains | 0 of 16 failing | `make scan-shift` on r13's final database |
| No unknown control output after reset | none | 0 of 4,524 samples | `make fourstate` |
| SRAM enables | none in idle, the model's reads and writes at quarter rate | idle 0; quarter: header macros read 576 and 832 cycles against 544 | `make enable-count` |
| SLVT share | at most 35% | 2.13% of 128,815 cells (1.75% of their area) | `make vt-share` on r13's final database |
| Idle and quarter-rate power | at most 16% and 40% of full load | 10.87% and 39.80%, standard cells at TT with extracted parasitics (full load 64.006 mW, quarter rate 25.474 mW); r12 on the frozen RTL: 12.4% and 48.5% | `make power-ratio` on r13's final database |
| Static IR drop at the peak workload | at most 2.4% | 2.19% on VDD (15.3 mV) and 1.58% on VSS; own estimate 2.27% and 1.84% | sign-off and `make ir-estimate` on r13's GDS |
| Global routing overflow | none | 0 after the extra iterations, 1,070,664 um of wire (r12: 0, 1,092,693 um) | r13 global route |
| Antennas at global route | none | 0 net and 0 pin violations after global and after detailed routing | r13 |
| DRC, LVS, detailed routing | clean | the router ended with 0 violations after 9 passes; LVS, DRC (80 of 396 windows) and routing pass | sign-off on r13's GDS |
| Slew | at most 150 ps | 153 pins over at SS, 28 at TT, 21 at FF, worst 206.1 ps at a bus output register's data input (`u_bus_pipe/east_payload[122]`); r12: 114, 49 and 41 | sign-off on r13's GDS |
| Clock slew | at most 60 ps at TT | 62 of 18,097 clock pins over, worst 113.0 ps (`u_unpack/prefix_group[27]`), ungated registers on long leaf nets; r12: 66 pins, 126.0 ps | sign-off on r13's GDS |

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
- The quarter-rate stream passes its power limit by 0.2 points on r13's
  routed block: 25.474 mW of standard-cell power, 39.80% of full load's
  64.006 mW (idle 10.87%), where r12's routed block on the frozen RTL drew
  33.36 of 68.76 mW (48.5%). Its surviving windows hold 48 postings a
  lane, 192 with four lanes, so that the stream runs at a quarter of the
  peak posting rate. The change between them is register gating: the
  lane, bank, scatter and top-k data registers load only behind their
  valid bits, each bank's touched map has a gate for each group of 16
  words, the top-k beat loads only the banks whose scanned word was
  touched, and the query and applied-postings counters clear inside their
  load enables (commits 1486714 to 25eab97). Every bench run is cycle for
  cycle the same, the enable counts are unchanged, and synthesized area
  rose 0.9%. The margin is small: on the ECO stage's repaired block (r13e, 656
  buffers added) it read 39.84% (idle 10.89%). A second gate below the fetch unit's
  gate for its evaluation registers, open in 16% of quarter-rate cycles,
  moved an estimate on a global placement by 0.3 points, within its spread
  from one synthesis to the next, and is not in the RTL.
- The static drop at the peak workload passes in r11's, r12's and r13's sign-off:
  2.19% on VDD (15.3 mV in r13) and 1.58% on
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
  global routing passed on placement parasitics. In r13, on the gated
  RTL, hold misses at TT on one lane divider input (-1.7 ps) and at FF on
  15 bank macro inputs (worst -14.7 ps). The clock skew over all
  registers is 154.4 ps at SS, and the port registers lie within 32.7 ps
  of their interface's mean at SS (23.5 ps at TT, 18.6 ps at FF; own
  check, r13; r12 had 35.8 ps, r11 19.4 ps).
- The header macros sit in one loop of the fetch unit. Their read data
  decides, in the same cycle, the issue choice that sets their next read
  address and enable, and the window compare behind the worst path of r09,
  r10, r11 and r12 (`rdata_out` to `look_avail`, 22 cells; -34.2 ps in
  r12's sign-off). Its depth varies from one synthesis to the next: r13's
  synthesis of the gated RTL has slack there on the routed block, and
  mapping the fetch unit against a period shortened by the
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
- The block is above the plan's instance ceiling (127,890 standard cells
  in r13's routed block against 100,000, 130,109 in r12's; 142,024 instances after the tree
  in r07). The fetch unit alone is 30,949 cells at synthesis (r11).
- Detailed routing is the longest step. In r13 it took 3 hours 53
  minutes on twelve threads and peaked at 42.2 GB, and ended with no
  violation after nine passes (40,607, 6,275, 4,923, 387, 79, 26, 9, 9,
  0); its first four passes went over the whole block (42, 58, 42 and 25
  minutes). The router's allocator is set to a fixed mmap threshold and
  eight arenas (47.0 GB with the defaults, the machine's whole memory). In
  r12, on the frozen RTL, it took 4 hours 54 minutes and kept two
  violations of one clock net from its 14th pass to its limit of 24; the
  flow keeps that limit, and r13 ran with 14 on the command line. A second
  `detailed_route` on a routed database, read back or in the same
  session, routes the block from its guides again (tried on the flow's
  small example design), so a stopped routing cannot be resumed.
- The ECO stage (`make eco`) writes a repaired block, whose routing
  leaves shorts. Its routing holds every routed net that the repair left
  alone as special wiring of its own shapes, draws the touched nets and
  the nets near the changed cells, then puts the held wires back and
  runs a second round on the nets that the router's report names. On
  r13 (run r13e) the repair added 178 slew buffers and 478 hold buffers
  at a 10 ps margin, and buffered 11 port registers; its first round
  routed 4,799 nets in 44 minutes (35.7 GB) to one short, and its second
  round, 308 nets in 29 minutes (9.7 GB), ended with two. Sign-off then
  found 4 shorts (the two of the router's report, `bus_in[333]` to a hold
  chain net and `u_regs/_06027_` to `u_regs/_06831_`), so LVS fails and
  the block is not taken for sign-off; its routing and DRC checks fail
  too, on 447 and 27 markers (corner spacing, end-of-line keep-out and
  spacing, metal spacing on M2 to M5), mostly between a drawn wire and a
  held one, which the router left unchecked against special wiring, so
  holding wires that way does not give a clean block. On the same block setup at SS is
  -1.1 ps on 2 endpoints, hold -2.3 ps at TT and -7.9 ps at FF on 6
  (`u_unpack/win_end_postings[7]` to `u_accum/pending_postings[7]`),
  slew 11 pins at SS, the own clock-skew check passes at 29.1 ps, and
  the quarter-rate power reads 39.84% of full load (idle 10.89%). Earlier
  attempts stopped on DRT-1231, a crash in the router's write of access
  points, and a release that drew 205,676 patches at the origin; each
  cause is removed (record `runs/r13e_eco.rst`). The stage now runs the
  router's own rule check (`drt::check_drc`, in four strips, as the
  whole block went over the machine's memory) on the released block,
  which found 2,129 violations there, and a third round that keeps every
  net within 2 um of them regular with its wire and holds the rest, so
  that the router checks all its rules between them, and the check
  again after it (section Sixth attempt of the record). A routing of the
  whole released block with no wire held took 43 minutes a pass and
  stopped in its third pass on DRT-1231. The third round's first run (on
  59,088 nets kept regular, 70,725 held) spent 85 minutes in the
  router's first three passes, which it runs as incremental ones when
  nets have wires and which fixed nothing, then went from 3,813
  violations to 136 in four more passes of 35, 23, 18 and 15 minutes,
  and was stopped by the end of the session in its eighth pass. Not done:
  that round to the end, driving the router pass by pass so that its
  fixing passes start at once, a block of it signed off, and a repair
  that sees the wires of the nets it makes.
- Sign-off's RTL comparison passes on r11's, r12's and r13's routed netlists, with 135 (r12) and 136 (r13) lane
  multiplier and divider points of 57,417 left to its random runs. It had
  failed on r07's netlist because that synthesis rebuilt the per-term
  arrays as wider words, recoded one state machine, moved two registers
  behind a table and named a merged flop after another, which
  `flow/synth.tcl` now avoids.
- Not reached at this commit: a repaired block without shorts. The
  hand-off views (`make views`, 4 minutes with four jobs) were written
  from r13's final database with the top mesh, the block that sign-off
  reads: GDS, abstract LEF, Liberty for SS, TT and FF, each in its own
  session (1,579 ports, 868 setup and 865 hold arcs each, read back
  without warnings; `res_valid` leaves the clock pin after 828, 606 and
  477 ps at the smallest load), netlists with and without supplies,
  SPEF, SDC and pin order. They carry r13's listed misses. No views of
  r13e were written.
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
| `make eco` | clock, slew, hold and setup repair on the routed block with its extracted parasitics, then the top mesh, fill, final report and GDS, in the flow variant `eco` (`-D variant=eco` for sign-off); the touched nets are routed with every other wire held, then a second round on the router's leftover violations, the router's rule check in four strips, and a third round on the nets within 2 um of its violations, the check run again after it; on r13 (r13e) the first two rounds wrote a block with 4 shorts, which sign-off does not read |
| `make eco-report` | the repaired block's summary of paths and its layout picture |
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
