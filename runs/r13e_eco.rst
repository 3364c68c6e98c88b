r13e: repair of r13's routed block, routing with the other wires held
=====================================================================

Run r13e is the ECO stage (``make eco``) on r13's routed block, in the
same build folder: a first repair and routing on six threads, stopped by
the machine's memory, and a second repair and routing on ten threads,
stopped by a router error. No repaired database exists.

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
scan enable pin of a register that the repair left in place, whose net
it had touched: its access point, computed with the held wires in place,
was no longer usable. The stage has no retry for this error; the remedy
that the router's users report, removing the wires of the nets around
such a pin and routing again, has not been tried. No repaired block was
written, sign-off has not run on one, and the own checks have not read
one.
