r25 to r28: scan chain starts and the tree's hold repair
========================================================

Run r25 is ``make signoff`` of commit 6eb52fc in a clean checkout at the
default eight threads. Its build folder is not kept here; the figures
below are those of its sign-off report. Besides the items listed in
``signoff/pending`` then, it failed on:

.. code-block:: text

   slack:hold/func/SS     -0.665 ps, 1 of 44,601 endpoints:
                          u_unpack/prefix_group[41] QN to u_unpack/field_group[34] SI
   slack:hold/shift/SS    the same hop, 1 of 66,663 endpoints
   clocks:port_skew TT    u_unpack/coarse_group[13] CLK at 372.5 ps, mean 434.8 ps
                          (62.3 ps, 47.15 allowed), 1 of 2,237 port registers
   clocks:port_skew FF    the same register at 297.4 ps, mean 347.0 ps (49.6 ps)
   gatesim                +test=resets, abort and regs on both netlists, every
                          start: a new read address after an error beat

The gate-level failures came from the bench: see the bench's top module
and the README. The other two are the subject of this record.

Run r26 is ``make grid`` of the same commit from an empty folder on this
machine, eight threads, through global routing; its detailed routing was
stopped at the end of a session and run again from its global-routing
database on seven threads, which left 55,217 violations after its first
pass (2.6 hours) and was stopped in its second to free memory for r28 (46
of 47 GB in use); it has no routed database. Run r27 takes r26's placement through
the tree step with the restitch of this commit, and run r28 the same with
the tree's hold-repair loop of this commit too; both on eight threads.

Scan chain starts
-----------------

Sign-off holds every register on a port path within 5% of the period
(47.15 ps) of its clock's mean arrival at every corner, and the scan inputs
are timed at that mean. The restitch after the tree started each chain on
one of its earliest leaves, so that the first hop goes from an early clock
to a late one, which hold repair mends. In r26 the first flops of the
sixteen chains after the tree step (``make scan-starts``, placement
parasitics) lay:

.. code-block:: text

   run  corner  first flops, offset from the mean of clk (ps)
   r26  slow    -21.2 to -61.8; six beyond 47.15 (chains 2 to 5, 9, 10);
                chain 9: u_unpack/coarse_group[13] at -61.8
   r26  fast    -13.5 to -37.1
   r27  slow    -8.7 to -21.5
   r27  fast    -6.3 to -13.5
   r28  slow    -8.7 to -21.5 (the same flops as r27)
   r28  fast    -6.3 to -13.5

r25's port-skew miss is r26's chain 9 start, the same register, routed.
The restitch now takes, for each chain, the leaves within 20 ps of the
mean at both corners of the tree step, and of those the earliest bin,
nearest the scan input; where none lies that near, the leaf nearest the
mean. Chain 0 (``clk_reg``) is measured against ``clk_reg``'s mean.

The hold misses of r25 are on one scan hop at SS. In r26, whose tree ran
the same commit at the same thread count, the two flops are 47 places
apart on chain 4, so r25's chain order was not reproduced here and the
cause of that hop's miss is not found. With the new starts every chain
is stitched anew.

The tree's hold repair
----------------------

The tree step repairs hold in slices of 0.5% more instances while a slice
takes at least 2% off the shortfall below the 20 ps margin. With the new
starts alone (r27), the first slice reached its buffer cap after 718
buffers at the bank macros' address inputs, took 0.5% off, and the loop
stopped; in r26 the first slice took 7% off and the loop went on. The
loop now goes on after a slice that ends at its cap, while it takes
anything off, up to the 6% cap:

.. code-block:: text

   run  slices  cells added  shortfall after (ns)  after the tree      ahead of global routing
                                                   setup    hold       hold
   r26  2       10,587       92.7                  -37.8    -94.3      -13.7
   r27  1          718      115.0                  -34.1   -157.1      -47.2
   r28  5       10,509      107.5                  -63.1    -48.4       +7.1

Global routing
--------------

r26 ended global routing with no overflow after 12 extra iterations and
its repair left -9.9 ps of setup on 22 endpoints. r28's global routing
ran all 30 extra iterations and left 22 tracks of overflow in about ten
cells south of the middle (x 68 to 80 um, y 20 to 28 um), just above
bank 2's and bank 3's macros (south row, y 17.95 um, bank 3's west edge at
x 79.94 um), where the tree step's hold buffers on the bank macros'
address and data inputs stand; the first slices worked on those inputs
(-157 ps at ``waddr_in`` of bank 4). Its design repair took 28 minutes
(r26: 7), and the incremental routing after it ran 40 minutes without
ending, so the run was stopped there: r28 has no setup figure at global
routing and no global-routing database. Whether the extra hold cells or
the new starts cost the 25 ps of setup after the tree is not separated
(r27, with the new starts and one slice: -34.1 ps).
