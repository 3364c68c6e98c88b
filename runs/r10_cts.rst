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

Result
------

The last attempt, r10g, ran the hook of commit 683a08a (its messages
numbered differently). Its report after the tree, on placement parasitics
with the constraints as sign-off reads them in ``func``:

.. code-block:: text

   slow  worst setup slack    -43.0 ps   tns     -949.9 ps   worst hold slack     19.7 ps
   fast  worst setup slack    189.2 ps   tns        0.0 ps   worst hold slack     12.3 ps
     macro                     -43.0 ps  u_fetch/g_header[1].u_sram.g_64.u_macro/rdata_out[42] -> u_fetch/look_avail[3][7]$_DFFE_PP_/D
   instances            135420
   standard cells       128822 (taps and fill aside)

.. code-block:: text

   Figure after the tree        r08                 r10g
   worst setup at SS            -43.3 ps            -43.0 ps
   worst hold                   -68.2 ps (SS)       +12.3 ps (FF)
   hold buffers                 7,396 (cap)         4,541 chained and 7,666 by the repair (cap)

Hold now passes at every endpoint after the tree, but the repair still
reaches its cap on the 20 ps margin, so the tree adds more cells than
r08's. Setup is unchanged: the worst path is still the header macros'
read data into the fetch unit's look-ahead count, and those macros could
not move. The port registers lie within 39.5 ps of their interface's mean
arrival at SS and FF (own check on the tree database, 30 ps wanted). 
r10g then went on to global routing on four threads with the hook of
commit de4ad89. The hold repair ahead of it found no endpoint below its
10 ps margin (worst +12.3 ps) and added nothing, where r09's added 4,031
buffers at its cap. Global routing cleared its overflow after 5 extra
iterations (r09: 9), and setup repair left 93 endpoints below 0 at SS,
the worst at -55.7 ps on the same header macro path (r09: 96 and
-57.0 ps):

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Overflow
   M2        586352   322076      54.93%          0
   M3        965334   497314      51.52%          0
   M4        997670   311304      31.20%          0
   M5        991342   203469      20.52%          0
   M6        688971   129181      18.75%          0
   M7        693289    34427       4.97%          0
   Total    4922958  1497771      30.42%          0
   Total wirelength: 1085740 um (r09: 1046320 um)

r09's detailed routing kept most of its violations at x 0 to 20 um and
y 20 to 60 um (1,824 of 1,832 after its fifth pass), the west end of the
bank row where the bus pins enter. r10's chained hold buffers on the bus
input registers lie in the same area, so detailed routing there is the
risk of the next run.

Detailed routing of r10 then ran on twelve threads from that global-route
database, with the flow of commit 38eb27e. It converged there, unlike
r09's, and took about 5 hours 40 minutes from the start of the step to a
single violation:

.. code-block:: text

   Pass        0       1      2     3     4     5    6    7    8    9   10   11   12   13   14 to 18
   r10     42,804   7,635  5,859   757   345   132   97   89   55   32   20    7    6    6    1
   r09     41,567   8,211  7,128 2,780 2,106 1,527  (stopped by hand)
   r07     40,067   6,215  4,879   301    47     4  ...   0 after pass 8

The router was still in its nineteenth pass, on that one violation, when
this record was written, so r10 has no routed database, fill, GDS or
sign-off yet. Passes 0 to 2 took 53, 70 and 54 minutes (peak 43.5 GB) and
the later ones 6 to 11 minutes each, mostly on a few tiles.
