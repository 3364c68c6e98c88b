r13: register gating for the quarter-rate stream, to global routing
==================================================================

Run r13 took the RTL with the gating of commits 1486714 to 25eab97 (load
enables behind valid bits in the lanes, banks, scatter and top-k, a gate
for each 16-word group of every touched map, counter clears inside their
enables) through synthesis, floorplan, placement, the tree and global
routing with the current flow, on eight threads beside r12's detailed
routing. It was run to judge the change's timing and its power with a
real clock tree before the next full run. It has no detailed routing.

.. code-block:: text

   stage                       wall time   result
   synthesis                   4 min 50 s  109,231 cells, 18,111 flops, 17,969.2 um2 (r11: 107,883, 17,810.7)
   floorplan                               utilization 52.4% (floorplan check passes, 52 +/- 1)
   placement                   14 min      slow -6.6 ps (TNS -78.8 ps), hold +11.8 ps SS, ideal clocks
   clock tree and hold repair  16 min      slow -7.6 ps, hold -68.0 ps SS and -71.5 ps FF
   global routing and repair   26 min      0 overflow, 1,070,664 um, setup and hold met by the repair's estimate

The tree's hold repair stopped after its first slice. Its buffers took the
shortfall below the 20 ps margin only from 102.1 ns to 101.5 ns, under the
2% a slice that the loop asks for, so it ended there with 646 cells,
where r12's tree went on for eleven slices and 7,671 cells. The repair
ahead of global routing then found 3,701 endpoints short of its 10 ps
margin and left the worst at +4.0 ps, for 2.3% more area, and setup
repair at global routing went from -25.6 ps on 594 endpoints to none.
The worst setup path before that repair was the header macros' loop
(``u_fetch/lowest[6]``), as in r12.

The power check on the global-route database, with the tree's clocks
propagated and parasitics from the global-route estimate
(``scripts/power_ratio.py`` on ``5_1_grt.odb``):

.. code-block:: text

   unit (mW)      load     idle   quarter     r11 quarter (routed)
   u_fetch        4.052    0.069    4.520     4.23
   u_unpack       5.658    0.028    1.663     1.61
   lanes (four)  31.073    0.040    5.902     6.32
   u_accum        6.017    0.030    1.727     3.87
   u_topk         0.338    0.013    0.192
   top            8.105    4.223    6.149     7.79
   standard cells 65.790   6.837   25.908    32.70
   idle 10.39%, quarter 39.38% of full load (r11: 11.6%, 48.0%)

The quarter-rate figure passes the 40% limit by 0.6 points on this
estimate, which flatters it in two ways. r11's and r12's figures come from
extracted parasitics on a routed block, and r13's top level holds fewer
hold buffers than a routed run of the flow does, because its tree's hold
repair stopped early: the top level draws 6.15 mW at quarter rate here
against 8.42 mW in r12's routed block (48.52% there). With r12's top level
the figure would read about 41%. The routed figure of this RTL is not
known.

Two further changes were tried on side branches and left out. A queue of
24 header descriptors in the fetch unit met the enable count at quarter
rate, but added 890 flops and about 3,800 cells, took the floorplan's
utilization to 53.8% against the frozen outline's 52 +/- 1, and still read
most headers twice at full load. A second gate below the fetch unit's gate
for its evaluation registers, open in 16% of quarter-rate cycles, moved
the estimate on a global placement by 0.3 points, within the estimate's
spread from one synthesis to the next.

Not run on r13: detailed routing, extraction, sign-off and the own checks
other than the power check and the floorplan and CI checks
(``ci-floorplan``, ``ci-checks`` and ``ci-early`` pass on its global
placement).
