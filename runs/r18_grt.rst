r18: the fetch unit's sixth step and a new tree step, to global routing
=======================================================================

Run r18 took r17's RTL with the sixth step of the fetch unit's change
(commit 2aeb148: the flop copy beside the header macros written a cycle
after its macro, the header write address through a one-hot term) through
synthesis, placement, the tree and global routing on eight threads, with
the register-file margin. Its tree step (commit 1591f1a) bounds the macro
clock advance by paths from registers and ports only, so that a bank's own
read-modify-write no longer holds it back, and hangs each bank macro's
write clock one to three BUFx2 after its read clock.

.. code-block:: text

   synthesis       112,473 cells, 19,089 flops, 18,450.0 um2 (fetch unit 34,355 cells, 5,790 flops, 4,415.6 um2)
   floorplan       utilization 53.8% (r17 53.8%)
   placement       slow -17.3 ps (TNS -750.9 ps), hold +7.9 ps SS and -33.5 ps FF, ideal clocks
   after the tree  slow -62.9 ps, hold -146.8 ps (r17 -99.0 and -113.1 ps)
   global routing  0 overflow, 1,152,516 um; setup repair from -89.9 ps on 1,391 endpoints to -75.3 ps on 492

The placement's worst path is a bank's read-modify-write (read data of
``g_bank[5]`` through the adder into its write data, -17.3 ps, r17 -0.8
ps), a spread of one placement to the next on an unchanged bank. After the
tree the worst group is still the bank macros' read data into the forward
register, now 243 endpoints at -62.9 ps (r17 509 at -99.0 ps), and the
fetch unit's flop copy write, r17's second group at -74.1 ps, has left the
list:

.. code-block:: text

   count  worst (ps)  start -> end
     243     -62.9    M:u_accum/g_bank[*] -> u_accum/g_bank[*].u_bank.forward_data[*]
      16     -48.9    res_ready -> u_topk/_145*_ (inferred clock gates of the top-k list)
      48     -42.9    u_fetch/e2_shape_a[*] -> u_fetch/record_entry[*][*]
       5     -41.2    u_fetch/data_record_read[*] -> u_fetch/data_burst[*]
      20     -35.6    u_fetch/cand_current[*] -> u_fetch/lowest[*]

The forward register took the written word, the end of the whole
read-modify-write with the fanout buffers of the final slot select. The
bank macros' clocks came 200 ps after the forward register's at SS: the
macro copies hang below a chain of eight delay buffers that the tree put
ahead of the bank's ungated registers, while the forward register sits
behind an inferred gate on another branch. The advance moved them by 10 to
57 ps only, because it was bounded by the read address from the scatter.

The hold repair ahead of global routing added 76 buffers and stopped at
-34.8 ps, on the bank macros' write data from the forward register, whose
other paths into the same pins left no setup slack for buffers there. The
run ended at the end of its global-route repair; its database was not
routed further.
