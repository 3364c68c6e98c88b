r15: the repaired RTL with the register-file margin, to global routing
======================================================================

Run r15 took the RTL of commit 4713c1b (the register port, read port and
commit-pass repairs, and a commit stage in each bank) with the
register-file margin through synthesis, placement, the tree and global
routing, on six and then eight threads. The setup repair at global
routing was stopped by hand after about 190 iterations, because its worst
slack did not move. No detailed routing was started.

.. code-block:: text

   stage                  result
   synthesis              112,136 cells, 18,757 flops, 18,360.7 um2 (r14: 109,231, 18,111, 17,969.2)
   floorplan              utilization 53.5% (r14: 52.3%; the floorplan check holds 52 +/- 1)
   placement              slow -58.1 ps (TNS -3,465.5 ps), hold +3.6 ps SS and -35.0 ps FF, ideal clocks
   clock tree and repair  slow -107.1 ps, hold -59.0 ps; the hold repair stopped after one slice (666 cells)
   global routing         0 overflow, 1,128,068 um; hold repair at 10 ps: 3,880 endpoints, 38 buffers
   setup repair at GRT    -121.9 ps on 933 endpoints at its start, unchanged when stopped

The commit stage cost 584 flops and 353 um2 in the accumulate unit and
took the floorplan out of the frozen outline's 52 +/- 1, so it was taken
out again (commit 0499cff and then 4ab150f), and the bank's path stays
open (r16). The fetch unit's repairs cost 61 flops and 69 um2.

The worst paths at placement were the header macros' loop:

.. code-block:: text

   count  worst (ps)  start -> end
      21     -58.1    M:u_fetch/g_header[*] -> u_fetch/lowest[*]
       2     -52.6    M:u_fetch/g_header[*] -> M:u_fetch/g_header[*]
      59     -52.2    M:u_fetch/g_header[*] -> u_fetch/look_avail[*][*]
       5     -30.8    u_fetch/look_avail[*][2] -> M:u_fetch/g_header[*]
       2     -11.4    M:u_accum/g_bank[*] -> u_accum/g_bank[*].u_bank.commit_data[*]

After the tree, the header macros had both their input and their output
paths short, so the tree step could not move their clock at all:

.. code-block:: text

   macro clock u_fetch/g_header[1]: latency 634.7 ps, input setup -63.5, output setup -115.5, input hold -45.5 ps, advance -103.5 ps
   macro clock u_fetch/g_header[0]: latency 635.1 ps, input setup -50.7, output setup -108.8, input hold -44.7 ps, advance -90.7 ps

The loop runs from the header macros' read data through the window compare
into flops that set their next read address (``lowest``, ``look_avail``)
and from those flops back into the macros, and both halves are short, so
no clock skew and no sizing mends it: the repair at global routing stayed
at -121.9 ps on ``u_fetch/lowest[9]``. The RTL must shorten the loop.
