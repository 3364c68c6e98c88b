r19: the bank's forward register split, to global routing
==========================================================

Run r19 took the RTL of commit 4fe1a19 through synthesis, placement, the
tree and global routing on eight threads, with the tree step of run r18.
In r18 the bank macros' read data into the forward register was the worst
group after the tree, because that register took the written word at the
end of the read-modify-write. It now holds the old word, the slot and the
new score, and the written word is rebuilt from them after its flops.

.. code-block:: text

   synthesis       114,393 cells, 19,233 flops, 18,699.3 um2 (accumulate unit 16,764 cells, 2,421 flops, 2,100.6 um2;
                   r18 14,539, 2,277, 1,826.9)
   floorplan       utilization 54.5% (r18 53.8%)
   placement       slow -3.4 ps (TNS -30.1 ps), hold +3.2 ps SS and -35.1 ps FF, ideal clocks
   after the tree  setup repair from -109.6 ps on 764 endpoints to -27.2 ps, hold -148.3 ps
   global routing  0 overflow, 1,164,655 um; setup repair from -145.8 ps on 851 endpoints to -24.7 ps on 38

The split costs 18 flops a bank and 273.7 um2 of synthesized area in the
accumulate unit, more than the flops and the rebuild select account for
(about 90 um2), and takes the floorplan stage 0.7 points further from the
frozen outline. After the tree the forward register's group shrank to 17
endpoints at -27.2 ps, and the rest are input ports into clock gate
enables:

.. code-block:: text

   count  worst (ps)  start -> end
      17     -27.2    M:u_accum/g_bank[*] -> u_accum/g_bank[*].u_bank.forward_score[*]
       2     -18.9    axi_rvalid -> u_fetch/u_route.level[*]
      12     -13.2    res_ready -> u_topk/_145*_ (inferred clock gates of the top-k list)
       4      -3.9    input942 -> u_fetch/_608*_ (an input port into inferred clock gates of the fetch unit)

The worst path shows why the forward register still misses: the bank
macro's read clock reaches the macro at 745 ps at SS, the forward register
at 540 ps. Three of the eight advances made the macro later (639 to 668
ps), since a move's gain is estimated without the longer wire from the new
net to the copy. A BUFx2 on a write clock added about 90 ps into the macro
pin, far more than the 18 ps that the step assumed.

At global routing the repair started at -145.8 ps on a bank macro's write
data (``g_bank[1]``, ``wdata_in[22]``), after the hold repair ahead of it
had added 95 buffers and stopped at -43.8 ps, and ended at -24.7 ps on 38
endpoints (``u_fetch/_60857_/ENA``). The database was not routed further.
