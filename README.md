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

![placed block](runs/r04_place.png)

The block is not signed off. The RTL, the testbench with its reference
model, the constraints and the flow through detailed placement are in place,
and the full-size design is placed on its designed floorplan at 943 ps within
the placement target (run r04). Clock tree, routing, GDS, power, IR drop and
the full sign-off run have not run yet. Open items stand in `signoff/pending`
and in the table below. Figures come from commit 99a4735 unless a row says
otherwise.

`LANES` is 4. The first synthesis counted 133,851 cells with eight lanes and
109,220 with four (runs r01 and r02), and four comes nearer the planned
50,000 instances, so a group of eight postings issues over two cycles.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock at SS, placed, ideal clock | worst setup slack at least -47 ps at placement, 0 at sign-off | -3.8 ps setup (TNS -4.6 ps), FF +212 ps | r04 placement |
| Hold at FF, placed, ideal clock | 0 at sign-off | -15.1 ps before hold repair | r04 placement |
| Throughput, stated over measured cycles | at least 0.95 | 19,584 / 19,612 = 0.9986 | bench `+test=peak` |
| Skip cost, one cycle a term (two blocks a cycle) | the stated formula | 1 term 305 for 303 stated, 2 terms 289 for 322, 8 dense terms 624 for 448 (missed) | bench `+test=skip` |
| Bench on the RTL | all 12 runs pass | 11 pass, `+test=skip` fails its 8-term rate check | `make bench` |
| Mutants | 26 of 30, 14 of 20 in control | not drawn while `+test=skip` fails | `make mutants` |
| Size | about 50,000 instances planned, 100,000 ceiling | 107,329 cells at synthesis, 117,036 instances placed (above the ceiling) | r04 |
| Outline | 52% utilization, height 1.2 times width | 52.0%, 171.99 by 206.55 um core (not frozen yet) | r04 floorplan |
| Floorplan and scan | pins by edge, R0 or MY macros, keep-outs, 16 chains | every item of the floorplan check passes | `scripts/check_floorplan.py` on r03 and on r04's legalized global placement |
| SLVT share | at most 35% | 0.2% | r04 placement |
| Idle and quarter-rate power | at most 16% and 40% of full load | not measured (the specification's estimate was made for eight lanes) | not run |
| Static IR drop at the peak workload | at most 2.4% | not run | not run |
| DRC, LVS, antennas, routing | clean | not run | not run |

## Open items

- The 8-term skip of dense windows (0 to 4 blocks a term) takes 1.39 times
  the stated cost at 60 cycles of memory latency, so `+test=skip` fails and
  is listed in `signoff/pending`. One and two terms meet the stated cost.
- Sign-off's mutant check draws nothing while that run fails. A probe run on
  a copy of the bench without `+test=skip` (not a sign-off figure) caught 25
  of 30 mutants over all modules, one short of the bar, and passed the control
  draw. Its survivors were a tie compare in the top-k list, a clock gate's
  test pin (now held by `[[inserted]]`), a macro write clock inverted, two
  term-index constants in the fetch unit, the fetch unit's idle term and the
  unpacker's high-beat load. They need better tests.
- The testbench model counts each block header as read once, while the fetch
  unit reads a surviving window's headers a second time. The enable-count
  comparison on the netlist has not run.
- The block is above the plan's instance ceiling (117,036 placed against
  100,000). The fetch unit alone is 30,000 cells against 3,500 planned.
- Placement slack is within 5 ps of zero on several paths before the clock
  tree and routing.
- Not run yet: clock tree, hold repair, routing, GDS, the whole `make signoff`,
  power of the three workloads, the IR estimate, gate-level simulation,
  coverage, the four-state Icarus run and the scan shift simulation. The
  outline is not frozen.
- `make ci` takes about an hour, most of it the flow through global placement.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants, flow through global placement with its checks, early sign-off, floorplan check and its self-test |
| `make bench` | `signoff run signoff/qe_engine.toml --only lock,design,bench` |
| `make mutants` | sign-off's mutation check |
| `make sim TEST=peak` | one bench run in Verilator, for debugging |
| `make synth`, `make floorplan`, `make place` | the flow, one database a stage under `build/flow` |
| `make signoff` | every check of sign-off |

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with its ASAP7 platform in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5, KLayout and
Python 3. `build/` may be a link to a cache folder; every result is rebuilt
from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module a file; `qe_pkg.sv` first |
| `macros/` | simulation models of the two `fakeregfile` macros (the kit's have other ports) |
| `tb/` | the self-checking testbench, its reference model, and a clock-gate cell model for own runs |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | OpenROAD-flow-scripts settings and the project's hooks |
| `scripts/`, `tests/` | the floorplan and scan check, its self-test and the damaged cases it uses |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface and design review |
| `runs/` | the run table and the records of runs that decided something |
