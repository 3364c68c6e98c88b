r13e: repair of r13's routed block, routing with the other wires held
=====================================================================

Run r13e is the ECO stage (``make eco``) on r13's routed block, in the
same build folder, tried six times: a first repair and routing on six
threads, stopped by the machine's memory; a second on ten threads,
stopped by a router error (DRT-1231); a third whose routing reached no
violation and then crashed while writing; a fourth that wrote a repaired
block whose sign-off failed on its own copy of the held wires and on
slow buffers; a fifth with both causes removed, whose block failed LVS,
routing and DRC on wires drawn beside held ones (section Fifth attempt);
and a sixth that takes the fifth's block through the router's own check
and a round on its violations (section Sixth attempt).

Why the routing changed
-----------------------

The router takes every regular net of a block as its own. In r07e it
drew the touched nets of a repair by passing over the whole block as in a
first routing, 43 minutes a pass, and did not finish. The stage now
routes in three steps:

- ``flow/eco.tcl`` makes the repair, legalizes the new and resized cells
  with every other cell locked, removes the wires of the touched nets,
  routes them globally, fills the rows again and writes the edited block,
  the touched nets and the new, moved or resized cells. A cell swapped for
  another threshold voltage of the same cell keeps its layout and its
  nets' wires, and a cell that stays in place with one pin moved to
  another net (a register on a new clock buffer) changes only those two
  nets.
- ``flow/eco_hold.py hold`` turns every routed net that the repair left
  alone into special wiring of exactly its own shapes (segments as
  stripes, which the router does not extend, and vias) and drops its
  global-route guides. Nets with a shape on M1 or M2 within 0.2 um of a
  changed cell stay regular, so that the router may move them to reach the
  new pins. ``flow/eco_route.tcl`` then routes the regular nets, with the
  antenna rounds, and ``flow/eco_hold.py release`` removes the special
  wiring, so that each held net is regular again with its own wire.
- The release fails when a held net has lost its wire or its hold, or a
  touched net with two or more pins has no wire. Both cases were run on
  bad inputs, the unrouted held database and the edited database that
  had never been held:

  .. code-block:: text

     eco hold: 60 touched nets without a wire, first ['eco_test_net_0', ...]   exit 1
     eco hold: 129999 held nets lost their wire or their hold, first ['_00_', ...]   exit 1

A first trial on r12's final database, with the wires of 40 random nets
removed and every other net held (130,217 nets, 2.4 million shapes, held
in 18.5 s), routed those nets in a first pass of 4.5 minutes on two
threads with 25 violations left, and a second pass went over the whole
block again at the same pace. A trial with 30 new buffers on r12's block
(228 nets left free near them) was stopped by the memory limit in its
first pass, beside r13's detailed routing.

The repair
----------

From r13's final database (extracted parasitics read once for each of the
slow and fast corners), before the repair: slow setup -5.1 ps (TNS
-13.6 ps), fast hold -14.4 ps.

.. code-block:: text

   clock, port registers  1 port register 35 ps or more ahead of the mean buffered;
                          none moved up for lying 24 ps after its interface's mean
   clock, slow edges      6 nets, 68 sinks moved to copies of their drivers
   design repair          153 slew violations, 156 buffers on 146 nets, 23 resized
   hold repair            86 endpoints, worst -55.2 ps to +5.1 ps
   setup repair           31 endpoints, worst -7.6 ps to +5.4 ps, 9 resized (8 Vt swaps)
   touched                2,466 nets (2,211 wires removed), 279 cells new, moved or resized
   held                   125,392 nets (2.2 million shapes), 1,517 left free

The repair's timing reads the extraction for the nets that it did not
touch and no wire at all for the new ones, so its slacks are optimistic.
A placement estimate set ahead of the extraction, to give the new nets
estimated wires, stopped every repair with EST-0104 (inconsistent
parasitics state) and was taken out.

Routing
-------

Pin access took 8 minutes on six threads. The first pass had reached 90%
with 3,387 violations after 17 minutes when the machine ran out of
memory: the router held 30.3 GB, as much as a whole first routing, beside
the 12.9 GB of a sign-off run, and the kernel ended the router, whose
process was marked first to go. Holding the wires does not lower the
router's memory.

