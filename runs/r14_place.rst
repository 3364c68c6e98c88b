r14: the register-file margin on the placed RTL of 702e659
==========================================================

Run r14 placed the RTL of commit 702e659 (the RTL of r13) with the
constraints' new register-file margin (specification, Register file
margin), on eight threads from an empty build folder, to see which paths
the margin breaks before the RTL repairs went in. The margin scales the
fakeregfile arcs at SS to a read delay of 331 ps in place of 240 ps and to
72.5 ps of setup and hold in place of 50 ps. The flow takes the worst of
each corner's factors, because it loads the slow and fast corners
together.

.. code-block:: text

   synthesis     109,231 cells, 18,111 flops, 17,969.2 um2 (as r13)
   floorplan     utilization 52.3%
   placement     slow -44.8 ps (TNS -3,142.0 ps), fast +189.9 ps, hold +3.3 ps SS and -36.0 ps FF, ideal clocks
                 r13 on the same RTL without the margin: slow -6.6 ps (TNS -78.8 ps)

The failing endpoints at SS by start and end, from the placed database
with placement parasitics (``M:`` marks a macro pin):

.. code-block:: text

   count  worst (ps)  start -> end
      57     -44.8    M:u_fetch/g_header[*] -> u_fetch/look_avail[*][*]
       3     -39.0    M:u_fetch/g_header[*] -> u_fetch/windows_open[*]
      21     -37.8    M:u_fetch/g_header[*] -> u_fetch/lowest[*]
       2     -34.9    M:u_fetch/g_header[*] -> M:u_fetch/g_header[*]
       3     -24.4    u_fetch/record_read[*] -> u_fetch/refill_free[*]
      33     -22.2    u_fetch/refill_left[*] -> u_fetch/header_addr[*][*]
      74     -18.3    M:u_accum/g_bank[*] -> M:u_accum/g_bank[*]
       3     -16.5    u_fetch/write_pos[*][4] -> M:u_fetch/g_header[*]

Two groups carry the margin's cost. The header macros' loop (read data
through the window compare into the next read address and the look-ahead
flags) lost about 40 ps, and a bank's read-modify-write (read data through
the add into the same macro's write data) went from slack to -18.3 ps.
The rest of the fetch unit's misses are flop to flop and were near zero
before. The bank path led to the change in r15, and the loop is open.
