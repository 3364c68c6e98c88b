r02: four lanes
===============

The first run with ``LANES = 4`` (commit a016d4e, ``make place``, eight
threads) gave the outline and the unit timing at the chosen size.

.. code-block:: text

   total                  109220    17679    17894.8      (synthesis: cells, flops, um2)
   core                   172.368 x 207.090 um     utilization 51.9 %
   instances 122721, standard cells 116119, SLVT 0.3 %, scan flops 17659 on 16 chains, clock gates 360

   slow  worst setup slack   -512.2 ps   tns  -473042.5 ps   worst hold slack     -1.7 ps
   fast  worst setup slack     27.9 ps   tns        0.0 ps   worst hold slack    -15.1 ps
     macro     -512.2 ps  u_fetch/g_header[0].u_sram.g_64.u_macro/rdata_out[62] -> u_fetch/look_pos[5][1]
     u_fetch   -440.9 ps  u_fetch/refill_term[1] -> u_fetch/header_addr[4][34]
     lanes     -94 to -121 ps  u_unpack/issue_step[1] -> g_lane[1].u_lane/g_divide[0].g_carry.remainder[2]
     u_unpack    +9.6 ps, u_accum +39.1 ps, u_topk +103.7 ps, io +60.5 ps

Three causes were read from the paths and the repair log:

* The fetch unit is still the worst, with the RTL of r01.
* With four lanes the unpacker's issue select (posting j or j + 4) sits in
  front of the divider's first stage, which also forms the divisor and its
  triple. The lane now registers the posting and the two divisor sums in an
  entry stage (``LANE_LATENCY`` 11). The bench's peak figures are unchanged
  (19,612 cycles measured, 19,584 stated), because the extra cycle falls in
  the overlap of issue and scan.
* Repair spent its effort on ``scan_en``, which the flow's own constraints
  leave live for hold repair: its worst endpoints were scan-enable pins at
  -646 ps against a 283 ps input budget. The flow's constraints now cut its
  setup paths, which sign-off times in ``shift`` at 3 ns.

.. image:: r02_place.png
   :width: 50%

Not checked in this run: clock tree, routing, hold repair and the IR drop.