Since that run, the repair touches only the nets that changed on a cell
that stayed in place, which had made most of the 2,466 nets. The repair
run again with that change (commit 527c007) made the same edits and
touched 568 nets (313 wires removed, 279 cells new, moved or resized).
Its routing then ran with the router alone on the machine but for a
sign-off clock check, on ten threads: 127,167 nets held (2.3 million
shapes in 22 s), 1,638 left free near the changed cells.

.. code-block:: text

   step           wall time   result
   pin access     8 min
   pass 0         8 min 53 s  2,397 violations (391 M2 shorts, 504 M2 end-of-line
                              keep-outs), 59,571 um of new wire, 29.8 GB
   pass 1         7 min 28 s  248 violations, 31.3 GB
   pass 2         stopped at 20%: DRT-1231, no access point on
                  u_topk/beat_window[5]/SE

So holding the other wires brings a pass down to about eight minutes on
this block, against 42 to 58 for the first passes of a full routing, and
the count fell by a factor of ten in one pass. The stage stopped on a
scan enable pin (``net34687``, 24 pins) of a register that the repair
left in place. Read back from the held database, that net was neither
touched nor held: it was one of the free nets near a changed cell, which
kept its wire.

Third attempt: the free nets drawn again
----------------------------------------

Changes (commit fe6714a): the free nets near the changed cells lose
their wires and keep their global-route guides, so that the router draws
them as it draws the touched nets; a pin named by DRT-1231 frees its net
and the nets around its cell, and the hold and routing run again, three
rounds at most. The repair also counts the registers at the scan ports
among the port registers (30 of them; sign-off's worst port register in
r13, ``u_accum/g_bank[7].u_bank.write_score[12]``, is the first of
chain 2) and buffers a port register more than 24 ps ahead of its own
interface's mean as well as those 35 ps ahead of the mean of all: 11
registers on 8 nets, against 1 before. It touched 581 nets and 286 cells;
1,677 nets were freed and 127,122 held.

.. code-block:: text

   step           wall time   result
   pin access     6 min
   pass 0         7 min       4,315 violations
   passes 1 to 6  11 min      2,397 (at 60% of pass 1), 28, 11, 11, 0
   write          crash: signal 11 in dbITerm::setAccessPoint, from
                  drt::io::Writer::updateDbAccessPoints

``pin_access`` alone on the held database crashed the same way after
8 minutes, and on a copy with the database's 24,130 access points (left
by the base routing, shared by the cells of each pattern, some of which
the repair had resized or moved) removed, it wrote its points and ended
cleanly. The hold step now removes them; the router computes them again.

Fourth attempt: a repaired block
--------------------------------

The same repair, routed again with the access points removed: pin access
6 min, 0 violations after 7 passes, 20 min 15 s of routing in all, peak
31.3 GB, no antenna violation. The router's write then left every held
net with its special wiring alone: it removes the regular wires of
special nets. The release therefore puts each held net's wire back from
the held database. Its first form drew each wire path by path, with
Python's wire decoder, and compared path shapes with the original; that
comparison passed, but the decoder gives a patch's offsets only through
C++ references, and the 205,676 patches were drawn at the origin.
Sign-off's comparison of the GDS with the database failed on them (LVS
item gds/wires: 205,676 shapes on M2 at 0.000 0.000 um missing from the
GDS). The release now appends each wire as encoded, from the held
database, and compares the encodings opcode by opcode; on 20,000 held
nets of a copy the encodings were equal, and the wire of another net was
seen to differ.

Sign-off of that block (``-D variant=eco``, stopped after 21 minutes to
free memory for the fifth routing; clocks, routing and DRC had not
reported) also read:

.. code-block:: text

   setup SS       -70.0 ps, 229 endpoints, 4.367 ns in all: core_rst to
                  u_accum/g_bank[5].u_bank.g_map[0].bits[11], through
                  HB1xp67 buffers that the repair added (r13: -5.5 ps)
   hold FF        -6.9 ps, 6 endpoints (u_unpack/field_norm[13] to
                  prefix_norm[13]); TT and SS pass (r13: -14.7 ps on 15)
   slew           199 pins at SS, 99 at TT, 11 at FF, worst 328.0 ps at
                  u_bus_pipe/east_payload[186]/D behind an HB1xp67
                  long-wire buffer (r13: 153, 28, 21)
   power          passes; own check: quarter 39.81%, idle 10.86% of
                  64.048 mW (r13: 39.80% and 10.87%)
   passed         placement, size, structure, design, grid, equiv,
                  crossings, parasitics, corners, macros, power

