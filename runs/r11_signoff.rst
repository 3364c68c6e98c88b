r11: the current flow from an empty build folder to sign-off
============================================================

Run r11 took the RTL of commit 4465c5e with the flow of commit 4dc81f7
from an empty build folder on a new machine (AMD EPYC, 15 cores, 47 GB)
through every stage to the GDS with the top mesh and sign-off, all on
twelve threads. The flow is r10's, apart from the router's pass limit.
Detailed routing was stopped by its own limit after two passes
(``DETAILED_ROUTE_END_ITERATION=1`` and ``SKIP_ANTENNA_REPAIR_POST_DRT=1``
on the command line), so that fill, the GDS and sign-off fitted in the same
working session. The routed block therefore still carries the router's
violations, and sign-off's routing, DRC and LVS figures describe that
unfinished routing, not the flow's.

Stages and times
----------------

.. code-block:: text

   stage                       wall time   result
   synthesis                   4 min 27 s  107,883 cells, 18,111 flops, 17,810.7 um2
   floorplan                   1 min 9 s   18,091 scan flops, 191 clock gates on scan_en
   global placement            8 min 46 s
   resizing, legalization      3 min 56 s  slow -3.0 ps (TNS -25.6 ps), hold -9.5 ps, ideal clocks
   clock tree and hold repair  24 min 40 s slow -48.1 ps (TNS -710.8 ps), hold +4.3 ps SS, +8.3 ps FF
   global routing and repair   20 min 46 s 0 overflow after 6 extra iterations, slow -48.0 ps
   detailed routing, 2 passes  1 h 42 min  6,688 violations, peak 41.9 GB
   fill, final report, GDS     9 min       slow -32.5 ps, hold -43.3 ps SS and -27.9 ps FF (flow's report)
   top mesh, report, GDS       8 min
   sign-off                    46 min      SIGNOFF FAIL, then SIGNOFF OPEN

The tree's hold repair ran in twelve slices of 0.5% more instances and
stopped at its 6% cap (7,600 cells), its shortfall below the 20 ps margin
falling from 89.1 ns to 30.7 ns, as in r10. The hold repair ahead of global
routing found no endpoint below its 10 ps margin. Global routing:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Overflow
   M2        586349   319937      54.56%          0
   M3        965334   495425      51.32%          0
   M4        997670   309473      31.02%          0
   M5        991342   200010      20.18%          0
   M6        688971   127342      18.48%          0
   M7        693289    28014       4.04%          0
   Total    4922955  1480201      30.07%          0
   Total wirelength: 1073772 um

Setup repair at global route left 59 endpoints below 0 at SS, the worst at
-48.0 ps on the header macro path of r09 and r10 (header macro 1's
``rdata_out[42]`` into ``u_fetch/look_avail[3][7]``), and antenna repair
found no violation.

Detailed routing
----------------

Pin access took 8 minutes. The first pass took 37 minutes and the second
54, against r10's 53 and 70 on the earlier machine, with 40,786 and 6,688
violations (r10: 42,804 and 7,635):

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0    195      0    112      0     11      0      1
   EOL                  0    383      0     82      0    116      0     14      0      2      0
   Metal Spacing       25    148      0   1021      0    212      0     59      0      3      0
   Recheck             13    402      0    248      0     21      0      0      0      0      0
   Short                0    257      4    258      2    151      2     13      0      4      0
   eolKeepOut           0   2010      0    328      0    533      0     51      0      6      0

Of the 6,688 markers, 1,260 (19%) lie at x 0 to 25 um and y 15 to 65 um,
the west end of the bank row where the bus pins enter, as in r09 and r10,
and about 1,100 at x 75 to 100 um and y 75 to 150 um, over the register
unit. The picture below is the flow's congestion map with
the router's markers (white), reduced with ImageMagick from the final
report's ``final_congestion.webp.png``:

.. image:: r11_route_drc.png
   :width: 60%

Wire length after the second pass is 853,811 um, of which M2 162,874 um
and M3 297,700 um, and no antenna violation was found. On the same
machine the full routing would take about 8 minutes of pin access, 37, 54
and some 35 minutes for the three passes over the whole block and then,
judged from r10's later passes at this machine's speed, about an hour for
passes 3 to 14: some three and a half hours. With the earlier stages
(67 minutes here), fill and the top mesh (17 minutes) and sign-off (46
minutes), a whole run from an empty folder takes about six hours.

Sign-off
--------

``make signoff`` ran every check on the GDS with the top mesh in ``func``
and ``shift`` at SS, TT and FF, with the own checks beside it. The first
verdict was SIGNOFF FAIL: besides the misses of the unfinished routing and
the new ones below, three rows of ``signoff/pending`` had nothing left
failing under them (the RTL comparison's two rows and the VDD drop). With
those rows removed and the new misses listed, a second run on the same
GDS gave SIGNOFF OPEN. Its figures are in ``runs/signoff.csv``.

.. code-block:: text

   check        r11                                                 r07e
   rtl          passes (135 multiplier points on random cycles)     930 registers renamed
   ir           VDD 2.19% (15.3 mV at clkbuf_macro_9), VSS 1.58%   VDD 2.79%
   setup SS     -32.5 ps, 43 endpoints, 698 ps in all               -69.0 ps, 19 endpoints
   hold         -22.8 ps SS, -13.5 ps TT, -10.3 ps FF (scan inputs) -3.5 ps FF (FIFO macro input)
   port skew    66.6 ps at SS on 2 of 1,531 registers (47.15 ps)    68.7 ps on 5
   clock slew   78 pins at TT, worst 117.2 ps (60 ps)               32 pins, 82.9 ps
   slew         60 pins SS, 4 TT, 21 FF, worst 198.2 ps             167, 11, 6, worst 257.9 ps
   port buffers 5 scan ports without a buffer                       passed
   routing      5,558 router markers, 626 shorts                    passed
   drc          169 markers in 80 of 396 windows                    passed
   lvs          348 shorts, VDD to VSS among them                   passed
   power        142.0 mW at +test=peak, TT (105.6 mW of macros)     -

Every hold miss is a scan input at the start of a chain. The stitch after
global placement wired each scan input port straight to its chain's first
flop, and only long wires got a buffer from the repair that follows. The
restitch after the tree then connected each chain's new first flop to the
port's own net, which dropped such buffers, so four chains start on a flop
right behind the port, whose input is timed at the mean clock arrival.
``scan_out[0]`` shares the net of a flop output that also feeds logic, as
the stitch left it. The stitch now puts a buffer behind every scan input
and ahead of every scan output, and the restitch starts each chain at the
net behind the input buffer. A copy of r11's floorplan taken through
placement and the tree with that change (three threads, its own build
folder) has every one of the 32 scan ports on a single buffer, with hold
+16.7 ps at SS and +11.2 ps at FF and setup -36.3 ps at SS after the tree.
It has not been routed or signed off.

The setup miss is the header macro loop of r09 and r10; the slew,
port skew and clock slew misses are those that the ECO stage repairs, and
that stage's routing has not completed on any block.

Own checks on the final database of the grid variant:

.. code-block:: text

   vt_share       SLVT 1.93% of 128,922 cells                       passes (35%)
   clock_skew     port registers within 19.4 ps of the mean          passes (30 ps)
   power_ratio    idle 11.57%, quarter 48.00% of 68.107 mW           quarter misses (40%)
   ir_estimate    VDD 15.90 mV (2.27%), VSS 11.27 mV (1.61%)         passes (2.4%)
   fourstate      0 of 4,524 samples unknown                         passes
   enable_count   2 of 56 mismatches (header macro reads 576, 832)   misses
   scan_shift     0 of 16 chains failing                             passes

.. image:: r11_final.png
   :width: 50%
