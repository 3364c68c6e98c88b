=======================
qe_engine specification
=======================

The engine decodes block-max posting lists and scores documents with BM25 for
a query of one to eight terms. Software loads the query over the register port
and starts it. The engine then walks the index in windows of 4,096 documents,
in ascending window order. A window whose summed block-max bound cannot beat
the current top-k threshold is skipped. The blocks of every other window are
read over AXI4, unpacked and scored in four lanes, and the scores are
accumulated per document in eight SRAM banks. At the end of the window the
banks are scanned into a 16-entry top-k list. When every window has been
visited, the list leaves on a 64-bit valid/ready result stream.

A 545-bit response bus of the fabric passes through the block in two register
stages, whatever the engine is doing.

``qe_engine`` is one flat ASAP7 block, signed off as a single level at a clock
period of 943 ps. The ports, the registers and the behaviour seen at them are
given in the interface specification (qe_engine interface).

The RTL is frozen at commit 4465c5e, together with the core outline given
under Floorplan. A later change to the RTL must carry its reason from a
report, a review finding or a failing test. The one change since is the
register gating of commits 1486714 to 25eab97 (Clock gating), made because
the own power check read the quarter-rate stream at 48.0% of full load
against 40% on the routed block of run r11. It keeps every bench run cycle
for cycle the same and leaves the outline as it is.

Names
=====

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name or value
   * - Top module and level
     - ``qe_engine``, flat
   * - Lane count
     - parameter ``LANES`` of ``qe_engine``, 4 (8 is the only other
       supported value)
   * - Query size
     - 1 to 8 terms, 16 norm codes a term
   * - Clocks
     - ``clk`` (core, 943 ps, shared with the fabric), ``clk_reg``
       (register port, 4 ns or slower, asynchronous to ``clk``; it may stop
       while no transfer is open)
   * - Resets
     - ``rst_n`` (core domain), ``rst_reg_n`` (register-port domain), both
       active low
   * - Modes
     - ``func``, ``shift``
   * - Corners
     - SS (0.63 V, 100 C) and FF for timing, TT (0.7 V) for power
   * - Port prefixes
     - ``axi_``, ``bus_``, ``res_``, ``reg_``, ``scan_``

Units
=====

Every unit is one module in its own file. SRAMs, clock gates and
synchronizers are used only through their wrappers.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``qe_engine``
     - Top level. Holds the reset synchronizers and their distribution
       stages, the engine clock gate, and the masking of ``axi_arvalid``,
       ``axi_rready`` and ``res_valid`` during a core reset and its
       distribution stage.
   * - ``qe_regs``
     - Register port. The ``clk_reg`` side captures a request and runs the
       four-phase handshake, including the stale mark. The core side decodes
       the register map and holds the query registers on write-enabled clock
       gates.
   * - ``qe_control``
     - Query state: start, abort, flush of the pipeline, start of the result
       stream, status and counters, and the enable of the engine clock gate.
   * - ``qe_fetch``
     - Reads list headers and block headers, keeps the headers in the two
       64x64 header macros, computes each window's bound, takes the skip
       decision, sends the data reads and hands block descriptors to the
       unpacker.
   * - ``qe_fifo``
     - Input FIFO of 128 beats of 256 bits in four 128x64 macros side by
       side.
   * - ``qe_unpack``
     - Keeps a 512-bit window over two FIFO beats, extracts one group of
       eight postings a cycle, forms local docIDs with an eight-wide prefix
       sum, splits groups with bank conflicts and selects each posting's
       K and weight.
   * - ``qe_lane``
     - One BM25 lane (``LANES`` copies). An entry stage, a pipelined divider
       and a multiplier compute one contribution a cycle.
   * - ``qe_accum``
     - Scatter crossbar (``qe_scatter``), the eight accumulator banks
       (``qe_bank``) with their touched-word maps and forwarding, the
       two-entry skid and the end-of-window scan.
   * - ``qe_topk``
     - Candidate filter, sorted 16-entry list, threshold, the
       ``window_done`` pulse to the fetch unit, and the result stream.
   * - ``qe_bus_pipe``
     - The two stages of the response bus.
   * - ``qe_sram``
     - Wrapper of ``fakeregfile_128x64`` and ``fakeregfile_64x64``.
   * - ``qe_clock_gate``
     - Wrapper of the ``ICGx2_ASAP7_75t_L`` integrated clock gate, with SE
       tied to ``scan_en``.
   * - ``qe_sync``
     - Two-flop synchronizer.
   * - ``qe_reset_sync``
     - Reset synchronizer. It asserts asynchronously and releases after two
       edges of its clock. Its two flops are the only non-scan flops.

Pipeline
========

A query starts when START is performed. The counters are cleared, the top-k
list is emptied, and the fetch unit reads the list header of each term.

Fetch and skip
--------------

Block headers are read four to a beat and written two a cycle into the header
macros. Header i of a term goes to macro i mod 2, so a term's next two headers
are read in one cycle. The 128 header entries are shared among the T terms of
the query. Each term gets S = 2 floor(64/T) entries, half in each macro. A
staging register per term holds the newest header until the term's next
header arrives, so every header is written with a flag that marks the last
header of its window. The staged header takes its entry only when the
following beat writes it. A term is sent a refill of up to 16 beats once its
share, counting its reads in flight, has room for a whole beat, and entries
are freed as their headers are consumed.

Flops beside the header macros keep, for every entry, the header's
last-of-window and end-of-list flags and the number of the next window of
its term (20 bits), whatever its distance. They are written from a register
a cycle after the header is written, and a read in that cycle takes the
pending value. The issue stage takes a term's next window and its
look-ahead from these flops and from registers, never from the macros' read
data in the same cycle. A saturated term's new head is taken from the macro
a cycle late. The block maxima are registered as they are read and compared
a stage later.

The candidate window is the lowest window number among the terms' next
unread headers. The unit looks at one term a cycle. It reads the term's next
pair of headers, and further pairs until a flag closes the window, and keeps
the largest block maximum of the term's blocks in the window. A header that
is the newest of its term and closes its window is read alone rather than
held for its pair. The bound and
the skip decision follow the rules in `Window skipping`_. For a surviving
window the headers are read again, one a cycle, and become block descriptors
(term, posting count, widths, first docID, last-of-window flag) in the
descriptor queue, as long as the queue has room for every read in flight.
The queue holds 16 descriptors at four lanes. Above four lanes a
one-posting block leaves the unpacker in one cycle, so the queue holds 64,
enough for a memory latency of such blocks.
The data reads follow the window's records on their own. A term's blocks in
a window are contiguous in memory, so they go out as bursts of up to 16
beats that stop at each 4 KB boundary. A read is sent only when the FIFO has
room for its whole burst, so data beats never wait for the FIFO.

