r08: the current flow to global routing
=======================================

Run r08 started from an empty build folder in a fresh checkout of commit
416e0aa with ``make route`` on eight threads, and went on from the
floorplan with the grid of commit 24e0fcf. Its synthesis keeps the RTL's
register names (see r07e's record), and its floorplan grid has M6 straps
every 2.7 um and M7 straps every 5.4 um, twice r07's density. The run was
stopped by hand in the repair that follows global routing, since detailed
routing could not end in the time left, so it left databases up to the
tree and no global-route database.

The tree came out with setup -43.3 ps at SS (r07: -0.4 ps) and hold
-68.2 ps, with hold repair at its cap after 7,396 buffers, at the FIFO
macros' data inputs, as in r07. The repair ahead of global routing then
took hold to +7.8 ps after 4,031 buffers, again at its cap.

Global routing did not clear its overflow in 30 extra iterations:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Overflow
   M2        586352   299211      51.03%          2
   M4        988952   319901      32.35%         10
   M6        612348   110699      18.08%          6
   M7        615057    23888       3.88%          0
   Total    4750657  1450008      30.52%         18

Every overflowing gcell lies in one column at x 13.1 to 13.7 um, y 45 to
72 um, the west end of the bank row and bus band, where r07 also had its
congestion. The denser straps took 12.5% of the M6 and M7 resources
(612,348 and 615,057 against r07's 699,822 and 702,539), so the grid
change needs rework there before a full run.
