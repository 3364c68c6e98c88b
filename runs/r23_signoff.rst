r23: make signoff of the fetch unit with full successor windows
================================================================

Run r23 is ``make signoff FLOW_CORES=12 JOBS=12`` from an empty build
folder on the RTL of commit d8cf688. Its fetch unit keeps each header's
successor window (20 bits) in the flop copy beside the header macros, in
place of a step of 1 to 7, so that a skipped window whose successor lies
eight or more windows away costs no second cycle. Above four lanes the
descriptor queue holds 64 entries, which leaves the four-lane block as it
was. The flow is that of r22, with detailed routing stopped after nine
passes (commit 3d1dcd9, made before the stage began).

Synthesis to global routing
---------------------------

.. code-block:: text

   synthesis        123,728 cells, 19,945.5 um2 (r22: 117,679 and 18,986.1), 21,453 flops;
                    the fetch unit 40,583 cells, 5,418.2 um2, 8,010 flops (r22: 34,050, 4,391.2, 5,790);
                    375 inferred clock gates (ICGx1) and 262 from the RTL (ICGx2)
   floorplan        utilization 58.3% (make ci-floorplan: 58.4%); north row 64.1%, the strip
                    below it 64.2%, middle 64.5%, against PLACE_DENSITY 0.62
   placement        -23.3 ps on 81 endpoints after the repair (r22: -1.2 ps on 5),
                    worst a bank macro's write data
   after the tree   repair from -166.2 ps on 1,285 endpoints (u_fetch/_71643_, an inferred clock
                    gate's enable) to -34.4 ps on 16 endpoints
                    (worst u_accum/g_bank[5].u_bank.forward_score[3]); the hold repair stopped at its
                    first slice (RSZ-0060, 710 cells) with hold at -113.2 ps and setup at -37.0 ps
   ahead of GRT     111 hold buffers, hold -9.2 ps (RSZ-0064)
   global routing   0 overflow, 1,180,825 um (r22: 1,243,460), 1,331,425 vias;
                    repair_design 368 buffers on 151 nets
   GRT repair       from -82.2 ps on 913 endpoints (a header macro's write data) to -40.3 ps
                    on 18 endpoints (TNS -0.455 ns), worst u_accum/g_bank[5].u_bank.forward_score[10]

The stage times were: synthesis to detailed placement about 17 minutes
(global placement 10), the tree step 37 minutes, global routing with its
repairs 27 minutes.

An own timing run on the global-route database (slow corner, global-route
parasitics) reads -41.7 ps setup and -666 ps TNS. The worst paths all end
at bank 5's forward register, from its macro's read data through the
score adder: the macro's read clock arrives at 736.1 ps and the forward
register's at 592.5 ps, so the register is clocked about 140 ps before
the macro whose word it takes. The tree step had set that group 57 to 72
ps before the macro's latency at the time. Hold reads -41.0 ps at a bank
macro's write data (bank 0) and -18.7 ps at a fetch-unit register.

Detailed routing
----------------

Pin access took 9 minutes. The router's passes over the whole block:

.. code-block:: text

   pass          0      1      2     3     4    5    6    7    8
   violations 48,909  7,803  6,334   862   328   60   44   36   36
   minutes       39     59     46    28    12   10   10   10    9

   peak 43.4 GB; 929,478 um of wire (M2 165,951 um, M3 321,330 um) and
   1,515,503 vias after pass 8 (r22: 994,864 um and 1,533,714)
   left after pass 8: 16 shorts (M2 5, M3 4, M4 2, M5 1), 10 metal spacing
   (M3 7), 9 end-of-line keep-out, 3 end-of-line, 2 cut spacing

An end iteration of 9 runs ten passes, numbered 0 to 9, one more than the
flow's comment had counted; the flow now sets 8, so that the step ends
after pass 8 and writes its database. The tenth pass was still running at the end
of the session, with 36 violations at its 20% mark after 10 minutes, so
the step had not written its database, and r23 has no routed database,
no GDS and no sign-off verdict. Power, IR, DRC, LVS and routed timing of
this RTL have not been taken. The counts fell faster than r22's from the
fourth pass (60 against 95 at the sixth) and stopped at 36 in the eighth
and ninth.