Unpacker and lanes
------------------

The unpacker takes one descriptor at a time and extracts one group a cycle at
the descriptor's widths. The prefix sum over the eight deltas gives the local
docIDs. Only the last adder of the prefix sum and the bit-offset adder sit in
one-cycle loops. A group whose eight postings fall in eight different banks
is dispatched in one cycle. A group with at most m postings in one bank is
dispatched over m cycles. With four lanes a group takes at least two cycles.

Each lane computes a posting's contribution as given in `Lane arithmetic`_.
An entry stage registers the posting and the two divisor sums, an 8-stage
radix-4 divider forms q, and a two-stage multiplier forms the contribution.
A posting therefore reaches the scatter crossbar ``LANE_LATENCY`` = 11
cycles after the unpacker dispatches it. With four lanes the entry stage
gives the unpacker's dispatch select (posting j or j + 4) a cycle of its
own, ahead of the divider.

Accumulate
----------

The scatter crossbar routes each lane's result to the bank of its document,
so each bank takes at most one update a cycle. A bank performs a
read-modify-write with the macro's read and write ports. An update can reach
the same word in the next cycle, and a read and a write of one macro address
in one cycle return unknown data in the macro model, so each bank forwards
every write in flight to the same word into the next read. The forward
register holds the old word, the slot and the new score, and the written
word is rebuilt from them after its flops, so the macro's read data reaches
the register without the final slot select. The storage layout
and the touched-word map are given in `Accumulation, scan and top-k`_.

The scan of a window overlaps the start of the next one. The unpacker may
start the next window L cycles before the scan ends, L being the latency from
the unpacker to the banks. No update of the next window enters a bank word
before the scan has read that word. When the top-k holds the scan, the
accumulate unit stops the unpacker and lanes through their clock gates with a
registered hold, and the two-entry skid at the crossbar output takes the
groups already in flight.

Top-k and threshold
-------------------

The filter takes the scanned scores that lie above the threshold one a cycle,
in docID order, and inserts them into the sorted list. The list loads only on
an insertion. When the scan of a window and its last insertion are done, the
top-k pulses ``window_done`` with its threshold output settled. An insertion
in cycle c reaches the skip comparison by cycle c + 3, through at most two
register stages across the die.

End of a query
--------------

A query completes when every header of every term has been decided, the last
surviving window has been scanned and its insertions are done. The list then
streams out as described in the interface specification (qe_engine
interface, Result stream).

An abort or an AXI error response ends the query early. The fetch unit
presents no new read address from the cycle after the error beat is
accepted, or after the abort is performed, and accepts and discards every
outstanding read beat. The
FIFO, the descriptor and header queues, the skid, the lane valid bits and the
touched-word maps are emptied, the top-k list is emptied, and only then is
the status beat offered.

Index format
============

Memory is little-endian, with byte k of a 32-byte beat on
``axi_rdata[8k+7:8k]``.
A list starts at a 32-byte aligned address L.

List header
-----------

The beat at L is the list header. Bits 31:0 hold the block count N (0 is
allowed) and bits 63:32 the byte offset D of the data array from L, which is
a multiple of 32. The other bits are ignored.

Block headers
-------------

Block header i (0 to N-1) is the 64-bit word at L + 32 + 8i. So beat 1 + i/4
holds it in bits [64(i mod 4)+63 : 64(i mod 4)]. Headers beyond N-1 in the
last header beat are ignored.

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Bits
     - Field
     - Range
   * - 19:0
     - window number
     - 0 to 2^20-1
   * - 26:20
     - postings less one, n-1
     - 0 to 127
   * - 38:27
     - first local docID
     - 0 to 4095
   * - 42:39
     - delta width less one, wd-1
     - 0 to 11 (12 to 15 are taken as 11)
   * - 45:43
     - tf width less one, wf-1
     - 0 to 7
   * - 61:46
     - block maximum
     - 16 bits, defined in the interface specification (qe_engine interface,
       Block maximum)
   * - 63:62
     - zero
     - ignored

The blocks of a term are in ascending window order. Several blocks of a term
can share a window. Their docIDs are expected not to overlap, but the engine
adds whatever it receives.

Block data
----------

Block b of a term holds beats(b) beats starting at L + D + 32 times the sum of
beats(j) over j < b, whether the earlier blocks were read or not, where::

    G        = 8 * (wd + wf + 4)                    bits a group, at most 192
    beats(b) = ceil(ceil(n / 8) * G / 256)

The block is a bit stream that starts at bit 0 of its first beat. Stream bit p
is bit p mod 256 of beat p / 256. Group g (postings 8g to 8g+7) occupies
stream bits [gG, (g+1)G), and groups follow each other without padding.
Inside a group, with j = 0 to 7:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field of posting j
     - Group bits
   * - delta
     - [j*wd +: wd]
   * - tf field
     - [8*wd + j*wf +: wf]
   * - norm code
     - [8*(wd+wf) + 4*j +: 4]

The fields of postings past n-1 in the last group are zero and ignored. The
block ends padded to a whole beat.

Derived values
--------------

* Local docID of posting i: (first + delta_0 + ... + delta_i) mod 4096, so
  delta_0 is normally 0.
* Global docID: window * 4096 + local docID, 32 bits.
* tf: tf field + 1, so 1 to 256.
* K: the norm table entry of the term selected by the norm code.

The longest block is 16 groups of 192 bits, 12 beats.

Lane arithmetic
===============

For a posting with tf (1 to 256, 9 bits), K (unsigned U8.8, 16 bits) and the
term weight W (unsigned integer, 16 bits), the lane computes::

    denom        = tf * 256 + K                       17 bits
    q            = 65535                              if K = 0
                 = floor(tf * 2^24 / denom)           otherwise, 16 bits
    contribution = floor(W * q / 2^16)                16 bits, 0 to 65534

