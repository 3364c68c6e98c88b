r22: make signoff of the RTL with no inferred gates in the top-k list
=====================================================================

Run r22 is ``make signoff FLOW_CORES=12 JOBS=12`` from an empty build
folder on the RTL and flow of commit d449bef: the RTL of 4fe1a19 and the
tree step of r20 and r21, with synthesis leaving the top-k list out of its
clock gate inference, so that ``res_ready`` reaches no gate enable.

Synthesis to global routing
---------------------------

.. code-block:: text

   synthesis        117,694 cells, 18,908.8 um2 (r21: 114,393 and 18,699.3), 19,219 flops;
                    375 inferred clock gates (ICGx1) and 262 from the RTL (ICGx2)
   floorplan        utilization 55.2% (make ci-floorplan: 55.3%, the strip below the north row 62.9%)
   write clocks     one BUFx4 on seven banks, none on bank 4; read-modify-write -3.2 to +35.9 ps before,
                    +35.9 to +78.1 ps after
   macro moves      five applied (two FIFO macros on one net), the rest left as built
   forward clocks   no buffer on 24 register groups, one on 34, two on 6
   after the tree   repair from -116.6 ps on 1,995 endpoints (u_unpack/u_beat_high_gate, a clock gate
                    enable) to -4.1 ps on 4 endpoints (TNS -8.9 ps); the hold repair then added
                    1,408 buffers in two slices, stopped by RSZ-0060 at -69.8 ps, and left setup at -60.1 ps
   ahead of GRT     41 hold buffers, hold +5.4 ps
   global routing   0 overflow, 1,243,460 um, 1,330,145 vias; repair_design 648 buffers on 279 nets
   GRT repair       from -490.9 ps on 1,254 endpoints (u_fetch/copy_wr_data[0][0]) to -21.3 ps on
                    49 endpoints (TNS -184.4 ps), worst u_accum/g_bank[6].u_bank.forward_score[3]

The stage times were: synthesis to detailed placement about 10 minutes,
the tree step 33 minutes, global routing with its repairs 29 minutes.

Detailed routing
----------------

Pin access took 10 minutes. The router's passes over the whole block:

.. code-block:: text

   pass          0      1      2     3     4    5    6    7    8
   violations 49,938  9,006  7,412   708   216   95   39   42   38
   minutes       39     51     42    32    14   12   17   16   13

   peak 44.0 GB; 994,864 um of wire and 1,533,714 vias after pass 8
   left after pass 8: 24 metal spacing (M2 7, M3 13), 9 shorts (M2 2, M3 7),
   2 cut spacing on V4, 2 rechecks, 1 end-of-line keep-out

Each pass from the sixth took 13 to 17 minutes and left 38 to 42
violations, against r13's 9, 9 and 0 at the same passes (record
``r13_route.rst``); the pass counts of r13 were higher from the first
(40,607 and 6,275). The run was stopped in its ninth pass, about 5 hours
40 minutes after it began, at the end of its session, so it has no final
database, no GDS and no sign-off verdict; power, IR, DRC, LVS and routed
timing of this RTL have not been taken. Global routing's wire length is
7.6% above r20's (1,243,460 against 1,155,745 um), with the same outline.
