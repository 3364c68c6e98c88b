r07e: repair of the routed block
================================

Run r07e is the repair of r07's routed block in the same build folder,
without new placement or a new floorplan. The ECO stage (``make eco``,
scripts of commit c2b2ffc, twelve threads) was to repair slew, hold and
setup, clock edges slower than 60 ps at TT, port registers a tree level
early, and the static drop. Its detailed routing stopped after two hours,
so only the metal-only part, the top mesh, went on to sign-off
(``make grid``).

Static drop
-----------

Sign-off put the worst drop of r07 at the north row of FIFO and header
macros (6.70% on VDD), which lies 13 to 47 um beyond the last row of VDD
pads at y = 162.5 um. The cells there sit within a few mV of the macros,
so the loss is in the straps that carry the current north, not in the
macros' own grid. In r07 each rail had two 1.6 um M8 and M9 straps under
each pad row and column, 6.4% of either layer, and M7 straps every
10.8 um.

The own estimate (``make ir-estimate``, peak workload, extracted
parasitics) was run on copies of r07's final database with the grid
changed. The rows marked as probes changed the resistance of some layers
in a copy of the estimate's script, to find where the drop lies, and are
not designs.

.. list-table::
   :header-rows: 1

   * - Grid on r07's routed block
     - VDD drop
     - VSS drop
   * - r07 as routed
     - 50.3 mV, 7.19%
     - 33.2 mV, 4.75%
   * - M8 and M9 mesh, 1.6 um straps every 50/7 um a rail
     - 20.7 mV, 2.96%
     - 17.9 mV, 2.56%
   * - the same mesh every 50/9 um a rail
     - 20.0 mV, 2.86%
     - 15.8 mV, 2.25%
   * - probe: that mesh without resistance
     - 10.0 mV, 1.43%
     - 12.0 mV, 1.71%
   * - probe: that mesh, M7 and its vias at a tenth of their resistance
     - 12.1 mV, 1.73%
     - 14.0 mV, 1.99%
   * - that mesh, M7 straps every 5.4 um
     - 17.2 mV, 2.46%
     - 15.0 mV, 2.14%
   * - that mesh, M6 straps every 2.7 um and M7 every 5.4 um
     - 16.0 mV, 2.29%
     - 11.9 mV, 1.70%

M8 and M9 carry no signals, so the ECO replaces their straps in place by
the mesh every 50/9 um. That divides the 50 um bump pitch, and with the two
rails half a strap pitch apart each pad covers three straps of its rail
each way, nine feed points a pad in place of four. M6 and M7 carry signals
and stay as routed. The next full run has the denser M6 and M7 straps as
well (``flow/pdn.tcl``).

Timing and clock repair
-----------------------

The two surveys found 64 register clock pins above 55 ps at TT and 13 port
registers more than 35 ps ahead of the mean port-register arrival at SS
(520.0 ps, with registers at two port groups counted twice). The stage then
made these changes on the routed block:

.. code-block:: text

   port buffers     4 nets, 13 registers, BUFx4
   driver copies    11 nets, 1 to 16 sinks each
   design repair    94 slew violations, 60 buffers, 15 resized
   hold repair      118 endpoints (4 before the clock changes), 89 buffers, +5.1 ps
   setup repair     27 endpoints, 35 resized (23 of them Vt swaps), +5.5 ps
   touched          3,106 nets, 2,941 wires removed

One copy was wrong. A port register moved to a new buffer was still on the
TT list, so its new net got a copy of that buffer and the buffer was left
without a sink. Commit 4d0dc33 keeps moved sinks off the list and counts
each port register once in the mean.

The repair's own timing read the extracted parasitics for the nets it did
not touch and no wire at all for new ones, so its slacks are optimistic.

Detailed routing of the touched nets took 15 minutes to find pin access,
then treated the whole block as in a first routing:

.. code-block:: text

   pass   violations   minutes   peak memory
   0          14,851        43       43.7 GB
   1           3,866        43       45.6 GB
   2      stopped at 70% by DRT-1231

.. code-block:: text

   [ERROR DRT-1231] Pin u_fetch/u_route.entries\[30\]\[1\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin g_lane\[3\].u_lane/g_divide\[3\].g_carry.remainder\[5\]$_DFF_P_/SI does not have access point

The stage writes no database before routing ends, so nothing of it was
kept. Both pins are scan inputs. Why they lost their access points was
not analysed, and destroying the wires of the nets around them, the
usual remedy for this error on a repaired block, has not been tried.

Top mesh alone
--------------

The mesh went onto r07's final database by itself (``make grid``, flow
variant ``grid``), which needs no routing: 31 straps of each rail on M9
and 37 on M8, 1,184 new M7 to M8 vias, and the same straps as the M9 pins
of each rail. The final report and GDS of that database took 12 minutes.
Sign-off then read the drop from the 144 VDD and 108 VSS feed points that
the step lists:

.. code-block:: text

   FAIL  ir           1 of 3 items passed, 2054 s
           fail drop/VDD: 2.7871 % (at most 2.4), 19.5 mV at u_fetch/g_header[0].u_sram.g_64.u_macro (6.34, 194.88)

VSS now passes (4.68% before), and DRC, LVS, the grid and routing pass on
this GDS. The own estimate on it reads 2.86% on VDD and 2.25% on VSS.
The worst point moved from the FIFO macros to header macro 0 in the
north-west corner.

Sign-off
--------

Sign-off ran on this GDS from the clean checkout at commit 68c460a with
the mesh's feed points (``-j 10``, 66 minutes beside other runs):

.. code-block:: text

   SIGNOFF FAIL qe_engine (not signed off): 19 passed; failed: ir; open: bench, coverage, mutants, gatesim, rtl, slack, clocks, electrical

The one failure was the pending row for the VSS drop, which no longer
failed. With that row removed, a second run on the same GDS at commit
3901b51 (59 minutes) ended in ``SIGNOFF OPEN qe_engine (not signed off):
19 passed; open: bench, coverage, mutants, gatesim, rtl, ir, slack,
clocks, electrical``. The other misses are r07's, a few ps or
pins apart, since the mesh changed only the extraction's coupling above
M7:

.. list-table::
   :header-rows: 1

   * - Item
     - r07
     - r07e
   * - setup at SS
     - -68.2 ps, 18 endpoints
     - -69.0 ps, 19 endpoints
   * - hold at FF
     - -3.5 ps, 1 endpoint
     - -3.5 ps, 1 endpoint
   * - slew at SS, TT, FF
     - 179, 12, 7 pins
     - 167, 11, 6 pins
   * - port skew at SS
     - 68.4 ps, 5 registers
     - 68.7 ps, 5 registers
   * - clock slew at TT
     - 82.9 ps, 32 pins
     - 82.9 ps, 32 pins
   * - drop on VDD and VSS
     - 6.70%, 4.68%
     - 2.79%, passes

The own checks on the same database read as in r07 apart from the drop:
scan shift 0 of 16 chains failing, SLVT 1.24%, idle power 9.9% and quarter
57.3% of full load, port registers 68.7 ps from the mean at SS.