The dividend tf * 2^24 needs 33 bits and the product W * q 32 bits, of which
the contribution is bits 31:16. When K is above zero, denom is above
tf * 256, so q is below 2^16 and fits. For K = 0 the quotient would be
exactly 2^16, so it is clamped to 65535. No other rounding takes place.

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 16 14 28

   * - tf
     - K
     - W
     - denom
     - q
     - contribution
   * - 1
     - 0x0100
     - 1000
     - 512
     - 32768
     - 500
   * - 3
     - 0x0180
     - 40000
     - 1152
     - 43690
     - 26666
   * - 256
     - 0x0000
     - 65535
     - 65536
     - 65535
     - 65534
   * - 256
     - 0xFFFF
     - 65535
     - 131071
     - 32768
     - 32767
   * - 1
     - 0x0001
     - 1
     - 257
     - 65280
     - 0

A contribution can truncate to zero, as in the last row.

Accumulation, scan and top-k
============================

Bank layout
-----------

Document d of a window (local docID, 12 bits) is kept in bank d[2:0], word
d[11:5], slot d[4:3]. A 64-bit word holds four 16-bit slots, slot s in bits
[16s+15:16s]. A document's score is the saturating sum of its contributions
over all postings of the window, all terms and all blocks::

    score = min(65535, score + contribution)

Because every contribution is non-negative, the saturating sum does not
depend on the order of the updates.

Touched-word map
----------------

Each bank keeps a 128-bit map with one bit per word. An update to a word whose
bit is clear takes 0 as the old value, does not read the macro, writes the
whole word with the other slots 0, and sets the bit. An update to a word whose
bit is set reads the macro, takes a forwarded value in place of the read data
when a write to that word is in flight, and writes the word back. A rst_n
reset clears the maps, and an abort or an AXI error clears them in one cycle.
No clear pass over the macros exists.

Scan
----

At the end of a window the scan steps through words 0 to 127. Each bank whose
map bit is set for the word reads it with one read enable and clears the bit.
A bank whose bit is clear contributes four zero scores. The scan never writes
a macro. One scan step therefore delivers 32 scores (eight banks of four
slots). Ordered by slot and then by bank they are in ascending docID order.

Candidates and the list
-----------------------

Scores reach the filter in ascending docID order within a window. A score
strictly above the threshold is a candidate, and a scanned word that yields k
candidates holds the scan for k - 1 cycles, because the filter takes one
candidate a cycle.

The list holds 16 entries sorted by descending score. Equal scores keep their
arrival order, so the lower docID comes first. A document enters only with a
score strictly above the threshold, and when the list is full the entering
document removes the 16th entry. The threshold is the 16th score when the
list is full and 0 otherwise. The list is emptied at START. So the final list
holds the 16 highest scores above zero over all scored documents, with ties
going to the lower global docID, and a zero score never appears.

Window skipping
===============

