r01: first synthesis and placement, eight lanes
===============================================

The first full-size run took the RTL with ``LANES = 8`` through synthesis,
floorplan and detailed placement at 943 ps (``make place``, eight threads).
It decided the lane count and showed that the fetch unit has to be pipelined.

Cell count
----------

Synthesis counted 133,851 cells and 20,572 flops, 2.5 times the plan's
estimate of 53,500 cells. The count includes 9,442 synthesis buffers that the
floorplan removes.

.. code-block:: text

   unit                    cells    flops   area_um2
   (macros)                   14       14     3838.9
   g_lane\[0\].u_lane       6108      750      779.5
   u_accum                 14741     2276     1838.2
   u_bus_pipe               2183     1090      366.1
   u_control                 674      109       82.8
   u_fetch                 30109     4686     3807.2
   u_fifo                    695      282      108.6
   u_regs                   9605     2628     1340.6
   u_topk                   8900     1401     1194.6
   u_unpack                16945     2078     2060.6
   total                  133851    20572    20998.2

A lane is about 6,200 cells, so four lanes come to about 109,000 cells and
eight to 134,000. Four lanes are nearer the planned 50,000 instances, so
``LANES`` is set to 4 from the next run. A group of eight postings then
issues over two cycles, and the throughput formula follows.

Timing at placement
-------------------

.. code-block:: text

   slow  worst setup slack   -279.6 ps   tns  -268536.6 ps   worst hold slack     -9.3 ps
   fast  worst setup slack    120.3 ps   tns        0.0 ps   worst hold slack    -14.5 ps
     macro   -279.6 ps  u_fetch/g_header[0].u_sram.g_64.u_macro/rdata_out[62] -> u_fetch/look_pos[5][2]
     u_fetch -267.9 ps  u_fetch/e2_new_visit -> u_fetch/window_entry[3][8]
     u_accum  -17.5 ps  u_topk/pending[4] -> u_accum/g_bank[5].u_bank.touched[55]
     lanes    +23 to +59 ps, u_unpack +55 ps, u_topk +73 ps, io +81.5 ps

Every path beyond the target of -47 ps is in the fetch unit. The worst runs
from the header macro's read data (240 ps after the clock at SS) through 33
cells of the window-end search to the next pair-read position, 1,164 ps
against 885 ps required. Repair took the worst slack from -521 ps to -280 ps
with 3,066 threshold-voltage swaps and 140 buffers, and no flow setting can
close the rest, so the fetch unit's pipeline has to change.

Floorplan
---------

The outline came out at 186.6 um by 224.1 um (52.0% of 16,390 um2 of
cells, 1,498 um2 of scan-flop growth and 3,839 um2 of macros) with the bus
band at 15.7 um. Placement reached 56% utilization with 148,249 instances,
2.2% of them SLVT, 20,552 scan flops on 16 chains and 364 clock gates.

.. image:: r01_place.png
   :width: 50%

Not checked in this run: clock tree, routing, hold repair and the IR drop.
