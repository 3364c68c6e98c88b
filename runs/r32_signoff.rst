r32: make signoff of commit 4ab3b9d
===================================

Run r32 is ``make signoff FLOW_CORES=12 JOBS=12`` from an empty build
folder in a clean checkout of commit 4ab3b9d: the RTL of commit d8cf688,
the bench that drives the design's inputs from its top module (7319a42),
the restitch that starts each scan chain near the mean clock arrival
(0ce8857) and the tree step's hold repair with the kit's delay cells
(220012b). Beside it ran only the stage report at global routing below (two
threads), the layout picture of the final database (one thread) and two
short own scripts that read the routed database.

Synthesis to global routing
---------------------------

Synthesis, floorplan and placement repeat r23's on twelve threads: the
same 123,728 cells and 19,945.5 um2, utilization 58.3%, and -23.3 ps on
81 endpoints after the placement repair (a bank macro's write data).
Stage times: synthesis 3.5 minutes, floorplan under a minute, global
placement 6, placement repair and legalization 3, the tree step 34 and
global routing 15, so detailed routing began 64 minutes after the start.

.. code-block:: text

   tree step     restitch: the sixteen chains start 0.4 to 20.0 ps from
                 the mean clock arrival (the step's own estimate)
                 hold chains 624 and 171 HB4xp67 in two rounds; five
                 slices, shortfall 120.0 to 30.5 ns, 9,475 cells in all
                 (RSZ-0060 ends each slice); legalization up to 20.3 um,
                 HPWL 772 to 799 mm (+4%)
   after tree    setup -7.9 ps, hold -9.1 ps (flow constraints)
   ahead of GRT  1 hold buffer on 2 endpoints, hold +10.1 ps
   global route  0 overflow, 1,177,723 um, 32.8% of all resources;
                 repair_design 417 buffers on 156 nets; repair_timing
                 from 878 failing endpoints to +0.003 ps (flow
                 constraints); 0 antenna violations
   instances     149,517; 142,919 standard cells with taps and fill aside

The tree step's report on the global-route database with sign-off's
constraints (``scan_en`` held at 0, placement parasitics; the
``5_1_grt_summary.txt`` target of the flow):

.. code-block:: text

   slow   setup +0.1 ps   (bank 5's macro read data into forward_score[11])
          hold -14.3 ps
   fast   setup +189.6 ps
          hold -20.8 ps   u_accum/g_bank[0].u_bank.write_score[5] D,
                          -15.7 ps header macro 1 wdata_in[24],
                          -15.2 ps u_topk/beat_window[14] D
   SLVT   1.9% of the standard cells

The picture of the routed block (cells by unit; the flow's layout picture
of the final database, the same as at global routing):

.. image:: r32_final.png

Detailed routing
----------------

Pin access took 8 minutes on twelve threads. The router's passes over
the whole block:

.. code-block:: text

   pass          0      1      2      3     4    5    6    7    8
   violations 49,862  9,150  7,301  1,073  642  381  251  187  142
   minutes       35     52     38     26    13   10    7    6    8

   3 hours 26 minutes in all, peak 43.9 GB (44.9 GB for the process);
   925,970 um of wire (M2 164,900 um, M3 322,016 um), 1,519,127 vias
   left after pass 8: 27 shorts (M2 7, M3 11, M4 8, M5 1), 24 metal
   spacing, 63 end-of-line keep-out, 12 end-of-line, 13 cut spacing,
   3 to be checked again

Against r23 on the same placement (48,909, 7,803, 6,334, 862, 328, 60,
44, 36, 36 over the same passes), the count fell more slowly from the
fourth pass but was still falling at the last (187 to 142), where r23's
had stopped at 36. The step ends after pass 8 (``flow/route.mk``) and
wrote its database with the 142 violations.

Where the violations lie (the router's report of pass 8, read by an own
script of instance and pin positions on the routed database):

.. code-block:: text

   x 0-20 um, y 40-50 um     135 of 142, most between u_topk's nets
   x 110-120 um, y 90-100 um   7 (u_regs)
   9 of the 142 are against a supply strap

These are the two places of r24's six shorts. In the 22 by 16 um corner
at x 0-22, y 36-52 um the cells, taps and delay cells fill 281 of 352 um2
(80%), against 117 um2 (33%) in the 22 um beside it: it holds 584
HB4xp67, 224 BUFx2 and 119 BUFx3 beside u_topk's logic. The corner is the
south end of the 545 ``bus_in`` pins on the west edge (y 40.5 to 80.4
um), and 544 of those pins drive one HB4xp67 each, the first cell of the
hold repair on the bus inputs, which is placed next to its pin. The
window at x 108-124, y 86-102 um (u_regs) holds 216 of 256 um2 (84%),
with 32 ICGx2, 127 BUFx8 and 283 scan flops.

The base flow's final report (both corners, extracted parasitics, flow
constraints) read setup -17.9 ps (TNS -0.105 ns) at the slow corner and
hold -28.7 ps slow, -32.9 ps fast. Fill, the final report, the GDS and
the top mesh (``make grid``) took about 20 minutes; sign-off 48.

Sign-off
--------

Sign-off (signoff 1.6d) of the top mesh's GDS, with the own checks beside
it:

.. code-block:: text

   verdict     SIGNOFF FAIL: 21 passed; failed: routing, drc, lvs, clocks;
               open: slack, electrical
   routing     FAIL: 27 shorts (M2 7, M3 11, M4 8, M5 1) and 15 of 19
               rule items, all at x 6 to 13 um, y 40 to 48 um but for a
               few at u_regs near (116, 95) um
   clocks      port skew passes at SS, TT and FF; clock slew at TT 31 of
               21,439 pins over 60 ps, worst 85.3 ps at
               u_unpack/prefix_group[23]; the three port-skew rows of the
               pending list failed as rows with nothing under them
   power       154.78 mW on +test=peak (payload inverted every cycle), TT
   lvs         FAIL: 19 shorts (VDD to clknet_0_u_regs/g_term[0].g_norm[1]
               .norm_clk, bus_in[73] to net45439, three u_topk nets to
               others and 14 more)
   drc         FAIL: M4.S.2 6 markers, V4.S.1-2-3 2 markers, all at x 9.9
               to 11.1 um, y 42.6 to 46.2 um; the deck ran on 80 of the
               die's 396 windows
   slack       setup SS -17.9 ps, 21 of 44,613 endpoints (TNS 0.113 ns),
               u_fetch/u_desc.read_index[1] to u_unpack/block[43];
               hold -29.0 ps SS (2 endpoints), -28.3 ps TT (3), -31.7 ps
               FF (9), in func and shift alike, worst from
               u_accum/u_scatter.row_score[5] to bank 0's write_score[5]
   slew        238 pins over 150 ps at SS (worst 210.2 ps at
               u_fetch/_50142_/A2), 88 at TT, 119 at FF (worst 192.0 ps at
               u_unpack/_20967_/B), in func and shift alike
   ir          VDD 2.19 % (15.3 mV), VSS 2.37 % (16.6 mV), limit 2.4 %,
               +test=peak with the bus payload inverted every cycle
   gatesim     24 of 24 items pass (synthesis and final netlists)
   passed      size, placement, structure, design, grid, bench, coverage,
               crossings, equiv, macros, parasitics, corners, power, ir,
               mutants (the five survivors of the README), gatesim, rtl,
               exceptions, constrained, sdc, goals
   own checks  vt-share 1.93 % of 143,844 cells; fourstate 0 of 4,524;
               scan-shift 0 of 16 chains failing; power-ratio idle 9.45 %,
               quarter 42.75 % (limit 40 %); ir-estimate VDD 2.893 %,
               VSS 2.949 % (limit 2.4 %); clock-skew res_in at SS up to
               +41.5 ps, 288 of 777 beyond 30 ps; enable-count 2 of 56;
               skip-rate worst 2.13

Against r24 (the same RTL, the flow before commit 0ce8857): port skew now
passes at every corner, and the scan hop that r25 missed by 0.665 ps no
longer misses; setup improved from -26.8 ps on 35 endpoints to -17.9 ps
on 21, while hold at SS and TT got worse (-18.3 and -19.8 ps on r24), now
at bank 0's write register fed from the scatter register. The routing
misses sit where r24's shorts sat. What the hold misses and the crowded
corner at the bus inputs need has not been tried on a layout.