The repair script read the database without the flow's list of cells
not to use, which the stock steps set themselves, so it drew its buffers
from the delay cells. It now sets the list, and the hold margin is
10 ps, since 5 ps left the 6 misses above where the repair, which sees
no wire on the nets it makes, read +5 ps.

Fifth attempt: the flow's cells, and a round on the router's leftovers
----------------------------------------------------------------------

Changes (commits fe6714a and 25e0c61): the repair sets the flow's list
of cells not to use, its hold margin is 10 ps, the release appends the
held wires as encoded, and a second routing round takes both nets of
each violation that the first round's router report names, frees the
nets near their cells and draws them again with every other wire held.
The held nets of the first round lost their guides, so the round copies
them from the edited database.

.. code-block:: text

   clock, port registers  11 registers on 8 nets buffered (the 30 scan-port
                          registers counted); none moved up
   clock, slow edges      6 nets, 68 sinks moved to copies of their drivers
   design repair          153 slew violations, 178 buffers on 151 nets, 9 resized
   hold repair            332 endpoints below 10 ps, 478 hold buffers
   setup repair           30 endpoints, 8 resized (7 Vt swaps), +5.4 ps on its own timing
   touched                1,226 nets (556 wires removed), 681 cells new, moved or resized
   held                   125,031 nets (2.2 million shapes), 3,539 freed

   first round            pin access 9 min 22 s; 44 min 16 s of routing on ten
                          threads, peak 35.7 GB; violations by pass 8,543,
                          1,393, 911, 69, 23, 21, 21, then 1 or 2 to the 24th
                          pass: one M3 short between a freed net
                          (u_topk/net26474) and a held one
                          (hold_chain_net_44036103)
   second round           2 nets named, 306 freed near their cells, 297 of them
                          given guides from the edited database, 129,505 held;
                          pin access 4 min 21 s, 28 min 40 s of routing, peak
                          9.7 GB; 938, 443, 402, 147, 81, ... 5, 3, 2: two
                          shorts left (M3, M2), both in u_topk near x = 9 um

