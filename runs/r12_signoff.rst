r12: detailed routing to its pass limit and sign-off
===================================================

Run r12 is the first run of the current flow whose detailed routing ran to
its end. It took the RTL of commit 4465c5e with the flow of commit 38bc928
(scan ports on a buffer each) on twelve threads. Synthesis and the
floorplan are r11's, and placement and the tree are those of the stitch
test described in r11's record, made with the same flow files in a build
folder of their own and copied in, so the run went on from global
routing. Everything from global routing to sign-off ran in one
``make signoff``.

Stages and times
----------------

.. code-block:: text

   stage                       wall time   result
   clock tree (stitch test)    27 min      slow -36.3 ps, hold +16.7 ps SS, +11.2 ps FF, 128,920 cells
   global routing and repair   20 min      0 overflow, 1,092,693 um, slow -42.6 ps on 76 endpoints
   detailed routing            4 h 54 min  2 violations after 25 passes, peak 43.7 GB
   fill, final report, GDS     9 min       slow -46.0 ps, hold -20.2 ps FF (flow's report)
   top mesh, report, GDS       8 min
   sign-off                    56 min      SIGNOFF FAIL, see below

Detailed routing
----------------

The router converged as in r10, its passes over the whole block taking
37, 56 and 45 minutes:

.. code-block:: text

   Pass      0      1      2      3    4    5   6   7   8   9  10  11  12  13  14 to 24
   r12  42,705  8,484  6,324  1,032  309  105  76  70  61  48  28   8   4   4   2
   r10  42,804  7,635  5,859    757  345  132  97  89  55  32  20   7   6   6   1

From the 14th pass to the 24th, 45 minutes in all, the router kept two
violations on one net, a V4 cut spacing and an M5 spacing on the clock net
``clknet_0_u_topk/_07494_`` at (20.9, 30.3) um, at the west end of the
bank row where r09 to r11 kept theirs. That net carries the trunk's
non-default rule. The pass limit of 24 ended the step, and antenna checks
after it found no violation. Wire length is 872,266 um (M2 163,644 um,
M3 301,530 um).

Sign-off
--------

``make signoff`` ran every check on the GDS with the top mesh in ``func``
and ``shift`` at SS, TT and FF, with the own checks beside it.

The verdict was SIGNOFF FAIL, for two reasons. The rows of
``signoff/pending`` for LVS shorts and for the scan port buffers had
nothing left failing under them, and port skew at TT, which r11 passed,
now misses on one register. The audit of the constraints was the last
check to end, after 55 minutes. The pending list was brought up to date after the
run: the two rows are removed and port skew at TT and the own clock skew
check are listed. A run of LVS, electrical and clocks alone on the same
GDS with that list (``--only lvs,electrical,clocks``) then gave LVS PASS
and electrical OPEN, every slew miss on the list. Its clocks check waits
for the same audit and was stopped unfinished when the working session
ended, so the verdict with the new list has not been read. The figures
are in ``runs/signoff.csv``.

.. code-block:: text

   check        r12                                                    r11
   routing      1 marker (V4 cut spacing on the clock net above)       5,558 markers, 626 shorts
   drc          1 marker (V4.S.1-2-3) at (20.92, 30.30) um             169 markers
   lvs          passes                                                 348 shorts
   port buffers passes                                                 5 scan ports
   ir           VDD 2.19% (15.3 mV), VSS 1.58%                         VDD 2.19%, VSS 1.58%
   setup SS     -34.2 ps, 47 endpoints, 670 ps in all                  -32.5 ps, 43 endpoints
   hold         SS passes; -10.1 ps TT (1), -19.3 ps FF (15)           -22.8 ps SS (scan inputs)
   slew         114 pins SS, 49 TT, 41 FF, worst 244.9 ps              60, 4, 21, worst 198.2 ps
   port skew    77.1 ps SS (2 of 1,530), 54.8 ps TT (1), 47.15 allowed   66.6 ps SS on 2
   clock slew   66 pins at TT, worst 126.0 ps (60 ps)                  78 pins, 117.2 ps
   power        141.9 mW at +test=peak, TT                             142.0 mW

Every scan input now passes hold and every scan port sits on one buffer.
The new hold misses are data paths into the top-k beat registers
(``u_accum/scan_window[13]`` to ``u_topk/beat_window[13]`` the worst),
which the repair ahead of global routing passed on placement parasitics
and the flow's own final report put at -20.2 ps at FF after routing. The
worst slew is a bus input buffer (``input1394``) and the bus input
registers behind it, on long wires from the west pins.

Own checks on the final database of the grid variant:

.. code-block:: text

   vt_share       SLVT 2.24% of 130,109 cells                          passes (35%)
   clock_skew     port registers within 35.8 ps of the mean at SS      misses (30 ps)
   power_ratio    idle 12.43%, quarter 48.52% of 68.763 mW             quarter misses (40%)
   ir_estimate    VDD 15.90 mV (2.27%), VSS 11.27 mV (1.61%)           passes (2.4%)
   fourstate      0 of 4,524 samples unknown                           passes
   enable_count   2 of 56 mismatches (header macro reads 576, 832)     misses
   scan_shift     0 of 16 chains failing                               passes

The clock skew miss is at SS alone: ``u_bus_pipe/east_valid`` at +35.8 ps
from the mean of the east bus registers and 16 of the 74 result-port
registers up to +32.6 ps; TT and FF pass.

Not run: the ECO stage, whose routing would take hours on this block, and
``make views`` on this database.

.. image:: r12_final.png
   :width: 50%
