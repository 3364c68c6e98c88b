=======================
qe_engine design review
=======================

The architecture was reviewed against the requirements before design work
began, by working concrete cases through it and recomputing its budgets. A
second review of the fixed plan followed. Every fault shown with a failing
case is listed below with its fix and the test or run that covers it. Rows
1 to 13 come from the first review, rows S1 to S3 from the second, and rows
C1 and C2 record changes to the plan made while the specification was
written, which were reviewed in the same way. Rows F1 to F5 record findings
made while the RTL was simulated, synthesized, placed and given its clock
tree, and rows F6 to F11 findings on the routed design and its interface.

Testbench runs are named by their ``+test`` option and flow runs by their
name in the run table. The status column of rows 1 and 12, S3, C1, F3 and
F6 to F11 is for the RTL of commit 4fe1a19, with four lanes, and the other rows keep the status of commit 3187e3d. On it every
bench run passes (``+test`` peak, load, idle, quarter, resets, abort,
stream, skip, skiprate, limits, random and regs; skiprate includes the
far-skip cases of ``+test=skipfar``), and the skip-rate check
(``make skip-rate``) fails on the figures that ``+test=skiprate`` prints
(row F3). The RTL of d8cf688 was signed off in run r32 (``make signoff``):
SIGNOFF FAIL on LVS, DRC and routing, where the router left 142
violations after its ninth pass, with setup, hold and slew misses listed.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 25 18 16

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - Fixed 16-entry header queues per term refill too slowly for 64 cycles
       of memory latency, so a one-term query skips a window in about 4.4
       cycles. A term with 13 or more blocks in one window fills its queue
       and the skip unit waits for ever.
     - serious
     - The 128 header entries are shared among the terms and refilled ahead.
       A staging register flags the last header of each window. Each term
       gets S = 2 floor(64/T) entries, and a term with more than K = S - 4
       blocks in one window counts as 65535. Skip cost is max(1, ceil(b/2))
       a term.
     - ``+test=skiprate`` with ``make skip-rate`` (1 to 8 terms, cycles
       per skipped window against the formula), ``+test=limits`` and
       ``+test=skip`` (2, 13, 16 and 32 blocks of a term in one window)
     - ``+test=limits`` and ``+test=skip`` pass. The skip rate misses (F3).
   * - 2
     - The bus pipeline was reset with ``rst_n`` and held in the clear pass.
       The bus has no ready, so about 64 beats are lost after an engine
       reset at half traffic.
     - serious
     - No reset and no hold on the bus pipeline. ``bus_out[544]`` is defined
       two cycles after ``bus_in[544]``, within the minimum reset length.
     - ``+test=resets`` (bus traffic through ``rst_n``, every beat
       checked), four-state run (planned)
     - ``+test=resets`` passes. No four-state run is recorded.
   * - 3
     - After an abort or an AXI error mid-window, partial sums and the old
       query's FIFO, queues and threshold remain, so the next query returns
       documents that none of its terms contain.
     - serious
     - The engine drains outstanding beats, empties FIFO, queues, skid, lane
       valid bits, maps and list, and only then ends the query.
     - ``+test=abort`` (abort, and an error on the first, a middle and the
       last beat of a data and a header burst, each followed by a checked
       query)
     - Passes.
   * - 4
     - With the engine gate closed, a register write is acknowledged but the
       query registers see no clock edge, so a loaded query and its START
       are lost.
     - serious
     - Query and control registers sit on their own write gates from the
       free clock.
     - ``+test=regs`` (load and start from idle after reset and after an
       error)
     - Passes.
   * - 5
     - The top-k takes one candidate a cycle, so with the list empty the
       first words hold the scan. A one-term window of docIDs 0 to 127 was
       estimated at about 189 cycles against 144.
     - serious
     - The warm-up cost and its bound are stated (at most 268 cycles for that
       window at eight lanes, 284 at four). Throughput is measured after
       each query's first two surviving windows. A faster filter (32 to 4
       compaction) was left out for its area.
     - ``+test=peak`` (FIGURE lines), ``+test=limits`` (a fresh query held
       to the bound)
     - Both pass. M / N is 0.9986 in ``+test=peak``.
   * - 6
     - A synchronous reset cannot reach flops behind gates that are closed
       when ``rst_n`` falls (in a scan hold, or in idle after an error), so
       old offsets, valid bits and status survive.
     - serious
     - Every clock gate of a domain is open while its reset is asserted. The
       minimum reset length counts the gate latch and the reset stages.
     - ``+test=resets`` (minimum length in a scan hold and in idle after an
       error, from a random state), four-state run (planned)
     - ``+test=resets`` passes. No four-state run is recorded.
   * - 7
     - With ``res_ready`` low mid-stream, software could start the next
       query, whose scan inserts into the list being sent. A query with no
       score above zero has no beat to carry the last flag.
     - serious
     - BUSY stays high until the last-flag beat is accepted, and START or a
       query write meanwhile is refused with REFUSED. The list is emptied at
       START. An empty result sends one beat with status 1.
     - ``+test=stream`` (``res_ready`` low with START and query writes, a
       query whose contributions all truncate to zero)
     - Passes.
   * - 8
     - Sizing to the nearest 50,000 instances picked seven lanes, which
       dispatch a group over two cycles, the throughput of four lanes at
       about 9,000 more instances.
     - serious
     - ``LANES`` is 4 or 8. Port and hold buffers are counted at placement.
     - First synthesis cell count by unit, with the choice of ``LANES``
     - Ran in r01 (133,851 cells) and r02 (109,220 cells). ``LANES`` is 4
       (F4).
   * - 9
     - At quarter rate the scan runs three cycles in four and keeps
       accumulate and top-k clocked, about 45% of full load by estimate
       against 40%.
     - serious
     - Scan path and top-k have their own gates, the list loads only on
       insertion, and touched-word maps limit reads and clears to touched
       words. Each unit has a power budget (37.6% by estimate).
     - ``+test=load``, ``+test=idle`` and ``+test=quarter`` for activity,
       power by unit (``make power-ratio``), on the routed netlist when it
       exists
     - Fails on run r32's routed block (the RTL of commit d8cf688): the
       quarter-rate stream draws 42.75% of full load (``make power-ratio``;
       idle 9.45% passes), listed as ``power_ratio`` in the pending list.
   * - 10
     - With one source point a bump, the static drop scales to 4.4 to 5.1%
       against 2.4%, and the macros alone reach 2.3%.
     - serious
     - A bump is a 16 um pad with source points at every M9 strap crossing
       under it. M8 and M9 straps are grouped under every pad. The drop is
       estimated on the floorplan grid before the outline is frozen.
     - ``+test=peak`` for activity, IR estimate on the floorplan grid
       (``make ir-estimate``), sign-off ``ir`` at the peak workload
     - Sign-off passes on run r32's routed block with ``+test=peak``
       inverting the bus payload every cycle: 2.19% on VDD and 2.37% on
       VSS, with the floorplan grid's denser M6 and M7 straps and the M8
       and M9 mesh. The own estimate on the same block reads 2.89% on VDD
       and 2.95% on VSS (``ir_estimate`` in the pending list).
   * - 11
     - The region heights were understated. The macro rows and the bus band
       take about half the core height.
     - minor
     - The specification derives each region's height and density.
     - Floorplan check of region densities at placement
       (``make ci-floorplan``)
     - Passes. On the global placement of commit 70fcca5 the six regions
       lie between 49.1% and 59.1% (bus band), within the placer's 62%.
       The placements of r06 and r07, with the bus fences then sized at
       65%, had the band at 66.5%.
   * - 12
     - The skip bound adds block maxima whatever weight and norm table is
       loaded, so a weight above the index's skips windows that hold
       winners.
     - minor
     - The block maximum is defined for the loaded weight and norm table,
       and the interface states what a higher or lower maximum does.
     - ``+test=skip`` (maxima above the true ones, results unchanged), the
       interface (Block maximum)
     - Passes.
   * - 13
     - ``scan_en`` was a constant in both modes, so its fanout and the
       change from shift to capture were timed in neither.
     - minor
     - ``scan_en`` is a timed input in ``shift``.
     - Sign-off timing in shift mode (planned)
     - Not run.
   * - S1
     - ABORT is written while a result beat waits on ``res_ready``. The list
       is emptied, so the offered beat is withdrawn and no last flag
       follows. An abort or error before streaming sends no beat, and BUSY
       never falls by its own rule.
     - serious
     - Every query ends with one last-flag beat carrying a status. An
       offered beat is held until accepted. BUSY falls when the last-flag
       beat is accepted.
     - ``+test=abort``, ``+test=stream``
     - Both pass.
   * - S2
     - The core performs START and raises its acknowledge. ``rst_n``,
       asserted alone 2 ns later, clears the acknowledge while the
       ``clk_reg`` side's request stays high, so START is performed again
       after the reset.
     - serious
     - A request open while the ``clk_reg`` side sees ``rst_n`` is marked
       stale and acknowledged without being performed.
     - ``+test=resets`` (``rst_n`` in each cycle of a register transfer),
       ``+test=regs``
     - Both pass.
   * - S3
     - Fetch commits windows 1 to 16 as survivors at threshold zero while
       window 0 is scored and never rechecks them, about 2,080 cycles in
       place of 16. Skip and SRAM counts vary with memory latency.
     - serious
     - One surviving window of look-ahead with a deterministic threshold
       (row C1), in place of a recheck at the unpacker.
     - ``+test=skip``, ``+test=load``
     - Both pass.
   * - C1
     - With the threshold taken whenever the top-k updates it, the skip
       decisions, counters and SRAM enable counts of a query depend on
       memory latency, so neither the model nor the netlist counts can match
       a run.
     - serious
     - A window decided after survivor m uses the threshold after every
       insertion of survivors 0 to m-1, and fetch waits for those.
     - ``+test=random`` (seeds 1 and 2 in one run, random latency, counters
       checked against the model), SRAM enable counts of the power runs
     - ``+test=random`` passes. The enable counts differ from the model's
       for the header macros, because the model counts one header read a
       header (``make enable-count``).
   * - C2
     - The plan's 128-cycle clear pass after every reset and abort holds
       the register port after reset and writes every bank word outside a
       query.
     - minor
     - The touched-word map marks valid words. An untouched word reads as
       zero without a macro read, and the maps clear in one cycle, so no
       clear pass exists.
     - ``+test=resets`` (access in the first cycle after reset),
       ``+test=abort``, ``+test=idle`` (no macro enabled)
     - The three runs pass.
   * - F1
     - A bank's touched-word slot update, written as a variable
       part-select, simulated wrongly after the mutation tool's Yosys round
       trip, so a bank kept only slot 0 of each word.
     - serious
     - The update is written with constant slot ranges.
     - Every bench run on the RTL as read back by Yosys
     - Passes.
   * - F2
     - ``axi_arvalid``, ``axi_rready`` and ``res_valid`` were released one
       ``clk`` edge before the distributed reset released the fetch unit.
     - serious
     - The ports are held at 0 through the reset distribution stage as well
       as the synchronizer, until the third ``clk`` edge after ``rst_n``
       rises.
     - The reset check of every bench run
     - Passes.
   * - F3
     - Skipped windows at about 60 cycles of memory latency take more than
       1.1 times the stated cost once the terms take headers faster than
       their shares refill: 2.13 times for eight terms with 0 to 4 blocks a
       term, 1.26 for eight with at most two, 1.18 for two terms with 0 to
       8 and 1.12 for one term with 1 to 16.
     - serious
     - None yet. A header keeps its entry from its arrival until its
       window's records are committed, and a term refills only a beat of
       four at a time. A cycle estimate with fixed shares stays above 1.1
       for five to eight terms with 0 to 4 blocks even with each entry
       freed at evaluation (1.40 for eight). Pooling the 128 entries, refilled
       to the term that holds fewest, reaches 1.32 at best, and the pool
       meets it in every case only with 192 entries (a third header macro)
       or fixed shares with 256, both outside the plan's two 64x64 macros.
       The miss is stated with the throughput in the specification.
     - ``+test=skiprate`` and ``make skip-rate`` (limit 1.1 times the stated
       cost)
     - Open, fails in 27 of 51 cases.
   * - F4
     - The first synthesis counted 133,851 cells with eight lanes (r01) and
       109,220 with four (r02), 2.2 times the planned 50,000 instances. ASAP7
       has no enable flops, its scan flops have only QN, the fetch unit keeps
       state for each term and the unpacker needs wide shifters. Run r02
       placed 122,721 instances, above the ceiling of 100,000.
     - serious
     - ``LANES`` is 4, the value nearer 50,000. The counts by unit are
       recorded in the specification (Size).
     - First synthesis cell count by unit (r01, r02), instance count at
       placement
     - Recorded. Above the ceiling in r02.
   * - F5
     - After the first clock tree, setup at SS missed by 242 ps. A clock
       gate's clock pin sits above its subtree, so enables built from deep
       logic or from an input port lost 80 to 500 ps, and the tree builder
       padded branches behind fewer gates about 150 ps late.
     - serious
     - Engine and unit gates open from flops, inferred gate enables no longer
       start at the header macros, the flow trims the delay chains and
       clocks each macro from a copy of a leaf buffer at its pins.
     - Clock tree of r05 and r06
     - -6.0 ps after the tree in r06. Hold is open (-89.5 ps).

   * - F6
     - ``rst_n`` falls while the core's acknowledge of a register read
       crosses to ``clk_reg``. ``reg_ack`` pulses while ``rst_n`` is low,
       and the read returns the register's old value although the transfer
       is stale.
     - serious
     - The ``clk_reg`` side holds completion and ``reg_ack`` while its copy
       of ``rst_n`` is asserted, keeps the request up until completion so
       the core acknowledges it again after the reset, sends a masked
       acknowledge again once the copy is released, and returns 0 for a
       stale transfer.
     - ``+test=resets`` (the fall of ``rst_n`` swept over every
       ``clk_reg`` cycle of a read, a write and a START, at 12 ns and
       longer)
     - Passes.
   * - F7
     - An error beat accepted in cycle c is followed by a new read address
       in cycle c + 1, because the load of the address register was
       stopped only by the registered error.
     - serious
     - A request loaded in the cycle of an error beat does not raise
       ``axi_arvalid`` and is taken back from the route queue.
     - ``+test=abort`` (an error on each of the first six beats of an
       eight-term query at one cycle of latency), and a check in every run
       that no address follows an error beat or an ABORT's ``reg_ack``
     - Passes on the RTL, and on the synthesis netlist of this RTL with
       the bench's inputs copied in its top module (sign-off's gatesim on
       run r26's synthesis), and on the final netlist of run r32.
   * - F8
     - Surviving windows of more than about 16 small blocks took about four
       cycles a block at 64 cycles of memory latency (0.66 to 0.76 of the
       stated pace at four lanes), because the commit pass read one header,
       waited for it and sent each block as a burst of its own.
     - serious
     - The headers of a surviving window are read one a cycle into the
       descriptor queue, and the data reads follow the window's records on
       their own, a term's contiguous blocks in bursts of up to 16 beats.
     - ``+test=limits`` (one term of 32 blocks of 1 and of 8 postings, one
       of 64 blocks of 1, four terms of 8 blocks of 8)
     - Passes, 0.990 to 0.996.
   * - F9
     - The register files have a typical view only, used unchanged at SS
       and FF, while the kit's own flop moves by +45% and -28% between those
       corners, so every slack at a macro pin was optimistic.
     - serious
     - The SDC files scale the macros' delays and checks by the kit's
       spread (specification, Register file margin).
     - Placement with the margin, then sign-off timing
     - On the RTL of commit 702e659 the placed design missed by 44.8 ps in
       the header macros' loop (row F11) and by 18.3 ps in the banks'
       read-modify-write (row F10). Not routed.
   * - F10
     - With the margin, a bank's read-modify-write (read delay, add and
       write setup of one macro in one cycle) missed setup at SS by 18.3 ps
       on the placed design of commit 702e659, and after the tree the bank
       macros' read data into the forward register missed by 99.0 ps
       (r17), because the tree clocked the macros up to 200 ps after that
       register.
     - serious
     - The forward register holds the old word, the slot and the new score,
       so the read data reaches it without the final slot select. The tree
       step hangs each bank macro's write clock one or more BUFx4 after its
       read clock until the read-modify-write has 20 ps, bounds the macro
       clock advance by the paths from registers only, and delays the
       forward register's clock towards its macro's (specification, Clocks).
       The register split adds 144 flops and takes the floorplan's
       utilization to 54.6% (55.3% in r22), a listed miss.
     - Tree and global-route timing (runs r18 to r20), every bench run
     - After the tree of r20 no setup path fails at SS; r23 -34.4 ps
       after the tree and -40.3 ps at global routing, all at bank 5's
       forward register, clocked about 140 ps before its macro there.
       Not routed to the end.
   * - F11
     - With the margin, the header macros' loop missed setup by about
       120 ps after the tree (r15). The macros' read data set the next read
       address through the window compare in the same cycle, and the flops
       it reached fed the address back, so neither clock skew nor the
       repair could mend it.
     - serious
     - Flops beside the header macros keep each header's window flags and
       the step to its term's next window, so the issue stage works from
       registers, and the block maxima are registered as read. The copy is
       written from a register a cycle after its macro. The 916 flops take
       the floorplan's utilization to 53.8%, a listed miss against the
       frozen outline's 52 +/- 1 (54.6% with row F10's register).
     - Placement, tree and global-route timing (r17, r20), every bench run
     - -2.3 ps placed in r17; in r20 no header macro path fails after the
       tree or at global routing. Every bench run passes. Not routed.

The first review also recomputed these budgets by reading and found them met:
the read-modify-write through a bank at about 840 ps of the 913 ps left after
setup uncertainty, the bus band's 1,056 tracks in 18 um against 908 needed,
the I/O budgets, and the conversion of 3% at 1.25 times peak power to 2.4%
at the workload's own power.

Placement has since run in r01 to r04, with ideal clocks. In r02 the worst
setup slack at SS was -512.2 ps, in the fetch unit, against a target of
-47 ps, and the lanes missed it at -94 to -121 ps. After the fetch unit was
retimed and the lanes got their entry stage, r04 (commit 99a4735) reached
-3.8 ps at SS and +211.6 ps at FF, with the accumulate unit at +39.5 ps and
the I/O paths at +29.6 ps. The flow sized
the bus band at 15.66 um (58 rows), about 919 tracks, which leaves no room
for the M4 tracks lost at the M5 straps (qe_engine specification, Bus band). The
budgets remain estimates until the clock tree and routing have run.