The flow's final report on that block (``make eco-report``, extracted
parasitics, each corner read on its own): slow setup -1.1 ps (TNS
-1.6 ps, a bank's write data into its macro), slow hold +0.2 ps, fast
hold -8.1 ps; r13's grid variant read -5.1 ps, +6.0 ps and -18.3 ps. The
own power check reads quarter rate 39.84% and idle 10.89% of 64.104 mW
(``make power-ratio`` on the block). Sign-off on it (``-D variant=eco``)
fails LVS on 4 shorts: the two of the router's report and two that it
did not report, ``bus_in[333]`` to ``hold_chain_net_258538248`` and
``u_regs/_06027_`` to ``u_regs/_06831_``. Its routing check fails on 447
markers and its DRC on 27 (M2.S.6 and M4.S.2, 80 of 396 windows), where
r13's block passed both: corner spacing (201), end-of-line keep-out and
spacing (230), metal spacing (12) and the 4 shorts, on M2 to M5,
mostly between a drawn
net and a held one (``bus_in[157]`` and ``net46047`` at 12.284 34.860 um,
``hold_chain_net_190037563`` and ``net43877`` at 16.452 73.834 um). The
router's own report after the second round named 2. So, against wires
held as special wiring, the router leaves end-of-line and corner rules
unchecked: holding the wires that way keeps the routing short but does
not give a clean block. Setup, hold, slew and the clock figures on the
block are as follows (sign-off run of 42 minutes, SIGNOFF FAIL on
routing, DRC, LVS and clocks; the clocks failure is the port-skew row of
signoff/pending that nothing fails under on this block, and one clock
pin).

.. code-block:: text

   setup SS       -1.1 ps, 2 of 37,807 endpoints, 1.6 ps in all (a bank's
                  write data into its macro)
   hold           SS passes; TT -2.3 ps (2), FF -7.9 ps (6):
                  u_unpack/win_end_postings[7] to u_accum/pending_postings[7]
   slew           11 pins at SS (worst 156 ps at u_fetch/_43108_/A2); TT, FF pass
   port skew      passes at every corner: 31.2 ps at SS from the mean of the
                  1,530 port registers (r13: 57.0 ps on 5 registers)
   clock slew     1 pin at TT, 64.5 ps at u_fifo/gate_reset/CLK (r13: 62 pins,
                  113.0 ps)
   own checks     clock_skew 29.1 ps (passes; r13 32.7 ps), vt_share 2.22%,
                  power_ratio quarter 39.84%, idle 10.89%
   passed         placement, size, structure, design, grid, equiv, crossings,
                  macros, parasitics, corners, power, ir, rtl

The layout picture of the repaired block is ``runs/r13e_final.png``
(``make eco-report``); the top-k's shorts lie at its lower left, near
x = 9 um and y = 41 um, between the left edge and the first bank macro,
where the top-k's cells are densest.

Sixth attempt: the router's own check, and a round on its violations
--------------------------------------------------------------------

The fifth attempt's block was taken further, from the released database
of its second round, in the same build folder (commit of this record).

A routing of the whole released block with no wire held, every net
regular with its wire and the held nets' guides copied from the edited
database, came first. The router reads the wires as its starting
routing; in its first three passes it routes only the nets without one,
and it then checks every rule between all of them. Its first pass over
the whole block took 42 min 50 s and 40.2 GB, and found 4,858
violations (metal spacing 4,623 on M1 to M7, end-of-line keep-out 186,
end-of-line spacing 44, 4 shorts, 1 corner spacing); its second pass
took 45 min 42 s and changed one, as the router does not rip up a net
that has a wire in those passes; its third stopped at 10% on DRT-1231,
a pin without an access point (the scan enable of
``u_accum/g_bank[6].u_bank.g_map[2].bits[15]``) on a net that kept its
wire. That routing is not in the flow. The router's source
(``FlexDR::main``) turns its whole-block passes into incremental ones
for its first three passes whenever a net has a wire, which is why those
passes changed nothing.

The stage now runs the router's own rule check (``drt::check_drc``)
on the released block in four strips of 44 um, since the whole block at
once went over the machine's 47 GB and was ended by the kernel, each
strip about a minute and a half on ten threads (``flow/eco_check.tcl``;
on a database that does not exist it stops with ORD-0007 and exit code
1 and writes no count, so the stage stops).
On the fifth attempt's block it found 2,129 violations: end-of-line
keep-out 1,114 (M2 514, M3 357, M4 170), corner spacing 268, metal
spacing 237, end-of-line spacing 146, minimum width 30 and the 4
shorts. Sign-off's routing item counted 447 on the same block (corner
spacing 201, end-of-line keep-out 186, end-of-line spacing 44, metal
spacing 12, the 4 shorts, none on M1 or M6); why the check finds more,
mostly end-of-line keep-outs on M2 and M3, was not looked into. Each
of sign-off's 447 markers lies within 0.1 um of a violation that the
check reports (compared by location, from sign-off's list of the fifth
attempt's run).

A round on them (``flow/eco_hold.py zone``) keeps every net with a
shape within 2 um of a violation regular with its wire (59,088 nets)
and holds the other 70,725 (879,362 shapes), so that the router checks
all its rules between the nets at the violations and redraws them
inside its work areas, about 4 um wide here (seven global-routing cells
of 0.57 um).

.. code-block:: text

   zone round     2,129 violations read; 59,088 nets within 2 um kept
                  regular with their wires (guides copied for 58,786),
                  70,725 held (879,362 shapes) in 20 s
   pin access     9 min 9 s on ten threads
   pass 0         31 min 41 s, 3,820 violations (metal spacing 3,552 on
                  M1 to M7, end-of-line keep-out 207, end-of-line 51,
                  corner spacing 6, shorts 4), 36.2 GB
   pass 1         29 min 51 s, 3,813 (41.7 GB peak)
   pass 2         23 min 33 s, 3,813
   pass 3         34 min 54 s, 1,023
   pass 4         23 min 21 s, 353
   pass 5         18 min 1 s, 195
   pass 6         14 min 35 s, 136
   pass 7         running when the session ended, which stopped the
                  routing; no block was written

So the first three passes, which the router runs as incremental ones on
a block whose nets have wires, took 85 minutes and fixed nothing, and
the passes after them took the count from 3,813 to 136 in 91 minutes,
slowing down. The stage is unchanged for the next run; two changes are
open: driving the router pass by pass (``detailed_route
-single_step_dr`` and ``drt::step_dr``) so that the fixing passes start
at once, and a retry that holds a net whose pin the router names in
DRT-1231 rather than routing it. A block from this round has not been
checked, filled or signed off, so the figures of the fifth attempt
stand.
