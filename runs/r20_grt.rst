r20: the bank clocking of the tree step, to global routing
===========================================================

Run r20 took the placement of run r19 (RTL of commit 4fe1a19, synthesis
and placement on six threads) through the tree and global routing on eight
threads, with the tree step of commit b6d44e6. r19 had left the bank
macros' clocks about 200 ps after the forward register that takes their
read data, a write clock buffer that added about 90 ps where 18 ps were
assumed, and three macro clock moves that came out later than they
started. The step now adds BUFx4 to each bank macro's write clock one at a
time until the read-modify-write has 20 ps, undoes a move that leaves a
macro later, and delays the forward register's clock to 50 ps before its
macro's read clock.

.. code-block:: text

   bank   read-modify-write   write clock   then      macro read clock (SS)   forward register clock
          after the tree      buffers                  before and after move    buffers
   0          +0.9 ps              1        +67.6 ps   687.6 -> 602.9 ps            0
   1          -2.8                 1        +63.9      687.9 -> 602.6               0
   2          -0.4                 1        +66.3      685.7 -> 554.0               0
   3          +3.8                 1        +70.5      not moved                    2
   4          -2.7                 1        +63.9      680.6 -> 626.5               0
   5          -4.1                 1        +62.5      not moved                    2
   6         +13.1                 1        +79.6      672.1 -> 624.7               0
   7          +6.8                 1        +73.3      not moved                    2

The write clock buffer widened each bank macro's input setup, so the
advance, which that slack bounds, moved five of the eight clocks by 47 to
132 ps, and the other three took two forward register buffers each. No move
was undone.

.. code-block:: text

   stage                     r19                                   r20
   after the tree, repair    -109.6 ps on 764 endpoints to -27.2   -127.7 ps on 721 endpoints to +0.006 (none failing)
   after the tree, hold      -148.3 ps                              -127.1 ps (worst setup -1.4 ps after the hold slice)
   hold repair ahead of GRT  95 buffers, stopped at -43.8 ps        53 buffers, stopped at -13.3 ps
   global routing            0 overflow, 1,164,655 um               0 overflow, 1,155,745 um
   repair at global routing  -145.8 ps on 851 endpoints to -24.7    -64.5 ps on 678 endpoints to -9.6 (16 left)

The repair after the tree starts from a clock gate enable in the unpacker
(``u_unpack/u_beat_high_gate.u_icg/ENA``, -127.7 ps), which the repair
mends by sizing, as in r19. At global routing the worst paths at the start
of the repair were in the fetch unit (``u_fetch/newest_last[0]``, -64.5
ps), where the routing estimate lengthens the paths that the placement
estimate had met.

The repair at global routing ended at -9.6 ps on 16 endpoints (TNS -93.7
ps), worst ``u_topk/_14575_/ENA``. A separate timing session on the saved
database (the constraints read again, global-route parasitics, propagated
clocks) reads more: 30 endpoints, worst -32.0 ps, of which 21 start at an
input port:

.. code-block:: text

   count  worst (ps)  start -> end
      18     -32.0    res_ready -> u_topk/_145*_, rank[*], stream_end_code[*] (inferred clock gates and their loads)
       2     -22.0    axi_rvalid -> u_fetch/u_route.level[*]
       3      -6.8    u_fetch/e1_term[*] -> u_fetch/_608*_, look_pair_b[*][*]
       7      -1.7    seven single paths in the fetch unit and the unpacker

Hold in that session is -10.8 ps at FF, on a bank macro's write data from
the forward register (``g_bank[7]``), where the flow scales the macros'
hold check by 1.45 and the fast sign-off corner by 1.10 (about 17 ps less).

What is left is the input ports' budget into logic behind them. The RTL
opens each top-k entry's own gate from flops and keeps ``res_ready`` in the
entry's load condition, but synthesis's clock gate inference
(``clockgate`` in ``flow/synth.tcl``) turns that load condition into a
second gate below the first. A gate sits above its subtree, so its enable
must settle about 220 ps before a register input would. The inference
takes a selection, so leaving the top-k entries out of it is the next
change; it has not been made or run. The database was not routed
further, and its placement came from six threads where ``make signoff``
runs eight.

