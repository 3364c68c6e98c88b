r21: the committed flow from synthesis on eight threads, to the tree
=====================================================================

Run r21 ran ``make grt`` on the RTL of commit 4fe1a19 from an empty
folder on eight threads, the thread count of ``make signoff``, to see the
tree step of r20 on a placement of its own (r20 reused r19's placement,
made on six threads).

Its first tree step stopped after the macro clock moves with an empty
latency in an expression: two moves had been undone and the arrivals were
then read without a timing update. Commit f9a141e updates timing after an
undo and before the forward register step, and names a register group
without an arrival in the log. The tree stage was run again from the same
placement.

.. code-block:: text

   synthesis        114,393 cells, 19,233 flops, 18,699.3 um2 (the same as r19)
   floorplan        utilization 54.5%
   write clocks     one BUFx4 on each bank; read-modify-write -5.4 to +12.6 ps before, +61.1 to +79.1 ps after
   macro moves      one undone in the second tree step
   forward clocks   no buffer on 24 register groups, one on 8, two on 32
   after the tree   repair from -208.3 ps on 890 endpoints (u_fetch/_60861_/ENA, a clock gate enable)
                    to -40.5 ps on 7 endpoints (u_fetch/refill_free[6]); hold -115.3 ps
   ahead of GRT     66 hold buffers, stopped at -17.0 ps at the 3% cap

The worst path at the start of the repair is a clock gate enable in the
fetch unit, 80 ps worse than r20's start on r19's placement: the placement
of eight threads differs from that of six, and gate enables, which must
settle before the gate's subtree, are the paths that the tree changes most.
The tree stage so meets setup within 40.5 ps on this placement, against
none failing on r19's. Global routing had started when the run was
stopped at the end of its session; it has no global-route figures.

