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
of the fetch unit alone; it was kept as ``r17_fetch_loop_step6.patch``
(``git am`` on this commit) and is applied at commit 2aeb148 (run r18).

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

The tree
--------

The same database went on through the clock tree in the session that
wrote this record (six threads). The header macros now have slack on both
sides, so the tree step delays their clocks slightly for input hold:

.. code-block:: text

   macro clock u_fetch/g_header[0]: latency 676.0 ps, input setup 16.3, output setup 290.0, input hold -48.3 ps, advance -23.7 ps
   macro clock u_fetch/g_header[1]: latency 676.4 ps, input setup 4.6, output setup 309.1, input hold -53.1 ps, advance -35.4 ps

After the tree and its repair the worst setup slack at SS is -99.0 ps and
hold -113.1 ps; the hold repair stopped after one slice (678 cells). With
the tree's clocks propagated:

.. code-block:: text

   count  worst (ps)  start -> end
     509     -99.0    M:u_accum/g_bank[*] -> u_accum/g_bank[*].u_bank.forward_data[*]
     384     -74.1    u_fetch/beat_phase[*] -> u_fetch/step_copy[*][*]
      13     -63.9    u_unpack/field_group[*] -> u_unpack/u_schedule.g_four.first_cycle[*]
      42     -62.8    u_fetch/record_read[*] -> u_fetch/commit_pos[*][*]
     173     -58.5    u_fetch/data_record_read[*] -> u_fetch/data_addr[*][*]
     129     -53.1    u_fetch/refill_left[*] -> u_fetch/header_beats_left[*][*]

The bank macros' read data into the forward register (the read-modify-write
that also ends at the macro's write data) is now the worst group: the
tree places the bank macros' clocks after the registers' and the advance
is held back by their input setup. The write of the new flop copy
(``step_copy``) is the next, which the sixth step in
``r17_fetch_loop_step6.patch`` registers.

Global routing found no overflow (1,156,113 um). The hold repair ahead of
it took 4,272 endpoints below its 10 ps margin and added 126 buffers, and
the setup repair at global routing started at -115.5 ps on 2,504
endpoints, worst ``u_accum/g_bank[3].u_bank.forward_data[16]``. The run
was stopped by hand after that repair's first 100 iterations, at the end
of its session.
