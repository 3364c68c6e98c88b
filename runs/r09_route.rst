r09: the current flow through routing
=====================================

Run r09 took r08's databases up to the clock tree (synthesis of commit
416e0aa, floorplan grid of commit 24e0fcf) into global routing with the
hook of commit de4ad89, which leaves M4 to M7 10% of their tracks in place
of 15%, and into detailed routing. Global and detailed routing ran on twelve
threads. The stages before the tree are r08's and are not
repeated here.

Global routing
--------------

The hold repair ahead of global routing found 5,656 endpoints below its
10 ps margin and stopped at its cap of 4,031 buffers with the worst at
+7.8 ps. Global routing then cleared its overflow after 9 extra
iterations, where r08 had kept 18 tracks after 30:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Overflow
   M2        586352   322313      54.97%          0
   M3        965334   482297      49.96%          0
   M4        997670   295415      29.61%          0
   M5        991342   191514      19.32%          0
   M6        688971   113280      16.44%          0
   M7        693289    24045       3.47%          0
   Total    4922958  1428864      29.02%          0
   Total wirelength: 1046320 um

Setup repair at global route left 96 endpoints below 0 at SS, the worst at
-57.0 ps (r07: +0.1 ps), and antenna repair found no violation. The step
took 33 minutes and peaked at 4.2 GB. On placement parasitics the same
database reads -37.1 ps, and the worst path runs from header macro 1's
read data through 22 cells of the fetch unit's look-ahead count into
``look_avail[3][7]``:

.. code-block:: text

   239.80  914.20 v u_fetch/g_header[1].u_sram.g_64.u_macro/rdata_out[42] (fakeregfile_64x64)
    84.97  670.97 ^ clkbuf_macro_9/Y (BUFx8_ASAP7_75t_L)        launch clock at the macro
    35.41 1488.17 ^ clkbuf_leaf_19_u_fetch/g_header[0].u_sram.clk_regs/Y   capture leaf
   -37.14   slack (VIOLATED)

The macro's clock copy is fed over a long wire and reaches the macro late.
Over all fourteen macros the clock arrives at SS 35 to 70 ps after the
registers' median of 589 ps (banks 624 to 636 ps, header macros 633 ps,
FIFO macros 656 to 659 ps), which costs the header macros their output
setup and every macro's inputs hold buffers. Of the 9,141 hold buffers in
r08's tree database, 6,595 end on a scan input, 1,085 on a flop's data
input and 2,893 in logic.

Detailed routing
----------------

Detailed routing started from that database with r07's settings. It
converged more slowly than r07's, with about 40 GB in use:

.. code-block:: text

   Pass                    1       2      3      4      5      6
   r07 violations     40,067   6,215  4,879    301     47      4
   r09 violations     41,567   8,211  7,128  2,780  2,106  1,527

After the fifth pass 1,824 of the 1,832 violations listed lay at x 0 to
20 um and y 20 to 60 um, in the top-k unit at the west end of the bank
row, where the bus pins enter (end-of-line keep-out 831, shorts 464, on
M2 to M4).

The step was still running when this record was written, so r09 has no
routed database yet, and its sign-off, the drop on its grid and the RTL
comparison on its netlist are not measured.
