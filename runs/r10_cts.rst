r10: the clock tree step again, for macro skew and scan order
=============================================================

Run r10 repeats the clock tree step from r08's placement (the same
synthesis, floorplan and placement) with changes to the tree hook that
r09's global-route database called for. Each attempt ran the step on four
threads beside r09's detailed routing and was judged by the hold repair
at its end. r10a to r10f were stopped by hand in their hold repair once
its printed slack had stopped changing.

Hold repair after the tree
--------------------------

In r08 the repair after the tree found 19,756 endpoints below its 20 ps
margin and reached its cap of 7,396 buffers with the worst at -69.2 ps on
a FIFO macro's write data. Of the 9,141 hold buffers in r08's tree
database, 6,595 end on a scan input, 1,085 on a flop's data input and
2,893 in logic. Two causes were read from the paths:

* The macros' clock copies arrive 35 to 70 ps after the registers' median
  at SS (FIFO macros 656 to 659 ps against 589 ps), and every fakeregfile
  input needs 50 ps of hold.
* The chains are stitched by location before the tree, so scan hops run
  from early leaves to late ones across gated branches, by up to 100 ps.

The hook now moves each macro's clock copy up its own buffer chain as far
as the macro's input setup slack allows (r10a), and walks each chain
again after the tree from its latest leaves to its earliest (r10b), with
an early flop first behind the scan input port (r10c):

.. code-block:: text

   Attempt              endpoints below margin   printed TNS (ns)    TNS where it      worst there (ps)
                                                 at start            stayed (ns)
   r08                  19,756                   -91.3               -37.5 (cap)       -69.2  FIFO macro write data
   r10a macro skew      18,955                   -88.1               -36.0             -68.8  scan input, u_regs
   r10b + chain order   16,088                   -61.3               -25.3             -86.5  u_topk gate reset, behind scan_in[1]
   r10c + early first   16,079                   -61.0               -24.9             -59.2  u_fifo gate reset
   r10d + 111 buffers   16,073                   -59.8               -24.3             -47.6  bus input register, west_payload[165]
   r10e + 4,541 buffers 16,072                   -                   -0.57             -14.5  u_regs read_hold[22] scan input

The FIFO macros moved 100 to 130 ps earlier, which took their input hold
from -91.0 ps to +14.2 ps while their input setup stayed above 160 ps.
Banks 1, 4, 6 and 7 moved 26 to 78 ps. The header macros and banks 0, 2,
3 and 5 stayed, since their inputs and outputs both lack setup slack
(header macro 0: -39.3 ps in and -90.6 ps out before repair).

In r10b and r10c the repair's printed slack stopped changing after about
2,000 buffers and stayed the same to the picosecond while it added some
5,500 more, with the scan input of a gate-reset flop as its worst. Those
flops, one a unit, hang on one buffer across the die (14 loads, 44 fF,
147 ps of slew at SS), so their clock comes 40 ps late over the wire.

Chaining buffers ahead of the repair on the scan inputs more than 30 ps
short (111 buffers, r10d) moved the stall to a bus input register, whose
input port is timed at the registers' mean arrival: with 5% early and late
derates on about 600 ps of tree, every ``bus_in`` register missed hold by
up to 40 ps after two repair buffers. Chaining buffers on every flop input
more than 25 ps short that has setup to spare (4,541 buffers on 841
inputs, r10e) let the repair take the shortfall below its 20 ps margin
from -59.8 ns to -0.57 ns in about 1,500 iterations, after which the
printed figures stayed flat again (worst 14.5 ps short of the margin, a
scan input of the register port) while it added some 4,000 buffers. In
r10g the repair ran in slices of 0.5% more instances, with the shortfall
below the 20 ps margin summed over all flop inputs after each slice. That
sum fell by about 5 ns a slice throughout, so the buffers after the
printed figures had stopped were mending endpoints between zero and the
margin, not wasted. The slices stop when one takes less than 2% off the
sum, or at the 6% cap:

.. code-block:: text

   hold repair slice: shortfall 88615.8 to 84186.6 ps, 640 cells added
   hold repair slice: shortfall 84186.6 to 79742.1 ps, 1285 cells added
   hold repair slice: shortfall 54156.2 to 48962.8 ps, 5211 cells added
   hold repair slice: shortfall 48962.8 to 43580.7 ps, 5876 cells added
