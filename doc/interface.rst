===================
qe_engine interface
===================

The engine is seen through five interfaces. Software loads and starts a query
over the register port on ``clk_reg``. The engine reads the index as an AXI4
read master, returns the ranked documents on a valid/ready result stream, and
passes the fabric's response bus through two register stages. The scan ports
serve test only. Every interface except the register port runs on ``clk``.

The design behind these interfaces is given in the qe_engine specification,
which also holds the index format, the lane arithmetic and the minimum reset
lengths.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 12 38

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - External delay (max, min 0)
   * - ``clk``
     - 1
     - in
     -
     - south
     -
   * - ``rst_n``
     - 1
     - in
     - async
     - south
     -
   * - ``axi_arvalid``
     - 1
     - out
     - ``clk``
     - north
     - 420 ps
   * - ``axi_arready``
     - 1
     - in
     - ``clk``
     - north
     - 420 ps
   * - ``axi_araddr``
     - 40
     - out
     - ``clk``
     - north
     - 420 ps
   * - ``axi_arlen``
     - 8
     - out
     - ``clk``
     - north
     - 420 ps
   * - ``axi_rvalid``
     - 1
     - in
     - ``clk``
     - north
     - 420 ps
   * - ``axi_rready``
     - 1
     - out
     - ``clk``
     - north
     - 420 ps
   * - ``axi_rdata``
     - 256
     - in
     - ``clk``
     - north
     - 420 ps
   * - ``axi_rresp``
     - 2
     - in
     - ``clk``
     - north
     - 420 ps
   * - ``axi_rlast``
     - 1
     - in
     - ``clk``
     - north
     - 420 ps
   * - ``bus_in``
     - 545
     - in
     - ``clk``
     - west
     - 380 ps
   * - ``bus_out``
     - 545
     - out
     - ``clk``
     - east
     - 380 ps
   * - ``res_valid``
     - 1
     - out
     - ``clk``
     - south
     - 470 ps
   * - ``res_ready``
     - 1
     - in
     - ``clk``
     - south
     - 470 ps
   * - ``res_data``
     - 64
     - out
     - ``clk``
     - south
     - 470 ps
   * - ``clk_reg``
     - 1
     - in
     -
     - south
     -
   * - ``rst_reg_n``
     - 1
     - in
     - async
     - south
     -
   * - ``reg_req``
     - 1
     - in
     - ``clk_reg``
     - south
     - 2.0 ns
   * - ``reg_we``
     - 1
     - in
     - ``clk_reg``
     - south
     - 2.0 ns
   * - ``reg_addr``
     - 8
     - in
     - ``clk_reg``
     - south
     - 2.0 ns
   * - ``reg_wdata``
     - 32
     - in
     - ``clk_reg``
     - south
     - 2.0 ns
   * - ``reg_ack``
     - 1
     - out
     - ``clk_reg``
     - south
     - 2.0 ns
   * - ``reg_rdata``
     - 32
     - out
     - ``clk_reg``
     - south
     - 2.0 ns
   * - ``scan_en``
     - 1
     - in
     - both
     - south
     - 30% of the period (3.0 ns in ``shift``)
   * - ``scan_in``
     - 16
     - in
     - both
     - south
     - 30% of the period
   * - ``scan_out``
     - 16
     - out
     - both
     - south
     - 30% of the period

Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output drives
4 fF. Both resets are active low and asserted asynchronously. The block has
1,579 port bits.

Resets at the ports
===================

``rst_n`` and ``rst_reg_n`` can be asserted alone or together, each for at
least its minimum length (qe_engine specification, Resets). Edges below are
rising edges counted from the rise of the reset pin.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Ports
     - ``rst_n``
     - ``rst_reg_n``
   * - ``axi_arvalid``, ``axi_rready``, ``res_valid``
     - 0 from the fall of ``rst_n`` through the third ``clk`` edge. The
       engine takes part in a transfer from the fourth edge on. The ports
       are held at 0 until the distributed reset has released every unit.
     - no effect
   * - ``reg_req`` to ``reg_ack``
     - A transfer open while ``rst_n`` is low, or captured at or before the
       second ``clk_reg`` edge, completes without effect (stale). One
       captured at the third edge or later is performed, so software waits
       three ``clk_reg`` cycles after ``rst_n`` rises before its first
       transfer.
     - ``reg_ack`` is 0 from the fall of ``rst_reg_n`` through the third
       ``clk_reg`` edge. A request sampled from the fourth edge on is taken
       once the core's acknowledge is seen low, also one raised while
       ``rst_reg_n`` was low. A ``reg_req`` that stays high from a transfer
       captured before the reset is taken only after it has been lowered.
   * - ``bus_in`` to ``bus_out``
     - passes every beat
     - passes every beat

