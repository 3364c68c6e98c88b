r28 to r30: hold repair with the kit's delay cells
==================================================

Runs r29 and r30 take run r26's placement (commit 6eb52fc, whose RTL and
flow up to placement are those of this commit) through the tree step and
global routing on this machine, eight threads for the tree step. Run r28,
stopped in the last session in its global routing, was taken up again from
its tree database to see whether that step ends.

The tree step of r28 repaired hold with BUFx2 only, since the platform
bars every ``*xp*`` cell and with them the kit's hold delay cells (HB1xp67
to HB4xp67). Its chains and five slices added 10,509 cells and took the
shortfall below the 28 ps target (8 ps of uncertainty and the flow's
margin of 20) from 115.6 to 107.5 ns over about 19,700 flop inputs.

Delay cells
-----------

The rise delay at the second load point of the tables of the LVT library:

.. code-block:: text

   cell      area (um2)  SS (ps)  FF (ps)
   BUFx2     0.0729      23.3     13.0
   HB1xp67   0.0583      20.7     11.3
   HB2xp67   0.0729      30.9     17.0
   HB3xp67   0.0875      42.3     23.4
   HB4xp67   0.1021      54.8     30.6

The tree step and the hold repair ahead of global routing now free the
four delay cells for their hold repair only and bar them again after it.
The repair then picks HB4xp67 for every cell it adds.

Run r29
-------

r29 kept the chain step's count ahead from the library (30 ps a cell at
FF, charged 60 ps at SS against setup slack) and the slices as they were:

.. code-block:: text

   chains       2,646 HB4xp67 on 906 flop inputs
   slice 1      shortfall 100.0 to 68.2 ns, 4,393 cells added in all
   slice 2      68.2 to 55.7 ns, 6,214
   slice 3      55.7 to 26.4 ns, 9,869 (cap of 6% reached)
   legalization up to 21.9 um, wire from 727 to 814 mm (+12%)
   after tree   setup -84.4 ps (TNS -13.9 ns), hold -10.3 ps (FF)
                144,747 standard cells

The worst setup paths after the tree were new: an AXI data input through
three chain cells into ``u_fetch/fifo_wr_data[109]`` (-81.5 ps; the cells
spread out in legalization and drove 2.9 to 5.4 fF each, 122 to 140 ps
at SS) and ``u_fetch/fifo_wr_data[41]`` through a slice's HB4xp67 into
``u_fetch/data_addr[4][33]`` (-84.4 ps). At FF, a sample of ten chains
ended 64 to 106 ps above zero hold slack, with 30 to 45 ps a cell.

Run r30
-------

r30 builds each chain one cell a round, with the parasitics estimated
again between rounds, while the input is more than 10 ps short and keeps
150 ps of setup slack, and the slices keep 40 ps of setup slack where
they insert (``-setup_margin 40``):

.. code-block:: text

   chains       921, 155 and 2 cells in three rounds, 1,078 on 934 inputs
   slice 1      shortfall 116.5 to 74.4 ns, 4,634 cells added in all
   slice 2      74.4 to 61.2 ns, 6,325
   slice 3      61.2 to 38.3 ns, 8,398 (cap reached)
   legalization up to 18.5 um, wire 771 to 794 mm
   after tree   setup -39.4 ps (TNS -5.65 ns), hold -83.5 ps at FF
                (bank 1's macro wdata_in[57]), 141,706 standard cells

Against r26 (the flow of 6eb52fc, BUFx2): setup -37.8 ps and hold -94.3
ps after the tree. r30's worst setup paths (``make`` tree report, slow
corner): ``u_fetch/fifo_wr_data[40]`` to ``data_addr[4][33]`` at -39.4 ps,
bank 1's macro read data into its forward register at -36.7 ps, bank 4's
write slot into its forward register at -32.9 ps. Its worst hold misses
are bank macro write data, whose read-modify-write path leaves less
setup slack than the slices keep.

