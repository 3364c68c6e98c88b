r16: an adder for each slot of a bank word, placed
===================================================

Run r16 placed the RTL of commit 0499cff, in which each bank summed every
slot of the word read and selected the written slot after the adders, in
place of r15's commit stage, to take the slot select off the path from
the macro's read data. It ran on four threads beside r15.

.. code-block:: text

   synthesis   111,990 cells, 18,173 flops, 18,260.2 um2 (accumulate unit +223 um2 over r14)
   floorplan   utilization 53.1%, outside the frozen outline's 52 +/- 1
   placement   slow -94.6 ps (TNS -23,457.8 ps), fast +139.2 ps, ideal clocks

.. code-block:: text

   count  worst (ps)  start -> end
     352     -94.6    M:u_accum/g_bank[*] -> M:u_accum/g_bank[*]
     164     -61.9    M:u_accum/g_bank[*] -> u_accum/g_bank[*].u_bank.forward_data[*]
       6     -73.7    u_fetch/look_avail[*][1] -> M:u_fetch/g_header[*]
      61     -45.8    M:u_fetch/g_header[*] -> u_fetch/look_avail[*][*]

The four adders load each read data bit four times, and the bank's
read-modify-write got worse (-94.6 ps against -18.3 ps in r14), so the
change was taken out (commit 4ab150f). The fetch unit's paths moved by
tens of picoseconds from r15 with the same fetch RTL, which is the spread
of one synthesis and placement to the next.
