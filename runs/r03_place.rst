r03: retimed fetch unit, placement within target
================================================

Run r03 took commit b917079 (four lanes, the retimed fetch unit, the lane
entry stage and the flow-only cut of the ``scan_en`` setup paths) through
``make place`` on eight threads. It is the first run within the placement
target of -47 ps at SS.

.. code-block:: text

   total                  107329    18194    17766.3      (synthesis: cells, flops, um2)
   core                   171.990 x 206.550 um     utilization 51.9 %
   instances 116654, standard cells 110046, SLVT 0.1 %, scan flops 18174 on 16 chains, clock gates 379

   slow  worst setup slack     -1.1 ps   tns       -1.5 ps   worst hold slack     -6.1 ps
   fast  worst setup slack    211.1 ps   tns        0.0 ps   worst hold slack    -15.6 ps
     macro       -1.1 ps  u_fetch/g_header[0].u_sram.g_64.u_macro/rdata_out[62] -> u_fetch/look_slot[6][2]
     u_fetch     -0.4 ps  u_fetch/_53868_/QN -> u_fetch/refill_free[7]
     io          +4.4 ps  axi_arready -> u_fetch/header_beats_left[0][20]
     lanes       +3.0 to +20.3 ps, u_unpack +3.0 ps, u_accum +32.2 ps, u_topk +111.2 ps

.. list-table::
   :header-rows: 1

   * - Class
     - r02 (ps)
     - r03 (ps)
   * - header macro to fetch
     - -512.2
     - -1.1
   * - fetch, register to register
     - -440.9
     - -0.4
   * - lanes
     - -121.3
     - +3.0
   * - unpacker
     - +9.6
     - +3.0
   * - I/O
     - +60.5
     - +4.4

The remaining margin is thin everywhere: the header read loop, the refill
address update and the AXI ready input to the refill count all sit within
5 ps of zero, and the clock tree, hold buffers and routing are still ahead.
The fetch unit's header read loop is the first candidate for another stage.

The project's floorplan check passed every item on this database
(utilization 52.0%, aspect 1.201, 14 macros in R0 or MY, no cell in a halo
or in the bus band, 1,579 pins on their edges on M4 to M7, 18,174 scan flops
on 16 chains). The flow's own ``check_setup``, which
reads its constraints with ``scan_en`` live, reported 128 unconstrained scan
inputs in the fetch unit. Sign-off's early run on the same database, with the
committed constraints in ``func`` and ``shift``, passed ``constrained`` (19
items), ``sdc`` (21) and ``exceptions`` (3), so they come from the flow's own
reading and do not reach sign-off.

.. image:: r03_place.png
   :width: 50%

Not checked in this run: clock tree, routing, hold repair and the IR drop.
