r04: open clock gates removed
=============================

The placement checks of ``make ci`` failed on r03's global placement: OpenSTA
found 128 unconstrained scan inputs in the fetch unit. Their chain
predecessors sat behind 16 clock gates that synthesis had inferred and whose
enable was later folded to a constant 1 (the enable pin was driven by a
``TIEHI`` cell). Such a gate does nothing, and OpenSTA passes no clock edge
through it, so its flops had no clock in the check. Sign-off's early run had
passed ``constrained`` on the same database, because it times these gates.

The floorplan hook now moves the loads of a gate held open to the gate's
clock and removes the gate (``Open clock gates removed: 16``). Run r04 took
commit 99a4735 from the floorplan through detailed placement on eight
threads, with the synthesis of r03.

.. code-block:: text

   instances 117036, standard cells 110444, SLVT 0.2 %, scan flops 18174 on 16 chains, clock gates 363

   slow  worst setup slack     -3.8 ps   tns       -4.6 ps   worst hold slack     -8.5 ps
   fast  worst setup slack    211.6 ps   tns        0.0 ps   worst hold slack    -15.1 ps
     u_fetch     -3.8 ps  u_fetch/block_room[2] -> u_fetch/data_outstanding[6]
     macro       -0.8 ps  u_fetch/g_header[0].u_sram.g_64.u_macro/rdata_out[56] -> clock gate enable in u_fetch
     io         +29.6 ps, lanes +3.0 to +17.5 ps, u_unpack +2.0 ps, u_accum +39.5 ps

.. list-table::
   :header-rows: 1

   * - Check
     - r03
     - r04
   * - worst setup slack at SS (ps)
     - -1.1
     - -3.8
   * - unconstrained endpoints in the flow's ``check_setup``
     - 128
     - 0
   * - CI placement checks on the global placement
     - fail (unconstrained)
     - pass (10 items)

On r04's global placement the CI steps after the flow passed: the placement
checks, the early sign-off run (lock, placement, exceptions, constrained,
sdc) and the floorplan check on the legalized copy (17 items).

.. image:: r04_place.png
   :width: 50%

Not checked in this run: clock tree, routing, hold repair and the IR drop.
