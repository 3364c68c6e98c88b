r06: RTL for the clock tree
===========================

Run r05 showed that clock gate enables built from deep logic or from an input
port cannot survive the tree, since a gate's clock pin sits above the
subtree that it drives. The RTL of commit 4465c5e opens every engine and unit
gate from flops: a registered copy of ``core_rst``, registered flush and stop
flags, and in the fetch unit a registered "read outstanding" condition in
place of ``axi_rvalid``. In the fetch unit the candidate window, the stage-1
loads, a spare request register, the burst length and the FIFO room are
registered, so that no enable that synthesis turns into a clock gate starts
at a header macro. The header store's refill change of the same commit took
the 8-term skip from 624 to 566 cycles.

Synthesis, floorplan and placement ran on four threads and the clock tree on
five, in a scratch work area, on the RTL of 4465c5e with three comment lines
worded differently; the results were then taken into ``build/flow``. The
flow settings were those of commit 77c9dec.

.. code-block:: text

   synthesis  107,630 cells (u_fetch 30,662, u_unpack 18,289, u_topk 7,499), 18,149 flops
   placement  instances 117806, standard cells 111208, SLVT 0.2 %, 18129 scan flops on 16 chains, 373 clock gates
     slow  worst setup slack   -7.8 ps   tns   -113.9 ps   worst hold slack   -8.0 ps
     fast  worst setup slack  242.9 ps   tns      0.0 ps   worst hold slack  -17.1 ps
   tree       instances 144271, standard cells 137673, SLVT 0.9 %, 7,352 hold buffers (cap reached)
     slow  worst setup slack   -6.0 ps   tns    -14.5 ps   worst hold slack  -89.5 ps
     fast  worst setup slack  188.3 ps   tns      0.0 ps   worst hold slack  -74.4 ps
     io     -6.0 ps  axi_rvalid -> inferred clock gate enable in u_fetch
     macro  -0.5 ps  header macro rdata_out[62] -> u_fetch/e2_in_max[4]

.. list-table::
   :header-rows: 1

   * - Figure
     - r05 (99a4735)
     - r06 (4465c5e)
   * - worst setup slack at SS after the tree (ps)
     - -54.4
     - -6.0
   * - total negative setup slack at SS (ns)
     - -9.397
     - -0.015
   * - worst hold slack at SS / FF (ps)
     - -133.6 / -91.9
     - -89.5 / -74.4
   * - instances after the tree
     - 129,151
     - 144,271

Clock tree at SS, TT and FF (``scripts/clock_skew.py`` on r06's tree):
insertion delay of ``clk`` 571, 433 and 354 ps, skew over its 18,051
registers 147, 127 and 117 ps. The port registers of ``axi_*`` (north) lie
up to 64 ps from the mean arrival at SS (``u_fetch/fifo_wr_data``), and 152 of
the 545 ``bus_out`` registers 30 to 32.5 ps, against 30 ps; the other port
groups are within it at every corner.

Hold repair stopped at its cap with misses left at the FIFO macros' data
inputs (-74 ps at FF, from the fetch unit's write-data flops, which sit about
75 ps earlier than the FIFO macros' clock) and on scan inputs whose chain
neighbour sits on another branch. The worst remaining setup path is the
input ``axi_rvalid`` into a gate that synthesis inferred from a register's
load condition.

Global routing of the tree database (eight threads) needed 12 extra
iterations to clear its overflow, which after the first pass sat in about 80
gcells at the two ends of the bus band: the 545 bus pins on each side edge
spread over about 40 um and converge into the 15.66 um band, on M2 to M5.
The final congestion report shows no overflow, 28.7% usage (M2 48.7%, M3
45.9%, M4 25.4%, M5 16.5%, M6 17.1%, M7 3.5%) and 1,049,213 um of wire.
Before the repair at global route, 279 endpoints missed setup at SS, the
worst by 11.0 ps; after it 3 endpoints miss, the worst by 5.1 ps (total
-14.6 ps). Hold repair at global route then started on 7,630 failing
endpoints, the worst at -51 ps. Pin access alone took 17 minutes.

The global route step was stopped by hand after 2 hours 10 minutes, with
the hold repair at its 2,500th endpoint of 7,630 and no database written.
Its total hold slack had fallen from -22.4 ns to -3.07 ns in the first
1,850 endpoints and then stayed there, while it went on through endpoints
that missed only the 20 ps margin. A hold repair of the same tree database
on placement parasitics, capped at 2% more instances, took 8 minutes for
2,886 buffers and ended with no endpoint below 0 ps. The flow's global
route hook was changed to repair hold that way ahead of routing (run r07).

The hold misses left on the tree database, with the functional
constraints and placement parasitics, fall into three kinds:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - SS count, worst (ps)
     - FF count, worst (ps)
   * - macro data and address inputs
     - 117, -88.9
     - 214, -74.4
   * - scan inputs (SI)
     - 498, -89.5
     - 999, -64.0
   * - other data inputs
     - 2, -5.0
     - 667, -22.4

The worst macro case is the FIFO: its write-data flops are clocked at
471 ps at SS, while the macro's clock pin sees 661 ps, since the FIFO's
register tree is padded by seven delay buffers and the macro's own buffer
adds 80 ps driving both clock pins (50 fF). With the macro's 50 ps hold
time, the path misses by 65 ps before any repair buffer is counted.

.. image:: r06_cts.png
   :width: 50%