The bound of a window is::

    bound = min(65535, sum over the terms of the largest block maximum
                       of the term's blocks in the window)

A term with no block in the window adds 0. A term whose blocks in one window
exceed K = S - 4 counts as 65535 (saturated), because the flag that closes
its window cannot arrive while its share is full. S is the term's share of
the header entries (`Fetch and skip`_), and K leaves one header beat of the
share free:

.. list-table::
   :header-rows: 1

   * - Terms T
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Entries a term, S
     - 128
     - 64
     - 42
     - 32
     - 24
     - 20
     - 18
     - 16
   * - Saturation limit, K
     - 124
     - 60
     - 38
     - 28
     - 20
     - 16
     - 14
     - 12

A window is skipped when bound <= threshold_used and scored otherwise. A
window in which a term is saturated is always scored.

threshold_used is defined so that it does not depend on memory latency, which
keeps the skip decisions, the counters and the SRAM enable counts of a query
fixed for a given index. Number the surviving windows 0, 1, 2 and so on in
decision order:

* After survivor m is decided, the fetch unit decides nothing more until the
  top-k has finished every insertion of survivor m-1 (for m = 0 there is
  nothing to wait for).
* Every window decided after survivor m and before survivor m+1 uses the
  threshold as it stands after all insertions of survivors 0 to m-1.
* Windows decided before survivor 0 use 0.

The fetch unit counts the ``window_done`` pulses of the top-k to apply this
rule. Look-ahead is thereby one surviving window beyond the one being
scanned. The engine does not stop early. It visits every window that holds a
block of any term.

Throughput
==========

The figures below hold when memory returns a beat every cycle within 64
cycles of its request and the top-k threshold has risen.

* A skipped window costs the sum over the query's terms of max(1, ceil(b/2))
  cycles of the fetch unit, b being the term's blocks in the window. A term
  with no block in the window still costs its cycle, so a skipped window
  costs one cycle a term while no term has more than two blocks in it.
* A surviving window costs the sum over its groups of max(8/LANES, m) cycles,
  plus 128 scan cycles. Here m is the largest number of the group's postings
  that fall in one bank.

At eight lanes and at most 24 packed bits a posting, a group needs at most
192 bits, so the FIFO's 256 bits a cycle keep the lanes supplied.

For example, one term of 128 postings at docIDs 0 to 127 has 16 groups, each
spread over eight banks, and its window takes 16 + 128 = 144 cycles at eight
lanes and 32 + 128 = 160 cycles at four.

The skip cost is not met at memory latencies near 64 cycles once the terms
take headers faster than their shares refill. Each term's share of
S = 2 floor(64/T) entries must hold every header in flight to it for the
round trip of about 60 cycles of memory plus the fetch unit's own stages,
the beat of four that a refill waits for, and the headers of the window
being evaluated, and every header keeps its entry from its arrival until
its window's records are committed. At the stated pace eight terms with 0
to 4 blocks a term consume about 1.4 headers a cycle, about 0.18 a term, so
a share of 16 runs dry. A cycle estimate with fixed shares stays above 1.1
times the stated cost for 5 to 8 terms with 0 to 4 blocks a term even when
each entry is freed as soon as its header is evaluated (1.40 for eight
terms). A pool of the 128 entries, refilled to the term that holds fewest,
reaches 1.32 at best. The estimate meets the bound in every case only with
a pool of 192 entries or fixed shares of 256, which the two 64x64 header
macros cannot hold. The figures measured on this RTL are in `Measured
figures`_. This is a known miss.

Scan warm-up
------------

While the list fills, a scanned word with k candidates holds the scan for
k - 1 cycles, so a window's scan takes::

    scan cycles = 128 + (candidates) - (words that yield one or more)

In a fresh query the threshold stays 0 until 16 documents have entered, but
after that every score above the current threshold is still a candidate. The
threshold only rises during a scan, so counting candidates against the
threshold in force when the window's scan starts gives an upper bound that
the testbench computes from the model::

    scan cycles <= 128 + sum over the 128 words of max(0, k_w - 1)

with k_w the scores of word w above the threshold at the start of the scan.

* Worst case. In a query's first surviving window every nonzero score is a
  candidate against threshold 0, so a window with all 4,096 documents scored
  scans in at most 128 + 4,096 - 128 = 4,096 cycles, and no scan can take
  longer. The bound is reached when the scores rise with docID, because
  every document then beats the list.
* One-term window of docIDs 0 to 127 in a fresh query. The 128 documents lie
  in words 0 to 3, 32 to a word. The scan takes at most 128 + 128 - 4 = 252
  cycles and the window at most 16 + 252 = 268 cycles at eight lanes and
  32 + 252 = 284 at four, against 144 and 160 once the threshold has risen.
  For scores in no particular order the eight-lane window was estimated by
  reading at about 189 cycles, which no run has measured.

Measured figures
----------------

The peak workload of the testbench (``+test=peak``, 64 cycles of memory
latency) prints ``FIGURE cycles N`` for its measured windows and ``FIGURE
stated_cycles M`` for the same windows by the formulas above. The measured
windows follow each query's first two surviving windows, so the warm-up is
excluded. The goal holds M / N at 0.95 or above, which leaves 5% for fill and
drain at window boundaries. Two such costs are known. A surviving window
costs one cycle more in the accumulate unit, because the scan starts in the
cycle after the last update is written, and the unpacker ends each window
one cycle late.

In ``+test=peak`` the measured windows took 19,612 cycles against 19,584
stated, so M / N is 0.9986. ``+test=limits`` holds windows of many small
blocks to the same goal at 64 cycles of memory latency, each measured as
8 surviving windows after the threshold has risen. Blocks shorter than a
group start in bank 0, except in the last three shapes, whose blocks start
in successive banks. ``make bench-eight`` runs it at eight lanes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Window shape
     - Four lanes, measured / stated
     - Eight lanes, measured / stated
   * - 1 term, 32 blocks of 1 posting
     - 1,536 / 1,536 (1.000)
     - 1,288 / 1,280 (0.994)
   * - 1 term, 32 blocks of 8 postings
     - 1,544 / 1,536 (0.995)
     - 1,288 / 1,280 (0.994)
   * - 1 term, 64 blocks of 1 posting
     - 2,048 / 2,048 (1.000)
     - 1,544 / 1,536 (0.995)
   * - 4 terms, 8 blocks of 8 postings
     - 1,544 / 1,536 (0.995)
     - 1,288 / 1,280 (0.994)
   * - 8 terms, 12 blocks of 1 posting
     - 2,560 / 2,560 (1.000)
     - 1,800 / 1,792 (0.996)
   * - 8 terms, 8 blocks of 1 posting
     - 2,048 / 2,048 (1.000)
     - 1,544 / 1,536 (0.995)
   * - 1 term, 124 blocks of 1 posting
     - 3,008 / 3,008 (1.000)
     - 2,039 / 2,016 (0.989)

``+test=skipfar``, also run at the end of ``+test=skiprate``, holds skipped
windows whose terms are 1, 7, 8, 9, 64 and 1,000 windows apart to the skip
cost, with one term (320 extra windows), two terms (160) and four terms
(80), each 320 stated cycles, at 60 cycles of memory latency. The run fails above 1.1 times the stated cost. Every case
takes 320 cycles at four and at eight lanes.

``+test=skiprate`` measures the cycles taken by extra skipped windows at 60
cycles of memory latency, as the difference between a query with X skipped
windows and the same query with 2X. It prints each case against the stated
cost, and the skip-rate check (``make skip-rate``) fails when one exceeds 1.1
times it. Three cases use fixed block patterns. The others draw each term's
count of two-posting blocks in each window at random, three draws a case.

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - ``+test=skiprate`` case
     - Measured / stated, worst of three draws
   * - 1 term, fixed pattern
     - 1.01
   * - 2 terms, fixed pattern
     - 1.10 (351 / 318), fails
   * - 8 terms, fixed pattern, 0 to 4 blocks a term
     - 1.29 (567 / 440), fails
   * - 1 to 4 terms, 0 to 2 blocks a term
     - 1.00 to 1.01
   * - 5, 6, 7 and 8 terms, 0 to 2 blocks a term
     - 1.12, 1.15, 1.12 and 1.26, fail
   * - 3, 4, 5, 6, 7 and 8 terms, 0 to 4 blocks a term
     - 1.13, 1.28, 1.38, 1.64, 1.83 and 2.13, fail
   * - 2 terms, 0 to 8 blocks a term
     - 1.18, fails
   * - 1 term, 1 to 16 blocks
     - 1.12, fails

The runs were made with Verilator on the RTL of commit d8cf688, at four
lanes unless stated.

SRAM enables
============

A macro is enabled only in a cycle in which it is read or written. For a
completed query the enable counts are fixed by the index and the query:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Macros
     - Enable count a query
   * - Bank (8 of 128x64)
     - One write for each applied update (each scored posting). One read for
       each update to a word already touched in the window, whether or not
       the value is then forwarded. One read for each touched word at the
       scan.
   * - FIFO (4 of 128x64)
     - Each macro is written once and read once for each data beat.
   * - Header (2 of 64x64)
     - Macro i mod 2 is written once for each block header i of each term.
       It is read once while the header's window is evaluated, except for
       the headers of a saturated term beyond the first K in that window,
       and read once more when the window survives, to build the block
       descriptors.

In idle no macro is enabled. The power workloads compare these counts, taken
from the model, with the enable cycles counted on the netlist. The model
still counts one header read for each header, as first planned, so the
header counts of the two do not yet agree.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 943 ps
     - Core, shared with the fabric. SS, 0.63 V, 100 C with 5% OCV, setup
       uncertainty 30 ps and hold uncertainty 8 ps.
   * - ``clk_reg``
     - 4 ns or slower
     - Register port, asynchronous to ``clk``. It may stop while no transfer
       is open.
   * - both, ``shift``
     - 10 ns
     - Scan shift. ``scan_en`` is a timed input in this mode.

Both clocks are defined on their ports. The two domains meet only in the
register handshake, which is constrained by ``set_max_delay
-ignore_clock_latency`` of one ``clk`` period and ``set_false_path -hold``. In
``func``, ``scan_en`` is held at 0 by case analysis.

Register file margin
--------------------

The ``fakeregfile`` macros have one Liberty view, typical at 0.7 V and 25 C
(a read delay of 218 ps and setup and hold of 50 ps on every input), which
the slow and fast libraries use unchanged. The kit's own flop
DFFHQNx1_ASAP7_75t_L (LVT) is 1.43 to 1.46 times slower at SS than at TT
and 0.72 to 0.74 times as fast at FF, in clock-to-Q and in the mean of its
setup and hold tables, so both SDC files scale the macros' arcs by 1.45 at
SS and 0.72 at FF:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - Late delay
     - Early delay
     - Setup and hold checks
   * - SS
     - 1.45 x 1.05 = 1.52 (331 ps)
     - 0.90
     - 1.45 (72.5 ps)
   * - TT
     - 1.10
     - 0.90
     - 1.10 (55 ps)
   * - FF
     - 1.10
     - 0.72 x 0.95 = 0.68 (149 ps)
     - 1.10 (55 ps)

The 5% on the scaled delays is the block's variation derate, and no arc
carries less than the 10% that a typical-only view is given. A timing
session with one corner loaded takes that corner's row. The flow loads the
slow and fast corners together, so it takes the worst of each column (1.52,
0.68 and 1.45). Every slack at a macro pin rests on this scaled typical
view and is an estimate until the macros have corner views of their own.

The clock enters at the middle of the south edge. The tree is built from the
register sinks, with clock wires estimated on M5 and the tree builder's
non-default rule on its root nets. Every port register at the four edges
must lie within 30 ps of the mean arrival at every corner.

The tree builder pads the branches behind fewer clock gates with chains of
delay buffers, from an estimate of the insertion delay below each gate. The
estimate runs long in this block, which has up to three gates in series
(engine, unit and an inferred register gate), so registers behind one gate
or none came out at about 730 ps at SS against 570 ps behind three. The flow
therefore shortens each chain until the registers below it sit at the median
latency of the registers that no chain feeds.

The macro clock pins are taken off before the tree is built. Each macro is
then clocked by a copy of a leaf buffer of its own gate's tree, placed at
its clock pins and driven from the same net, and the leaf is chosen near the
median latency of that tree. The macro is so clocked with the flops that
talk to it, also where all leaves of the tree lie far off (the FIFO's).

Each bank macro's write clock first runs through BUFx4 after the copy that
clocks its read port, added one at a time until the read-modify-write, from
the macro's read data through the adder into its own write data, has 20 ps
of setup slack, five at most. One buffer into the clock pin adds about
65 ps at SS. The register file has no timing check between its two clocks,
and a read of the word written in the same cycle takes the forward register
in any case.

Each copy is then moved up its own buffer chain, never across a clock gate,
far enough to clear the macro's input hold misses or its output setup
misses, whichever needs more. The move is bounded by the setup slack of the
paths into the macro from registers and input ports, less 40 ps. The
read-modify-write is left out of that bound, because both of its ends are
clocked by the copy and no move changes it. A move is estimated from the
drivers' arrivals without the longer wire to the copy, so one that leaves
the macro later is undone.

The forward register of each bank takes the macro's read data, and the
tree clocks it up to 200 ps before the macro at SS. Its clock then runs
through BUFx4 until it lies 50 ps before the macro's read clock, delayed by
150 ps at most. Its loads are all inside the bank.

A clock gate's clock pin sits above the subtree that it drives, so its
enable must settle earlier than a register input by the gate's delay and
that subtree, about 80 ps for an inferred gate of a few dozen flops and 250
to 500 ps for a unit gate or the engine gate. The engine and unit gates
therefore open from flops through a few levels of logic, and none depends on
an input port. Synthesis infers no gates in the top-k list, whose entries
load on ``res_ready`` and the score compare behind a gate of their own that
opens from flops. The gates that it infers elsewhere from register enables
can still take an input port through the register's load condition
(``axi_arready`` in the fetch unit's request queue).

Port timing
-----------

The external delay of every interface is its budget, with a minimum of 0.
What remains of the cycle after the setup uncertainty is left for the logic
between the port and its register.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock period
     - External delay
     - Left inside
   * - AXI4
     - 943 ps
     - 420 ps
     - 493 ps
   * - Response bus
     - 943 ps
     - 380 ps
     - 533 ps
   * - Results
     - 943 ps
     - 470 ps
     - 443 ps
   * - Register port
     - 4.0 ns
     - 2.0 ns
     - 1.97 ns
   * - Scan, shift mode
     - 10 ns
     - 3.0 ns (30%)
     - 6.97 ns

Clock gating
------------

Clock gating has three levels.

* The engine gate (free ``clk`` to ``eng_clk``) is open while the control
  state is not idle, while a start or abort is pending, and during reset.
  Only ``qe_bus_pipe``, the register port and the state of ``qe_control``
  run outside it.
* A unit gate in each unit stops fetch, FIFO, unpacker, lanes, accumulate,
  the scan path and the top-k when the unit has no work.
* A lane gate stops a lane when none of its stages holds a valid posting.

The query and control registers are not below the engine gate. They sit on
their own gates from the free clock, one a register group, opened only by a
register write to the group or by reset, so a write reaches them while the
engine is stopped. The macro clock pins sit below the unit gates. Every gate
enable includes a registered copy of the domain's reset and the flush, so
that a reset or a flush reaches flops behind a gate that was closed. The copy
keeps the reset's fanout tree out of the enable paths, which start high in
the clock tree, and costs one cycle of the minimum reset length.

Below these gates, a data register loads only in a cycle that gives it a
valid value, and a counter's clear lies inside its load enable, so that
synthesis gates each register group through its load enable. This covers
the lane stages, the bank update and forward registers, the scatter row and
skid, the top-k candidate and the query counters. Each bank's touched map
has a gate for each group of 16 words, opened by a scan step or an offered
update in the group, and the top-k beat loads a bank's four scores only
when that bank's scanned word was touched, because an untouched word scans
as zero. No input port or macro read data reaches these enables. The
scatter row and the top-k beat also load on ``scan_ready``, which comes
from the top-k pick tree.

Resets
======

Each domain has a ``qe_reset_sync`` whose output is asserted at once when its
pin falls and released two edges after the pin rises. One flop stage then
distributes it as a synchronous active-high reset (``core_rst``,
``reg_rst``). Every other flop resets synchronously, and datapath flops with
no control meaning have no reset. While a domain's reset is asserted, every
clock gate of the domain is open.

Effects
-------

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Reset
     - Resets
     - Leaves alone
   * - ``rst_n``
     - Every ``clk`` register, including the query registers, status and
       counters (all to 0), the fetch, FIFO and unpacker state, the lane
       valid bits, the touched-word maps and the top-k list. Outstanding AXI
       reads are abandoned, since the fabric resets the router port with it.
       The ``clk_reg`` side marks an open request stale.
     - The bus pipeline, the ``clk_reg`` side's control state, the macro
       contents (never read before they are written again).
   * - ``rst_reg_n``
     - The control flops of the ``clk_reg`` side. The request level falls
       and the open transfer gets no ``reg_ack``.
     - Every core register. The request data flops have no reset, so the
       core performs the open transfer once or not at all.

The behaviour at the ports during and after each reset is given in the
interface specification (qe_engine interface, Resets at the ports).

Minimum length
--------------

Each reset must stay asserted until every flop of its domain has taken it at
least once, counted along the whole reset path as if the synchronizer did not
assert at once. The bus pipeline has no reset, so its two stages only need
two ``clk`` edges with ``bus_in[544]`` defined before ``bus_out[544]`` is
defined.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Requirement
     - Count
     - Length
   * - ``rst_n``, core domain
     - 2 synchronizer edges, 1 distribution stage, 1 stage for the copy of
       the reset that forces the clock gates open, 1 edge for the gate
       latch to pass the forced enable, 1 edge for the flops behind it
     - 6 ``clk`` cycles, 5.66 ns
   * - ``rst_n``, bus pipeline
     - 2 stages
     - 2 ``clk`` cycles, 1.89 ns
   * - ``rst_n``, stale mark
     - 1 ``clk_reg`` edge to mark an open request, 2 more so the mark has
       settled long before the core can sample it
     - 3 ``clk_reg`` cycles, 12 ns
   * - ``rst_reg_n``
     - 2 synchronizer edges, 1 distribution stage, 1 edge at which the reset
       is taken
     - 4 ``clk_reg`` cycles, 16 ns

``rst_n`` must therefore be low for at least 13 ``clk`` cycles and 3
``clk_reg`` cycles (12 ns at 4 ns), and ``rst_reg_n`` for at least 4
``clk_reg`` cycles and 17 ``clk`` cycles.
Within those 16 ns the core sees the request level fall and drops its
acknowledge, which takes about three ``clk`` cycles, so the handshake is
closed before the ``clk_reg`` side leaves reset. The two resets can be
asserted together or alone, in any order.

Test
====

Full scan uses 16 chains. Chain 0 holds the ``clk_reg`` flops and chains 1 to
15 the ``clk`` flops. The chains are stitched by location after global
placement with the project's own odb script, because ``scan_replace``
crashes on ASAP7. No chain ends on the first stage of a synchronizer. The
clock gates are forced open by ``scan_en`` through their SE pins. The scan
ports are listed in the interface specification.

Power
=====

Standard-cell power is measured on the final netlist with parasitics at TT
from the gate-level activity of three workloads, each with the bus at half
traffic (a valid beat in half the cycles, random payload).

* Full load (``+test=load``): every lane scoring.
* Idle (``+test=idle``): no query. At most 16% of full load.
* Quarter rate (``+test=quarter``): queries at a quarter of the peak posting
  rate, skipping three windows in four. At most 40% of full load.

The peak posting rate is ``LANES`` postings a cycle. At quarter rate a
surviving window holds 48 postings a lane over eight terms (192 with four
lanes), which dispatch in 48 cycles. It is followed by 128 scan cycles and by
three skipped windows of eight cycles each, so the stream carries 48 times
``LANES`` postings in about 200 cycles, a quarter of the peak rate, and the
scan runs in about two cycles of three, against fewer than one in thirty at
full load. At most 35% of the standard-cell instances are SLVT, fill and taps
aside, and LVT is the main flavour.

Budget by unit
--------------

The budget below is an estimate, to be replaced by the measured figures of
the routed netlist. It was made for eight lanes from the flop and cell
estimates of `Size`_, before the RTL, and has not been redone for the
synthesized counts. It rests on these assumptions at TT, 0.7 V and 1.06 GHz:

* 1.5 fJ a flop for each cycle in which its clock runs (clock pin of
  ``SDFHx1`` from the library, its pin capacitance and a share of leaf
  wiring).
* 0.6 fJ a cell output transition, and 0.2 transitions a cell in each cycle
  in which the unit's clock runs.
* 8.5 fJ a bus bit transition through both stages, mostly the 120 um wire
  between them, at 0.25 transitions a bit a cycle at half traffic.
* Leakage of about 0.04 mW for the whole block (LVT library figures).

The clock duty is the fraction of cycles in which a unit's gate is open.

.. list-table::
   :header-rows: 1
   :widths: 26 12 14 12 12 12 12

   * - Unit
     - Flops
     - Clock duty, full / quarter
     - Full load (mW)
     - Idle (mW)
     - Quarter rate (mW)
     - Note
   * - Lanes, 8
     - 7,700
     - 0.97 / 0.28
     - 14.8
     - 0.0
     - 4.3
     - dispatch and drain
   * - Unpacker
     - 1,500
     - 0.97 / 0.28
     - 3.2
     - 0.0
     - 0.9
     -
   * - Query registers and register port
     - 3,000
     - 0 / 0
     - 0.0
     - 0.0
     - 0.0
     - written only between queries
   * - Accumulate
     - 1,200
     - 1.0 / 0.28
     - 2.7
     - 0.0
     - 0.9
     - scan control at 0.75
   * - Touched-word maps
     - 1,024
     - 0.06 / 0.05
     - 0.1
     - 0.0
     - 0.1
     - gated in groups of 16 words
   * - Top-k
     - 900
     - 0.03 / 0.75
     - 0.0
     - 0.0
     - 0.3
     - filter only, list on insertion
   * - Header, skip and fetch
     - 1,200
     - 0.8 / 0.25
     - 1.9
     - 0.0
     - 0.6
     -
   * - FIFO control, clock gates, resets
     - 300
     - 1.0 / 0.5
     - 0.6
     - 0.1
     - 0.3
     - free-clock part in idle
   * - Bus pipeline
     - 1,090
     - 0.5 / 0.5
     - 2.1
     - 2.1
     - 2.1
     - half traffic in every workload
   * - Total
     -
     -
     - 25.4
     - 2.2
     - 9.6
     -

The estimate gives idle at 8.6% of full load against 16%, and quarter rate at
37.6% against 40%. Idle is almost all bus, and full load is about 11.6 times
idle. The quarter-rate margin is small. Each 0.01 of lane clock duty at
quarter rate is worth 0.6 points of the ratio, and touched-word maps clocked
every cycle would add 1.6 mW and raise the ratio to about 41%. The maps are
therefore gated in groups of 16 words, each clocked only in a cycle that sets
or clears one of its bits. The estimate in the size table did not count the
1,024 map flops, and the synthesized count includes them.

Size
====

The table gives the synthesized count of run r02 (``LANES`` = 4) by unit
beside the estimate made before the RTL was written. The estimate was made
for eight lanes, and its lane row is halved here.

.. list-table::
   :header-rows: 1
   :widths: 34 22 11 11 11 11

   * - Unit
     - Module
     - Cells, r02
     - Flops, r02
     - Cells (estimate)
     - Flops (estimate)
   * - Lanes, 4
     - ``g_lane[0..3].u_lane``
     - 25,024
     - 3,000
     - 12,000
     - 3,850
   * - Unpacker
     - ``u_unpack``
     - 18,002
     - 2,185
     - 7,000
     - 1,500
   * - Query registers and register port
     - ``u_regs``
     - 9,605
     - 2,628
     - 6,800
     - 3,000
   * - Accumulate, with the touched-word maps
     - ``u_accum``
     - 13,843
     - 2,276
     - 6,000
     - 1,200
   * - Top-k
     - ``u_topk``
     - 8,900
     - 1,401
     - 4,000
     - 900
   * - Header, skip and fetch
     - ``u_fetch``
     - 30,242
     - 4,686
     - 3,500
     - 1,200
   * - Bus pipeline
     - ``u_bus_pipe``
     - 2,183
     - 1,090
     - 1,200
     - 1,090
   * - FIFO control, query control, clock gates, resets
     - ``u_fifo``, ``u_control``, top level
     - 1,407
     - 399
     - 1,000
     - 300
   * - Macros, counted as flops by the report
     -
     - 14
     - 14
     -
     -
   * - Total
     -
     - 109,220
     - 17,679
     - about 41,500
     - about 13,050

The synthesized count is 2.2 times the 50,000 instances aimed at, and 2.6
times the estimate at four lanes. The estimate missed four things:

* ASAP7 has no flop with an enable, so every enabled flop takes a
  multiplexer in front of it.
* The scan flops have only a QN output, so most flops need an inverter.
* The fetch unit keeps its state for each of the eight terms (share
  positions, header addresses, refill counts and staging registers).
* The unpacker's field extraction needs wide shifters over its 512-bit
  window.

The first synthesis (run r01, ``LANES`` = 8) counted 133,851 cells and 20,572
flops, and four lanes (run r02) 109,220 cells and 17,679 flops. ``LANES`` is
4 because four lanes come nearer 50,000. No other value is useful, because a
group of eight takes 8/LANES cycles, so six or seven lanes cost area and give
the throughput of four. The flow adds about 1,600 port buffers (one a port
bit, 1,579 bits) and hold buffers at the macro inputs. Run r02 reached
122,721 instances at placement, 116,119 of them standard cells, before the
clock tree and hold repair. Both figures are above the ceiling of 100,000
instances.

Floorplan
=========

Core outline
------------

The core is a rectangle 1.2 times as tall as wide, at 52% utilization at the
floorplan stage, taking standard cells with scan flops and macros over the
core area. The flow computes it from the synthesized netlist. Synthesis
buffers are left out, since the floorplan removes them, and every plain flop
is counted at the area of its scan twin. The macros are:

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Area (um2)
     - Count
     - Total (um2)
   * - ``fakeregfile_128x64`` (FIFO, banks)
     - 8.36 x 33.6
     - 280.9
     - 12
     - 3,370.8
   * - ``fakeregfile_64x64`` (headers)
     - 8.36 x 28.0
     - 234.1
     - 2
     - 468.2
   * - Total
     -
     -
     - 14
     - 3,839.0

The outline is frozen with the RTL at commit 4465c5e, from the synthesis
of run r06. There the cells took 13,346.9 um2, the growth to scan flops
1,321.6 um2 and the macros 3,838.9 um2, 18,507.4 um2 in all. The core area
is then 18,507.4 / 0.52 = 35,591 um2, so the width is
sqrt(35,591 / 1.2) = 172.22 um and the height 206.66 um. On the placement
grid (0.054 um sites, 0.27 um rows) the width rounds up to 3,190 sites and
the height, 1.2 times that width, to 766 rows. The die adds a margin of
2.16 um (eight rows) on each side.

.. list-table::
   :header-rows: 1

   * - Frozen outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Core
     - 172.260
     - 206.820
     - 35,626.8
   * - Die
     - 176.580
     - 211.140
     - 37,283.1

Utilization at the floorplan stage is 51.9%. A later RTL change that moves
the synthesized area keeps this outline, and the flow's outline step then
reports the utilization that results.

Regions
-------

The region heights and densities below were derived from the eight-lane
size estimate before synthesis and have not been redone for the r02
outline. In r02 the flow sized the bus band at 15.66 um and the south band
at 12.69 um, and kept a macro halo of 1.08 um.

The macros keep a 2 um halo, as the kit's macro rows do. Each macro row is
three or four back-to-back pairs whose pin edges face a shared channel 12 um
wide, so 8 um of rows lie between the two halos. A macro row is 33.6 um of
macro and 2.04 um of halo on its south side. The bank macros abut the bus
band, whose blocked rows serve as their north halo. The pairs keep ``R0`` and
``MY`` orientation, because the macro pins lie on one vertical edge on M4.

.. list-table::
   :header-rows: 1
   :widths: 20 14 36 10 10 10

   * - Region, north to south
     - Height
     - Contents
     - Cells (um2)
     - Free (um2)
     - Density
   * - North macro row
     - 132 rows, 35.64 um
     - Header pair (west) and two FIFO pairs (centre), flush with the north
       edge. The channels hold the AXI read-data flops and the macro
       registers.
     - 1,471
     - 2,668
     - 55%
   * - Below it
     - 22 rows, 5.94 um
     - Skip and fetch (west), unpacker (centre)
     - 475
     - 862
     - 55%
   * - Middle
     - 252 rows, 68.04 um
     - Lanes in two rows of four, query registers beside them
     - 5,576
     - 9,873
     - 56%
   * - Bus band
     - 67 rows, 18.09 um
     - The 545 bus wires. Placement is blocked except for a fenced column of
       bus flops 24 um wide at each end.
     - 518
     - 868
     - 60%
   * - Bank row
     - 132 rows, 35.64 um
     - Eight banks as four pairs. The channels hold the crossbar outputs,
       read-modify-write and forwarding logic.
     - 955
     - 1,647
     - 58%
   * - South band
     - 40 rows, 10.80 um
     - Top-k, result stream, register handshake, reset synchronizers
     - 875
     - 1,567
     - 56%

The cell areas split the 9,300 um2 estimate by unit, taking 0.3645 um2 for a
scan flop (``SDFHx1``) and 0.086 um2 for any other cell, and add the hold
room at the macros (five ``BUFx2`` of 0.073 um2 on each of the 80 driven
inputs of a macro, 29 um2 a macro) and the port buffers (``BUFx4``,
0.102 um2). The fetch unit and the unpacker are not fenced from the north
row, so they spread over its channels and row ends at the same density as
the strip below it. About 15% of the accumulate logic, the scan read-out
towards the top-k, is counted in the south band. The lanes need about 930 um2
each at this density, so four lanes and the query registers fill the
middle region's width (4 x 27.4 um + 35.6 um). Over all regions the cells,
with hold and port buffers, fill 56% of the rows that are free for
placement.

Bus band
--------

The band lies between the lanes and the bank row, so the only wires that
cross it are the registered lane outputs, on M5 and M7. The bus runs on M2,
M4 and M6 at no more than 60% of their tracks, with no M6 supply strap in the
band. The tracks come from the kit's technology LEF and track definitions:

.. list-table::
   :header-rows: 1

   * - Layer
     - Pitch
     - Tracks a um
   * - M2
     - 36 nm, six signal tracks a 0.27 um row (the seventh lies under the
       rail)
     - 22.2
   * - M4
     - 48 nm
     - 20.8
   * - M6
     - 64 nm
     - 15.6
   * - Total
     -
     - 58.7

The flow derives the band height from the track grids, not counting the M2
track under each rail. The 545 bus bits over 0.6 x 58.7 tracks a um need
15.47 um, which rounds up to 58 rows, 15.66 um. The band as built in r02
holds about 919 tracks at 59% use. The derivation leaves out the M4 tracks
that the rails' M2 to M5 via stacks block where M5 straps cross the band,
estimated at about one track a row. With those lost, about 861 tracks
remain, 63% use by estimate, which is above the 60% aimed at. Routing has
not yet been run to show whether the band needs more rows.

The bus pins lie on M4 and M6 over 40 um of the west and east edges, centred
on the band. On every second track, 40 um holds 729 pins, against the 545
needed (30 um at least). AXI pins lie on M5 and M7 over the FIFO row on the
north edge. Results, register port, scan, clock and reset pins lie on M5 and
M7 on the south edge. Signals use M1 to M7, and M8 and M9 carry supply only.

Power grid and IR drop
----------------------

The grid has M1 and M2 rails, M5 and M6 straps, M7, and an M8 and M9 mesh for
supply only. Over each macro a macro grid ties every M4 supply stripe of the
macro to M5 straps.

The static drop must be at most 3% per rail at 1.25 times the power of the
``peak`` workload (every lane scoring, every macro enabled, the bus toggling
every bit every cycle), with 2.5 mW added for each macro. Static drop scales
linearly with current, so the limit is 3% / 1.25 = 2.4% at the workload's
own power, 16.8 mV at 0.7 V.

By the power estimate above, ``peak`` draws about 30 mW in standard cells (the
full-load figure with the bus at 6.6 mW in place of 2.1 mW) and 35 mW in the
14 macros, 65 mW in all, or about 93 mA a rail. The macros draw 2.5 mW on 281
um2, about 8.9 uW/um2, against about 1.7 uW/um2 for the cells over the free
rows, so the grid over the two macro rows is the densest.

Each rail is fed from bumps on a 50 um square pitch, the two rails offset by
25 um. A core of 172 um by 207 um lies under 3 or 4 bump columns and 4 or 5
bump rows of each rail, depending on where the chip's bump grid falls. The
r02 floorplan has 16 bumps on VDD and 12 on VSS. At 12 bumps each carries
about 7.8 mA, so the path from a bump to the farthest cell it feeds may have
no more than about 2.2 ohm (estimate). A bump
is taken as a 16 um square pad until its size is given, and is given to
sign-off as source points at every M9 strap crossing under the pad.

The floorplan grid has two M8 and two M9 straps of each rail, 1.6 um wide
and 8 um apart, under every bump row and column of the rail, so every pad
covers four crossings (64 source points on VDD and 48 on VSS). Its drop
was estimated before the outline was frozen (``make ir-estimate`` on the
placement of r04) at 6.48% on VDD and 3.81% on VSS, and sign-off measured
6.70% and 4.68% on the routed block of r07, worst at the north macro row,
which lies 13 to 47 um beyond the last row of VDD pads. M8 and M9 carry no
signals, so the routed block then gets a mesh in their place (``make
grid``): 1.6 um straps every 50/9 um (5.56 um) for each rail, the two
rails half that pitch apart, so that every pad covers three straps of its
rail each way. That gives nine source points a pad, 144 on VDD and 108 on
VSS, and a drop in sign-off of 2.79% on VDD (19.5 mV at header macro 0)
while VSS passes. The M6 and M7 straps of the
floorplan grid are at twice the density that the rows need (2.7 um and
5.4 um pitch), which on a copy of r07's routed block with the mesh took
the own estimate from 2.86% to 2.29% on VDD. With them and the mesh, sign-off on the
routed block of run r32 (the RTL of commit d8cf688), with ``+test=peak``
inverting the bus payload every cycle, measured 2.19% on VDD and 2.37% on
VSS, both within 2.4%; the own estimate (``make ir-estimate``) on the same
block reads 2.89% on VDD and 2.95% on VSS, above it, a listed miss.