The sixteen scan chains start within 21.5 ps of the mean clock arrival
at the slow corner and 13.5 ps at the fast one (``make scan-starts`` on
r30's tree database, placement parasitics). That report now follows a
chain through the delay cells as well as through buffers.

Global routing
--------------

r30's global routing (six threads, 56 minutes) with the stage's hold
repair freed to the delay cells as well:

.. code-block:: text

   ahead of GRT   hold repair of 94 cells, hold +10.3 ps (flow constraints,
                  placement parasitics)
   global route   0 overflow; M2 at 59.4% and M3 at 55.4% of their
                  resources, 32.6% over all layers; 1,172,940 um;
                  0 antenna violations
   GRT repair     setup -34.7 ps on 14 endpoints (TNS -0.247 ns), worst
                  at bank 5's forward register (forward_score[1])

The tree step's report on r30's global-route database (sign-off's
constraints, ``scan_en`` held at 0, placement parasitics; ``make
.../5_1_grt_summary.txt``) reads setup -28.4 ps at the slow corner
(TNS -0.172 ns), bank 5's macro read data into its forward register, and
hold -23.1 ps at the fast one on 113 bank macro write-data inputs, 4
header and 3 FIFO macro write-data inputs and 4 others. The bank macros'
write data comes from the read-modify-write path, whose setup slack the
tree step's write clock (a BUFx4 after the read clock) is there to give,
and the repair at global routing sped those paths up after the hold
repair. r24 missed hold at sign-off on the same inputs (-26.0 ps at FF).

For comparison, r29's global routing (three threads, 92 minutes): 164
hold cells ahead of it (+10.0 ps), 0 overflow, and the repair from -84.4
ps to -44.7 ps on 20 endpoints (TNS -0.490 ns), worst at bank 5's forward
register.
r26 (the flow of 6eb52fc) had read -9.9 ps on 22 endpoints there.

r28, taken up again from its tree database, spent more than 30 minutes
in the incremental global routing after its design repair (22 tracks of
overflow before it) without ending, as in the last session, and was
stopped.

r30's detailed routing (twelve threads, passes 0 to 5 asked): pin access
took 19 minutes, and the first pass ended with 48,496 violations after
1 hour 37 minutes and 18.1 hours of CPU time, peak 40.5 GB (r23: 48,909
after 39 minutes on twelve threads; r26: 55,217 after 2 hours 31 minutes
and 17.2 hours of CPU on seven). The run was stopped in its second pass
at the end of the session, so it has no routed database.

Bank forward clocks at global routing (r31)
-------------------------------------------

Run r31 takes r30's tree database through global routing with one step
added ahead of the hold repair there: the ECO stage's delay of the bank
forward registers' clocks (``flow/eco.tcl``, bank forward registers'
clock), with 10 ps of setup margin, 25 ps a BUFx4 at SS and 15 ps at FF,
on the placement parasitics of the built tree. 46 leaf nets of forward
registers missed the margin (-36.7 to +7.2 ps); 34 took 51 buffers, and
12 took none, because the registers' own launch slack was too small for
one step above the margin (-31.9 to +29.6 ps).

.. code-block:: text

   ahead of GRT   hold repair of 4 cells; -17.8 ps left on one scan input,
                  u_accum/g_bank[1].u_bank.forward_base[24] SI (RSZ-0064)
   global route   0 overflow, 1,173,294 um, 0 antenna violations
   GRT repair     setup -25.0 ps on 5 endpoints (TNS -0.074 ns), worst at
                  bank 5's forward register (r30: -34.7 ps on 14)

So the bank's forward registers gain about 10 ps at global routing, the
rest being held by the read-modify-write path out of the same registers.
The hold repair left one scan hop 17.8 ps short, for a reason not found
(its setup slack is large); that would be a miss in ``shift`` at
sign-off. The step is not in the flow of this commit, whose tree and
global routing are r30's.