No AXI read is outstanding after ``rst_n``, because the fabric resets the
router port with it. The read data and ``res_data`` are defined only with
their valid signal, and ``reg_rdata`` only in the cycle of ``reg_ack``.

Register port
=============

Protocol
--------

The register port performs one 32-bit access at a time.

1. The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` stable, and holds all four until it samples ``reg_ack``
   high.
2. ``reg_ack`` is high for exactly one ``clk_reg`` cycle. In that cycle
   ``reg_rdata`` holds the read data, or 0 for a write.
3. The requester lowers ``reg_req`` in the cycle after ``reg_ack``.

The port starts a new transfer only after it has seen ``reg_req`` low, so a
requester that keeps ``reg_req`` high gets no second transfer. Outside
resets, ``reg_ack`` follows the rise of ``reg_req`` within 12 ``clk_reg``
cycles, which includes closing the handshake of the previous transfer.

Inside, the ``clk_reg`` side captures the request fields into data flops
without reset and raises a request level. The core sees the level through a
two-flop synchronizer, performs the access, holds the read data and raises an
acknowledge level. The ``clk_reg`` side sees the acknowledge through its own
synchronizer, captures the read data, pulses ``reg_ack``, lowers its request
level, and waits for the acknowledge to fall before the next transfer.

Stale requests
--------------

The ``clk_reg`` side carries a synchronized copy of ``rst_n``, asserted at
once when ``rst_n`` falls and released at the second ``clk_reg`` edge after it
rises. ``reg_ack`` is 0 while that copy is asserted. A request is marked stale
when the copy is asserted at any ``clk_reg`` edge from the one that captures
the request to the one at which the requester samples ``reg_ack`` high. A
stale transfer leaves no effect after the reset, so a write or a START is lost
and a read returns 0, and it completes with ``reg_ack`` within 12 ``clk_reg``
cycles of the rise of ``rst_n``, or of the rise of ``reg_req`` if that is
later. Every core register is reset by ``rst_n``, so
software reloads the query after a core reset.

Register map
============

``reg_addr`` is a word address. Every register is 32 bits and resets to 0 on
``rst_n``. Unused bits read 0 and ignore writes. Other addresses read 0 and
ignore writes without error.

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 54

   * - Address
     - Register
     - Access
     - Fields
   * - 0x00
     - CONTROL
     - W
     - bit 0 START, bit 1 ABORT (write 1). Reads 0.
   * - 0x01
     - STATUS
     - R, W1C
     - see below
   * - 0x02
     - TERMS
     - RW
     - bits 2:0 number of query terms less one (0 to 7)
   * - 0x04
     - WINDOWS_SCORED
     - R
     - windows scored in the current or last query
   * - 0x05
     - WINDOWS_SKIPPED
     - R
     - windows skipped
   * - 0x06
     - POSTINGS
     - R
     - postings scored
   * - 0x20 + 4t
     - LIST_ADDR_LO(t)
     - RW
     - list address bits 31:0 of term t. Bits 4:0 read back but are
       ignored, since lists are 32-byte aligned.
   * - 0x21 + 4t
     - LIST_ADDR_HI(t)
     - RW
     - bits 7:0 are list address bits 39:32
   * - 0x22 + 4t
     - WEIGHT(t)
     - RW
     - bits 15:0 term weight W, unsigned integer
   * - 0x80 + 16t + n
     - NORM(t, n)
     - RW
     - bits 15:0 K for norm code n of term t, unsigned U8.8

t runs from 0 to 7 and n from 0 to 15. The three counters are 32 bits wide,
saturate at 2^32 - 1, are cleared at START, and hold partial counts after an
abort or an error. WINDOWS_SCORED counts surviving windows and POSTINGS the
postings of their blocks. For a completed query all three follow from the
index and the query alone (qe_engine specification, Window skipping).

.. list-table:: STATUS
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - 0
     - BUSY
     - Set at START, cleared when the beat with the last flag is accepted
   * - 1
     - DONE
     - Set when the beat with the last flag is accepted, cleared at START
   * - 2
     - REFUSED
     - Set by a refused START or write, sticky, cleared by writing 1
   * - 6:4
     - END_CODE
     - End of the last query: 0 completed with results, 1 no result,
       2 aborted, 3 AXI error

Register rules
--------------

* START when not busy sets BUSY, clears DONE and the counters, leaves
  END_CODE as it is, empties the top-k list and begins the query with terms
  0 to TERMS.
* START while busy is refused and sets REFUSED.
* A write to TERMS, LIST_ADDR_LO, LIST_ADDR_HI, WEIGHT or NORM while busy is
  refused, has no effect and sets REFUSED.
* ABORT while busy ends the query as aborted (see `Result stream`_). ABORT
  while not busy has no effect and does not set REFUSED.
* When START and ABORT are written together while busy, the abort is
  performed and START is refused, which sets REFUSED. When not busy, START
  is performed and ABORT is ignored.
* Reads have no side effects and are allowed at any time.
* Writing 1 to STATUS bit 2 clears REFUSED, also while busy.
* The query registers and CONTROL are clocked through their own write gates,
  so a write takes effect whether or not the engine clock runs.

Block maximum
=============

The skip decision trusts the block maximum in every block header. The block
maximum must be at least the largest contribution of any posting of the
block, computed by the lane arithmetic with the weight and the norm table
that software loads for the term. Software must therefore load the weight
and norm table with which the index was built. A contribution grows with W
and falls as K grows, so a lower weight or higher K entries keep the stored
maxima valid. A maximum above the true one only costs skipping, since fewer
windows are skipped and the results are unchanged. A maximum below the true
one can lose results, because a window that holds a winner can then be
skipped.

AXI4 read port
==============

The engine is a read-only AXI4 master with one ID. Read data returns in
request order. ARSIZE (32 bytes), ARBURST (INCR) and ARID (0) are implied and
are not ports.

* ``axi_araddr`` is 32-byte aligned.
* ``axi_arlen`` is at most 15, so a burst has at most 16 beats.
* No burst crosses a 4 KB boundary.
* For each term of a completed query the engine reads the list header beat,
  every block-header beat and every data beat of the blocks in surviving
  windows, each exactly once, and no other beat. The order of reads across
  terms and the grouping of beats into bursts are free within these rules.
* A data read is sent only when the FIFO has room for its whole burst.
  After a block-header beat is accepted, ``axi_rready`` is low for at most
  two cycles while its headers are written two a cycle, and the beat that
  follows waits, whatever its kind. Otherwise, and outside resets,
  ``axi_rready`` is high.
* ``axi_rlast`` is expected on the last beat of each burst. The outcome of a
  burst whose ``axi_rlast`` is missing or early is not defined.
* Any ``axi_rresp`` other than OKAY, on a list-header, block-header or data
  beat, ends the query with status 3. The data of the failing burst is not
  used.
* After an error response no new read address is presented from the cycle
  after the one in which the error beat is accepted, and after an ABORT none
  from its ``reg_ack`` on. The engine accepts and discards every outstanding
  beat, with ``axi_rready`` high.

The throughput figures assume that memory returns a beat every cycle within
64 cycles of the request. Any longer latency is allowed and changes only the
cycle count.

Result stream
=============

.. list-table:: res_data
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Value
   * - 31:0
     - docID
     - global docID (window * 4096 + local docID)
   * - 47:32
     - score
     - 16-bit saturated score
   * - 51:48
     - rank
     - 0 for the highest score
   * - 52
     - last
     - 1 on the final beat of a query
   * - 55:53
     - status
     - 0 result, 1 no result, 2 aborted, 3 AXI error
   * - 63:56
     - zero
     -

* Every query ends with exactly one beat with the last flag, and no beat is
  sent outside a query.
* A completed query with n results (1 to 16) sends n beats with ranks 0 to
  n-1 and status 0, in descending score with equal scores in ascending
  docID, and the last flag on rank n-1. The results are the 16 highest
  scores above zero, ties going to the lower docID.
* A query with no score above zero sends one beat: docID 0, score 0, rank 0,
  last 1, status 1.
* An aborted or failed query ends with one beat: docID 0, score 0, rank 0,
  last 1, status 2 (ABORT) or 3 (AXI error). It is offered only after the
  engine has drained, as described in the qe_engine specification (Pipeline,
  End of a query).
* Once ``res_valid`` is high, it stays high and ``res_data`` stays stable
  until ``res_ready`` is sampled high. Gaps between beats are allowed.
* BUSY falls, DONE rises and END_CODE takes the status of the last-flag beat
  when that beat is accepted.

An ABORT performed by the core while results stream ends the stream early. The
beats before the abort beat are a prefix of the ranked results, none with the
last flag, in order. A beat that is offered when ABORT is performed is held
unchanged until accepted, and the abort beat follows it. If the offered beat
carries the last flag, the query completes normally and the ABORT has no
effect. No AXI error can arise while results stream, because no read is
outstanding then.

Response bus
============

``bus_in`` and ``bus_out`` carry the fabric's 545-bit response bus, whose
bit 544 is its valid bit. The bus has no ready. The block delays it by two
``clk`` cycles:

* ``bus_out[544]`` in cycle t + 2 equals ``bus_in[544]`` in cycle t.
* When ``bus_in[544]`` is 1 in cycle t, ``bus_out[543:0]`` in cycle t + 2
  equals ``bus_in[543:0]`` in cycle t.
* While ``bus_out[544]`` is 0, ``bus_out[543:0]`` is not defined. The payload
  flops load only on a valid beat.

The pipeline has no reset and is never held, so every beat passes through
either reset and through any engine activity. ``bus_out[544]`` is defined two
cycles after ``bus_in[544]`` is, which the minimum length of ``rst_n``
covers.

Scan ports
==========

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Use
   * - ``scan_en``
     - 1 shifts the chains and opens every clock gate. Held at 0 in
       ``func``. A timed input in ``shift``, at 10 ns on both clocks.
   * - ``scan_in[15:0]``
     - Chain inputs. Chain 0 holds the ``clk_reg`` flops, chains 1 to 15 the
       ``clk`` flops.
   * - ``scan_out[15:0]``
     - Chain outputs. Tied low in the RTL and connected when the chains are
       stitched in the layout.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two updates to one bank word in consecutive cycles
     - The second takes the first one's result by forwarding. The order is
       free, because the saturating sum of non-negative contributions does
       not depend on it.
   * - Two postings of one document in one group
     - They fall in one bank and are dispatched in different cycles. The
       order is free, as above.
   * - The scan of a window and the first updates of the next window on one
       bank word
     - The update waits until the scan has read and cleared the word, so a
       window never adds to the scores of the one before.
   * - A top-k insertion and a skip decision in the same cycles
     - The skip decision uses the threshold fixed by the rule in the
       specification (Window skipping), so the outcome does not depend on
       timing.
   * - A macro read and write of one address in one cycle
     - Only a bank can meet this, and it forwards the write. A FIFO or header
       entry is read no earlier than the cycle after it is written.
   * - A query-register write (TERMS, LIST_ADDR, WEIGHT, NORM) while busy
     - Refused. The register keeps its value and REFUSED is set.
   * - START while busy
     - Refused. REFUSED is set and the running query is not affected.
   * - START and ABORT in one write
     - When not busy, START is performed and ABORT ignored. When busy, ABORT
       is performed and START is refused, which sets REFUSED.
   * - ABORT while not busy
     - No effect, REFUSED stays as it was.
   * - ABORT and an AXI error response in one query
     - The first one performed sets the status, and the later one is
       ignored. When both arrive in one cycle the order is free, and the
       status is 2 or 3.
   * - An AXI error response or ABORT in the middle of a burst
     - The rest of the burst and every other outstanding beat are accepted
       and discarded.
   * - ``res_ready`` held low while a beat is offered
     - The beat is held unchanged. An ABORT performed meanwhile follows it
       with the abort beat, unless the held beat carries the last flag.
   * - START or a query-register write while the result stream waits on
       ``res_ready``
     - Refused with REFUSED, because BUSY stays high until the last-flag
       beat is accepted.
   * - ``rst_n`` during a register transfer
     - The request is marked stale. It is not performed again after the
       reset, and it completes with ``reg_ack`` within 12 ``clk_reg``
       cycles of the rise of ``rst_n``, as a dropped write or a read of 0.
   * - ``rst_reg_n`` during a register transfer
     - The transfer gets no ``reg_ack``. The core performs it exactly once
       or not at all, and the order is free. Core registers keep their
       values.
   * - Both resets during a register transfer
     - No ``reg_ack``. The core registers are reset whether or not the
       transfer was performed.
   * - Bus beats during either reset
     - Passed through with the usual two-cycle delay.
   * - Register reads while busy
     - Allowed, with no side effect. The counters show the query's progress.
   * - A register write while the engine clock is stopped
     - The write reaches its register through the register's own clock gate,
       so a query can be loaded and started from idle.
   * - A write to CONTROL with neither bit set, to a read-only register or to
       an unused address
     - Ignored, also while busy, without REFUSED.
