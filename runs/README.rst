Runs
====

Each run that decided something has a record beside this table. Slack is at
SS in ``func`` with 5% derates and 30 ps of uncertainty, from the flow's own
report at the stage reached (ideal clocks before the tree, propagated after
it). Overflow and DRC
count are blank where the run stopped before routing.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Core area (um2)
     - Record
   * - r01
     - a06fc65 with the accumulate unit of f7df373, ``LANES = 8``
     - detailed placement
     - -279.6
     - -268.5
     - -14.5 (FF)
     -
     -
     - 41,822
     - r01_place.rst
   * - r02
     - a016d4e, ``LANES = 4``
     - detailed placement
     - -512.2
     - -473.0
     - -15.1 (FF)
     -
     -
     - 35,695
     - r02_place.rst
   * - r03
     - b917079, ``LANES = 4``
     - detailed placement
     - -1.1
     - -0.0015
     - -15.6 (FF)
     -
     -
     - 35,525
     - r03_place.rst
   * - r04
     - 99a4735, ``LANES = 4``
     - detailed placement
     - -3.8
     - -0.0046
     - -15.1 (FF)
     -
     -
     - 35,525
     - r04_place.rst
   * - r05
     - 99a4735, ``LANES = 4``
     - clock tree (routing stopped)
     - -54.4
     - -9.397
     - -133.6 (SS), -91.9 (FF)
     -
     -
     - 35,525
     - r05_cts.rst
   * - r06
     - 4465c5e, ``LANES = 4``
     - clock tree; global routing stopped by hand in its hold repair
     - -6.0
     - -0.015
     - -89.5 (SS), -74.4 (FF)
     - 0
     -
     - 35,626
     - r06_cts.rst
   * - r07
     - 4465c5e, ``LANES = 4``
     - sign-off (SIGNOFF FAIL, misses in signoff/pending)
     - -68.2
     - -0.449
     - -8.8 (FF)
     - 0
     - 0 in the router, sign-off DRC passes (80 of 396 windows)
     - 35,626
     - r07_route.rst
   * - r07e
     - 4465c5e, ``LANES = 4``
     - r07's routed block with the top mesh, sign-off (SIGNOFF OPEN, misses
       in signoff/pending); its timing repair stopped in detailed routing
     - -69.0 (sign-off)
     - -0.435 (sign-off)
     - -3.5 (FF, sign-off)
     - 0
     - sign-off DRC passes (80 of 396 windows)
     - 35,626
     - r07e_eco.rst
   * - r08
     - 4465c5e, ``LANES = 4``, synthesis and grid of commit 24e0fcf
     - global routing, with overflow; stopped in the repair after it
     - -43.3 (tree)
     -
     - -68.2 (tree, SS)
     - 18
     -
     - 35,626
     - r08_grt.rst
   * - r09
     - 4465c5e, ``LANES = 4``, r08's databases to the tree, global route
       hook of commit de4ad89
     - detailed routing (see its record)
     - -57.0 (global route)
     -
     - +7.8 (global route, SS)
     - 0
     - see its record
     - 35,626
     - r09_route.rst
   * - r10
     - 4465c5e, ``LANES = 4``, r08's placement
     - detailed routing, 1 violation from pass 14 to 18, not finished
     - -55.7 (global route)
     -
     - +12.3 (tree, FF)
     - 0
     - 1 (router)
     - 35,626
     - r10_cts.rst
   * - r11
     - 4465c5e, ``LANES = 4``, flow of 4dc81f7 from an empty build folder
     - sign-off on a block whose detailed routing was stopped after two
       passes (see its record)
     - -32.5 (sign-off)
     - -0.698 (sign-off)
     - -22.8 (SS, sign-off)
     - 0
     - 6,688 in the router; sign-off DRC 169 markers (80 of 396 windows)
     - 35,626
     - r11_signoff.rst
   * - r12
     - 4465c5e, ``LANES = 4``, flow of 38bc928 from r11's synthesis and
       floorplan and the stitch test's placement and tree
     - sign-off on a block routed to the end of the router's 24 passes
     - -34.2 (sign-off)
     - -0.670 (sign-off)
     - -19.3 (FF, sign-off)
     - 0
     - 2 in the router; sign-off 1 routing and 1 DRC marker (80 of 396
       windows)
     - 35,626
     - r12_signoff.rst
   * - r13
     - 25eab97 (r11's RTL with the quarter-rate gating), flow of 38bc928,
       eight threads to global routing, twelve after
     - sign-off on a block routed to 0 violations in 9 passes
     - -5.5 (sign-off; 0.0 after repair at global route, -7.6 after the
       tree)
     - -0.016 (sign-off)
     - -14.7 (FF, sign-off; +4.0 SS ahead of global routing)
     - 0
     - 0 in the router; sign-off routing and DRC pass (80 of 396 windows)
     - 35,626
     - r13_grt.rst, r13_route.rst
   * - r13e
     - as r13, the ECO stage of commits 527c007 to 25e0c61 on r13's routed
       block, ten threads; five attempts, and a sixth (check and third
       round) from the fifth's released block
     - sign-off on the repaired block: LVS fails on 4 shorts, routing and
       DRC on 447 and 27 markers, so sign-off of the project reads r13
     - -1.1 (sign-off, 2 endpoints)
     - -0.002 (sign-off)
     - -7.9 (FF, sign-off; -2.3 TT)
     -
     - 1 after the first round's 24 passes, 2 after the second round's;
       sign-off 4 shorts, 447 routing and 27 DRC markers
     - 35,626
     - r13e_eco.rst
   * - r14
     - 702e659 (r13's RTL) with the register-file margin in the constraints
     - detailed placement
     - -44.8
     - -3.142
     - -36.0 (FF)
     -
     -
     - 35,626
     - r14_place.rst
   * - r15
     - 4713c1b (register port, read port and commit-pass repairs, bank
       commit stage), register-file margin
     - global routing, setup repair stopped by hand
     - -58.1 placed, -107.1 after the tree, -121.9 at global routing
     - -3.466 placed
     - -59.0 (after the tree)
     - 0
     -
     - 35,626
     - r15_grt.rst
   * - r16
     - 0499cff (an adder for each slot of a bank word), register-file
       margin
     - detailed placement
     - -94.6
     - -23.458
     - -35.6 (FF)
     -
     -
     - 35,626
     - r16_place.rst
   * - r17
     - b9899c8 (the header macros' loop taken apart in the fetch unit,
       bank of 702e659), register-file margin
     - global routing, setup repair stopped by hand
     - -2.3 placed, -99.0 after the tree, -115.5 at global routing
     - -0.009 placed
     - -37.4 (FF, placed), -113.1 (after the tree)
     - 0
     -
     - 35,626
     - r17_place.rst
   * - r18
     - 2aeb148 (r17's RTL with the fetch unit's sixth step), register-file
       margin, tree step of 1591f1a
     - global routing and its repair
     - -17.3 placed, -62.9 after the tree, -75.3 at global routing
     - -0.751 placed
     - -33.5 (FF, placed), -146.8 (after the tree)
     - 0
     -
     - 35,626
     - r18_grt.rst
   * - r19
     - 4fe1a19 (the bank's forward register split), register-file margin,
       tree step of 1591f1a
     - global routing and its repair
     - -3.4 placed, -27.2 after the tree, -24.7 at global routing
     - -0.030 placed
     - -35.1 (FF, placed), -148.3 (after the tree)
     - 0
     -
     - 35,626
     - r19_grt.rst
   * - r20
     - 4fe1a19 (placement of r19), register-file margin, tree step of
       b6d44e6
     - global routing and its repair
     - +0.006 after the tree, -9.6 at global routing
     - -0.094 at global routing
     - -127.1 (after the tree), -10.8 (FF, global routing)
     - 0
     -
     - 35,626
     - r20_grt.rst
   * - r21
     - 4fe1a19 from an empty folder on eight threads, tree step of f9a141e
     - the tree and the hold repair ahead of global routing
     - -40.5 after the tree
     -
     - -115.3 (after the tree)
     -
     -
     - 35,626
     - r21_cts.rst
   * - r22
     - 4fe1a19 with synthesis of d449bef (no inferred gates in the top-k
       list), from an empty folder on twelve threads (``make signoff``)
     - detailed routing, stopped in its ninth pass at 38 violations
     - -4.1 after the tree, -60.1 after its hold repair, -21.3 at global
       routing
     - -0.184 at global routing
     - -69.8 (after the tree), +5.4 (ahead of global routing)
     - 0
     - 38 (router, pass 8)
     - 35,626
     - r22_signoff.rst
   * - r23
     - d8cf688 (the fetch unit's successor windows), from an empty folder on
       twelve threads (``make signoff``), detailed routing stopped after
       nine passes
     - detailed routing, 36 violations after pass 8, its tenth pass
       unfinished at the end of the session
     - -23.3 placed, -34.4 after the tree, -37.0 after its hold repair,
       -40.3 at global routing
     - -0.455 at global routing
     - -113.2 (after the tree), -9.2 (ahead of global routing)
     - 0
     - 36 (router, pass 8)
     - 35,626
     - r23_signoff.rst
   * - r24
     - r23's build folder from global routing (d8cf688), router ending
       after pass 8 (``make signoff``, twelve threads)
     - sign-off: FAIL (gatesim, routing, lvs, slack)
     - -26.8 (sign-off, 35 endpoints)
     - -0.342 (sign-off)
     - -26.0 (FF, sign-off)
     - 0
     - 36 (router, pass 8); sign-off 6 shorts
     - 35,626
     - r24_signoff.rst
   * - r25
     - 6eb52fc, ``make signoff`` in a clean checkout, eight threads (build
       folder not kept; figures from its sign-off report)
     - sign-off: FAIL on hold at SS (one scan hop), port skew at TT and FF
       and gatesim, beside the listed items
     - -
     - -
     - -0.665 (SS, sign-off)
     - -
     - -
     - 35,626
     - r27_cts.rst
   * - r26
     - 6eb52fc, ``make grid`` from an empty folder, eight threads; detailed
       routing again on seven threads
     - detailed routing, 55,217 violations after pass 0, stopped in pass 1
     - -37.8 after the tree, -9.9 at global routing (22 endpoints)
     - -0.053 at global routing
     - -94.3 (after the tree), -13.7 (ahead of global routing)
     - 0
     - 55,217 (router, pass 0)
     - 35,626
     - r27_cts.rst
   * - r27
     - r26's placement, restitch from the mean clock arrival, eight threads
     - global routing, stopped
     - -34.1 after the tree
     -
     - -157.1 (after the tree), -47.2 (ahead of global routing)
     -
     -
     - 35,626
     - r27_cts.rst
   * - r28
     - r26's placement, restitch from the mean arrival and the tree's hold
       loop going on past capped slices, eight threads
     - global routing, stopped in its incremental routing after the design
       repair (40 minutes); taken up again from its tree database, the
       same step had not ended after more than 30 minutes and was stopped
     - -63.1 after the tree
     -
     - -48.4 (after the tree), +7.1 (ahead of global routing)
     - 22
     -
     - 35,626
     - r27_cts.rst
   * - r29
     - r26's placement; the tree step's hold repair with the kit's delay
       cells, chains counted ahead; eight threads
     - global routing
     - -84.4 after the tree, -44.7 at global routing (20 endpoints)
     - -0.490 at global routing
     - -10.3 (after the tree), +10.0 (ahead of global routing)
     - 0
     -
     - 35,626
     - r30_cts.rst
   * - r30
     - r26's placement; delay cells, chains built a cell a round, the
       slices keeping 40 ps of setup slack; eight threads, six for global
       routing
     - detailed routing on twelve threads, 48,496 violations after pass 0
       (1 hour 37 minutes), stopped in pass 1 at the end of the session
     - -39.4 after the tree, -34.7 at global routing (14 endpoints)
     - -0.247 at global routing
     - -83.5 (after the tree), +10.3 (ahead of global routing)
     - 0
     - 48,496 (router, pass 0)
     - 35,626
     - r30_cts.rst
   * - r31
     - r30's tree database; the ECO stage's delay of the bank forward
       registers' clocks ahead of the hold repair at global routing (not in
       the flow); six threads
     - global routing
     - -25.0 at global routing (5 endpoints)
     - -0.074 at global routing
     - -17.8 (ahead of global routing, one scan input)
     - 0
     -
     - 35,626
     - r30_cts.rst
   * - r32
     - 4ab3b9d (RTL of d8cf688), ``make signoff`` from an empty build
       folder on twelve threads
     - sign-off: FAIL (LVS 19 shorts, DRC, routing; setup, hold, slew
       and own checks listed)
     - -7.9 after the tree, +0.003 at global routing, -17.9 (sign-off,
       21 endpoints)
     - -0.113 (sign-off)
     - -31.7 (FF, sign-off), -29.0 (SS)
     - 0
     - 142 (router, pass 8); sign-off 19 shorts
     - 35,626
     - r32_signoff.rst
