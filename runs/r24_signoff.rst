r24: sign-off of r23's global-route database
============================================

Run r24 is ``make signoff FLOW_CORES=12 JOBS=12`` on the build folder of
r23 (RTL of d8cf688), whose results through global routing were kept; its
flow inputs differ from r23's only in the router's pass limit (8, commit
3d1dcd9), so the run started at detailed routing. The bench files of
commit eef2032 were read by sign-off.

Detailed routing repeated r23's passes 0 to 8 (48,909 first, 36 left) and
wrote its database. Sign-off of the top mesh's GDS (signoff 1.6d):

.. code-block:: text

   SIGNOFF FAIL qe_engine: 22 passed; failed: gatesim, routing, lvs, slack;
   open: clocks, electrical
   power       152.5 mW on +test=peak (payload inverted every cycle), TT
   ir          VDD 2.19 % (15.3 mV), VSS 2.28 % (16.0 mV), limit 2.4 %
   setup SS    -26.8 ps, 35 endpoints, bank 5 macro read data to forward_score
   hold        -18.3 ps SS, -19.8 ps TT (u_fetch spare_route[5]),
               -26.0 ps FF on 22 (bank 0 macro write data)
   slew        269 pins over 150 ps at SS, 81 at TT, 91 at FF
   routing     6 shorts (u_regs at 115 x 94 um, u_topk at 7 x 46 um),
               spacing and end-of-line markers at the same two places
   gatesim     +test=resets, abort and regs fail on the synthesis and
               final netlists at every start value: a new read address
               after an error beat (c + 6 to c + 325); the RTL passes them
   own checks  power-ratio: quarter rate 42.78 % of full load (limit 40 %);
               ir-estimate: VSS 3.00 % (limit 2.4 %); clock-skew,
               enable-count and skip-rate misses as listed

The gate-level failures of the read-after-error rule are not yet
explained; the equivalence check passed on the same netlists.
