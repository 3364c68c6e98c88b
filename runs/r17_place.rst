r17: the header macros' loop taken apart, placed
================================================

Run r17 placed the RTL of commit b9899c8 (the bank as at 702e659), with
the register-file margin, on four threads beside other work. In r15 the header macros' loop
was short by about 120 ps after the tree and the repair at global routing
could not move it, because the macros' read data set the next read address
in the same cycle through the window compare (``lowest``, ``look_avail``)
and those flops fed the macros' address back.

The fetch unit now keeps, in flops beside the macros, each header's
last-of-window and end-of-list flags and the step from its window to the
next (1 to 7), so a term's next window and its look-ahead come from
registers. A step of 8 or more is read from the macro a cycle later and no
window starts until then. The block maxima are registered as read and
compared a stage later, and each term's look-ahead slot and pair address
are registers. The change took five commits (cf27768 to b9899c8). A
sixth step, which writes the flop copy a cycle after its macro and selects
the write address through a one-hot term, was measured only on a synthesis
of the fetch unit alone; it is kept as ``r17_fetch_loop_step6.patch``
(``git am`` on this commit) and is not in the RTL.

.. code-block:: text

   synthesis    112,063 cells, 19,057 flops, 18,415.9 um2 (fetch unit 34,501 cells, 5,758 flops, 4,426.4 um2;
                r14's fetch unit 31,163, 4,813, 3,931.2)
   floorplan    utilization 53.8% against 52 +/- 1 (listed in signoff/pending as floorplan_utilization)
   placement    slow -2.3 ps (TNS -8.8 ps), fast +208.4 ps, hold -0.0 ps SS and -37.4 ps FF, ideal clocks
   regions      54.3%, 58.2%, 59.7%, 59.1%, 51.7% and 50.2%, every one within the placer's 62%

Every failing endpoint at SS (placement parasitics):

.. code-block:: text

   count  worst (ps)  start -> end
       1     -2.3     u_fetch/e1_valid -> u_fetch/refill_free[*]
       1     -1.8     u_unpack/issue_step[*] -> g_lane[*].u_lane/entry_divisor_triple[*]
       4     -1.5     u_fetch/list_base[*] -> u_fetch/header_addr[*][*]
       1     -0.8     M:u_accum/g_bank[*] -> M:u_accum/g_bank[*]
       1     -0.3     u_fetch/record_read[*] -> u_fetch/allocated[*][*]

The header macros have no failing path left, and the bank's
read-modify-write, -18.3 ps in r14 on the same bank RTL, reads -0.8 ps
here, which is within the spread of one synthesis to the next. Every
bench run passes, ``+test=peak`` is unchanged (19,612 cycles against
19,584), 46 of the 51 skip-rate cases are 1 to 3 cycles faster and none
slower, and the SRAM enable counts are unchanged. The clock tree, routing
and sign-off of this RTL have not run.
