Mariner-SCG specification
=========================

Mariner-SCG is a seed cluster gatherer for the stage-1 crate of an endcap
calorimeter trigger. It takes one time slice of 4,096 compressed cell energies
(four sectors of 1,024 bins) every 4,096 core cycles, finds every cell above
its threshold that is a local maximum of its 3x3 neighborhood, and sends one
32-bit record for each such cluster. The chip is a pad ring around four
identical hardened partitions (``scg_sector``), stacked north to south, with
top logic in strips along the west and east die edges. Data flows west to
east. The process is IHP SG13G2 with the kit's SRAMs and I/O cells.

The upstream digitizers are those of the sampling ADC described in *A sampling
ADC as a universal tool for data processing and trigger application* (section
2) and *A Real-Time Digital Signal Processing Readout System for the PANDA
Straw Tube Tracker* (section 3). Their 240 MHz and 160 MHz generations set the
two rate modes.

This document fixes every number that the RTL, the reference model and the
testbenches need. The pin and port tables, and the outcome wherever requests
meet, are in :doc:`interface`.

Names
-----

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - chip level, top module, sign-off configuration
     - ``mariner_scg``
   * - partition, instances ``u_sector0`` to ``u_sector3``
     - ``scg_sector``
   * - modes
     - ``func_a`` (120 MHz core), ``func_b`` (80 MHz core), ``shift`` (25 MHz scan shift)
   * - chip clocks (SDC name equals the source port)
     - ``clk_a``, ``clk_b``, ``rx_clk``, ``spi_sclk``, and ``tx_clk`` generated on its output port
   * - partition clock
     - ``core_clk``
   * - sizing parameter
     - ``ENGINES`` of ``scg_sector``, 3 to 6

Clocks and rates
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - mode A
     - mode B
     - shift
     - source
   * - core
     - 8.333 ns
     - 12.5 ns
     - 40 ns
     - glitch-free mux of ``clk_a`` and ``clk_b``
   * - ``rx_clk``
     - 16.667 ns
     - 25 ns
     - not used
     - west pad, frequency-locked to the core, phase unknown
   * - ``tx_clk``
     - 16.667 ns
     - 25 ns
     - not used
     - core divided by two on the falling core edge
   * - ``spi_sclk``
     - 50 ns at least
     - 50 ns at least
     - not used
     - north pad, asynchronous

In test mode every register of the chip is clocked from ``clk_b``.

Data formats
------------

Cell code
~~~~~~~~~

A cell is an 8-bit code with a 4-bit exponent ``e = code[7:4]`` and a 4-bit
mantissa ``m = code[3:0]``. Its linear value is ``m`` when ``e`` is 0, else
``(16 + m) << (e - 1)``. The largest value is 507,904. The mapping is
monotonic, so codes are compared as unsigned numbers. Thresholds use the same
code.

Sum code
~~~~~~~~

The cluster sum is the linear sum of the nine cells of the 3x3 neighborhood
(at most 4,571,136, 23 bits). It is encoded to 12 bits, a 4-bit exponent and an
8-bit mantissa, by truncation:

- ``S < 256``: exponent 0, mantissa ``S``.
- otherwise, with ``p`` the index of the most significant set bit of ``S``
  (8 to 22): exponent ``p - 7``, mantissa ``S[p-1:p-8]``.

The code decodes to ``m`` for exponent 0, else ``(256 + m) << (e - 1)``.

Slice
~~~~~

A slice is 2,048 receive words of two cells. Word ``k`` (0 to 2,047) carries
sector ``k mod 4``, bins ``2j`` and ``2j + 1`` with ``j = k div 4``, the even
bin in the low byte. A sector is a grid of 32 rows by 32 columns with
``row = bin[9:5]`` and ``column = bin[4:0]``. Each partition therefore sees
word ``j`` (0 to 511) of its own sector every 8 core cycles.

Candidates and maxima
~~~~~~~~~~~~~~~~~~~~~

A cell is a candidate when its code is greater than the threshold of its bin.
A zero cell is therefore never a candidate. A candidate is a local maximum
when its code is greater than each of the four neighbors that arrive before it
and greater than or equal to each of the four that arrive after it. Neighbors
outside the 32 x 32 grid read as zero, and clusters never span sectors. Two
adjacent cells can never both be maxima, so a 2 x 2 block holds at most one
and a sector at most 256.

Neighbor mask
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bit
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - neighbor (row, column)
     - (r-1, c-1)
     - (r-1, c)
     - (r-1, c+1)
     - (r, c-1)
     - (r, c+1)
     - (r+1, c-1)
     - (r+1, c)
     - (r+1, c+1)

Bits 0 to 3 are the neighbors that arrive earlier. A bit is set when that
neighbor's code is nonzero.

Record
~~~~~~

A record is 32 bits: ``{address[11:0], sum[11:0], mask[7:0]}`` with
``address = {sector[1:0], row[4:0], column[4:0]}``. It leaves the chip as two
16-bit words, ``record[31:16]`` (the address word) first and ``record[15:0]``
second.

Thresholds
~~~~~~~~~~

Each partition holds 1,024 thresholds in its threshold RAM, one 16-bit word for
each bin pair: word ``j`` holds the threshold of bin ``2j`` in bits 7:0 and of
bin ``2j + 1`` in bits 15:8. The RAM content is undefined at power-up and is
kept through every reset.

Partition ``scg_sector``
------------------------

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``scg_threshold``
     - registers each arriving word, reads the thresholds of that word's own
       index, registers them, compares, and hands the word and its pass mask
       to the bank writer and the candidate queue in the same cycle
   * - ``scg_threshold_ram``
     - wrapper of RM_IHPSG13_1P_512x16_c2_bm_bist; the stream read has
       priority over configuration reads, writes and the fill
   * - ``scg_candidate_queue``
     - main queue for rows 0 to 30 and last-row queue for row 31, each entry a
       bin address and slice half
   * - ``scg_bank_writer``
     - writes each word into two banks, one byte each by bit mask, on port A
   * - ``scg_bank`` x4
     - wrapper of RM_IHPSG13_2P_256x16_c2_bm_bist
   * - ``scg_scheduler``
     - loads up to two free engines per cycle from the queue heads, oldest
       first, once the writer has passed each candidate's last neighbor
   * - ``scg_bank_arbiter``, ``scg_crossbar``
     - one round-robin arbiter per bank port (eight ports), all engines
       resolved in one cycle; engines asking for the same word share one read
   * - ``scg_gather_engine`` x ``ENGINES``
     - reads the 3x3 neighborhood, tests the maximum, sums and forms the record
   * - ``scg_record_out``
     - puts at most one record per cycle on the ``rec_`` port

Bank mapping
~~~~~~~~~~~~

The partition holds two slices, selected by a slice half bit that toggles at
every ``cell_first``. The first ``cell_first`` after reset selects half 0.

- bank = ``{row[0], column[0]}``
- address = ``{half, row[4:1], column[4:2]}``
- byte = ``column[1]`` (0 selects bits 7:0)

Word ``j`` carries columns ``c`` and ``c + 1`` with ``c`` even, so it is
written to banks ``{row[0], 0}`` and ``{row[0], 1}`` at the same address and
byte. A slice half is rewritten two slices later.

Write timing
~~~~~~~~~~~~

Every data and configuration port is registered inside the partition.
``scan_en`` and ``test_mode`` are static in each mode and go straight to the
clock gates' test enables and the SRAMs' ``MEN`` hold.


Let E be the core edge at which the partition samples ``cell_valid`` high. The
threshold RAM is read for that word at edge E+1 and its output registered at
E+2. The word is written into the banks, compared, and its candidates entered
into the queue at edge E+3. No other path follows a macro output without a
register, because the bank's clock-to-output is 5.14 ns and the threshold
RAM's 6.31 ns at the slow corner.

Words of one slice arrive at least 8 core cycles apart. A ``cell_first`` word
can follow the previous word of any slice by 2 cycles, word 511 included,
because the chip restarts its word count at every start word. The cluster-path
and slice-end bounds of the releases that then meet the next slice's first
write are left open, as they are for short slices. Each word takes the
threshold RAM for one cycle (E+1), so two close words need no extra rule.

Last neighbor
~~~~~~~~~~~~~

The last neighbor of candidate (r, c) is (r+1, min(c+1, 31)) for r < 31 and
(31, min(c+1, 31)) in row 31. The candidate is released when the word holding
its last neighbor has been written. Candidate (31, 0) is released by word 496,
which holds both (31, 0) and (31, 1).

Cluster path
~~~~~~~~~~~~

The cluster path is counted in core edges from the edge that writes the last
neighbor (E+3 of its word) to the edge that loads the record into the ``rec_``
output register.

- A candidate released alone, without bank contention, takes exactly 10 edges.
- The k-th of several candidates released by one write, counted in bin
  order, is loaded into an engine at edge ``ceil(k/2)`` and its record is
  ready at edge ``9 + ceil(k/2)``. The record port sends one record per
  cycle, so the j-th record of a release to leave (j from 0) leaves by edge
  ``max(ready(i) + j - i)`` over the records i that left before it or with
  it. Two maxima ready in the same cycle therefore leave one edge apart, in
  either order.
- One write releases at most two candidates in a row's interior, three at a
  row's end (columns 29 to 31), four inside row 31 (rows 30 and 31 complete
  together) and six at the end of row 31. At most two of any release are
  maxima, so every record reaches the port within 12 edges without bank
  contention.

The planned schedule:

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - 0
     - last neighbor written, writer progress register updated
   * - 1
     - scheduler loads up to two free engines
   * - 2
     - engine requests, arbiter grants, first read batch sampled by the banks
   * - 3
     - first batch in the bank read registers, second batch sampled
   * - 4
     - first batch in the engine, second batch in the bank read registers
   * - 5
     - second batch in the engine
   * - 6
     - maximum test and decode registered
   * - 7, 8
     - adder tree, encode, record registered
   * - 9
     - record in ``scg_record_out``
   * - 10
     - record in the ``rec_`` output register

Hazards
~~~~~~~

- The two-port macro has no conflict logic. A read is not granted on port B in
  a cycle when port A writes the same address, and the writer always wins port A.
- A short slice (``cell_first`` before word 511) releases every queued
  candidate of the old slice at once. Bins that were not written read as zero,
  because each slice half keeps its written length and reads beyond it return
  zero.
- Words after word 511 are not written and not compared.
- Every record of slice n, and its ``rec_slice_end``, leave before any record
  of slice n+1.

Short slices
^^^^^^^^^^^^

Short slices are an input error, but the partition's output stays defined
under any sequence of slice lengths, down to one-word slices whose
``cell_first`` words come 2 cycles apart. Slice n+2 rewrites the half of slice
n. Let S be the edge at which the partition writes word 0 of slice n+2 (E+3 of
its ``cell_first`` word). Nothing of slice n leaves the partition from S on,
so in release 1.2 every candidate of slice n that is still inside the
partition at S is dropped, wherever it is:

- queued in the main or last-row queue, released or not,
- loaded into a gather engine, before or during its reads,
- in its engine's maximum test, decode or adder tree,
- a record in its engine's record register or in the record buffer.

At S nothing of the restarted half moves forward out of reach of the rule.
The scheduler loads no candidate of that half, and the record buffer loads no
record of it into the ``rec_`` output register. A candidate that moves inside
its engine, or into the record buffer, at S is dropped like the others. A
record in the ``rec_`` output register at S was loaded there before S and
leaves.

A maximum leaves the partition at the edge that loads its record into the
``rec_`` output register. A candidate that is not a maximum leaves at the edge
at which its engine would register a maximum's record (7 edges after its load
without bank contention). A candidate is dropped when S comes at or before the
edge at which it would leave. A dropped candidate in an engine goes through
the engine's stages as usual and is discarded where it would have left, so it
holds its engine and its record credit until then, and a dropped record
likewise holds its place in the record buffer until it reaches the head.

Every dropped candidate gives ``stat_drop`` one cycle of its own, whether it
is a maximum or not, so ``DROPS`` counts candidates. A queued candidate
leaves its queue when it is at the head, one candidate per edge for each
queue, and a candidate at a queue head at S leaves at S itself. A loaded
candidate leaves where its engine finishes, and a record when it reaches the
head of the record buffer. A queued candidate and a record are flagged at
the edge at which they leave, and a loaded candidate at the edge after it
leaves its engine. ``stat_drop`` is high in the cycle after each edge at
which a flag is raised or waiting, one flag per cycle, so flags that meet
wait their turn. The
partition holds at most 112 candidates (36 queue entries of two, four engines
of eight stages and eight records), its count of flags waiting is 8 bits
wide, and a dropped candidate reaches the place where it is flagged within
about 80 cycles, so every flag of a run of short slices has been sent 300
cycles after the run's last word.
Candidates of slices n+1 and n+2 are never dropped at S. The rule uses only
the half of each candidate, taken at S, and no count of slices, so it holds
for every sequence of slice lengths.

The scheduler loads only the oldest slice whose ``rec_slice_end`` has not
been sent. If that slice is n at S, its ``rec_slice_end`` is never sent and
slice n+1 becomes the oldest, so the oldest slice is never more than one
behind the slice being written. A ``rec_slice_end`` of slice n is sent before
S or not at all. Dropped candidates leave their queue one per edge from its
head, and candidates of the oldest slice can wait behind them, so a slice end
also waits while a dropped candidate is at the head of either queue.

A word whose candidates find their queue full (32 words in the main queue,
four in the last-row queue) loses them, and each lost candidate is flagged on
``stat_drop`` like a dropped one. No legal input fills a queue.

With full slices at the rates above none of this happens, because slice n
has sent its last record and its ``rec_slice_end`` within 13 edges of its
last write. The partition testbench's ``drop_stress`` run sends short slices
that drop candidates in each of the places above, and its ``drop_hazard`` run
loads a candidate just before S, and both check every record and every flag
against the model.

Releases 1.0 and 1.1 drop only a candidate still queued when slice n+2
starts. In them a candidate loaded just before S can read the half that slice
n+2 has restarted, so its record carries slice n+2's data or is lost without
``stat_drop`` (the ``drop_hazard`` run fails).

Status outputs
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - pulse, one cycle
   * - ``stat_short``
     - a ``cell_first`` arrived before word 511 of the current slice
   * - ``stat_long``
     - the first word after word 511 of a slice arrived
   * - ``stat_drop``
     - one candidate was dropped
   * - ``rec_slice_end``
     - every record of the slice half on ``rec_slice`` has been sent

``stat_short`` and ``stat_long`` pulse at E + 1 of the word that caused them.
``rec_slice_end`` has a cycle of its own after the slice's last record, also
for a slice without records. In full slices it comes at most 13 edges after
the slice's last write when no candidate waits for contention. Under short
slices it also waits for dropped candidates at a queue head (Short slices
above). A slice cut off by a reset
gets none, and in release 1.2 neither does a slice abandoned when slice n+2
starts (Short slices above). Records of the next slice wait until it has gone out. Each dropped candidate gives ``stat_drop`` one cycle of its own.

Words that arrive after reset and before the first ``cell_first`` are ignored
and not flagged.

Configuration port
~~~~~~~~~~~~~~~~~~

``cfg_req`` is held high, with the other ``cfg_`` inputs stable, until
``cfg_ack`` pulses for one cycle, and then falls for at least one cycle. The
partition takes no new request in the cycle after its acknowledge. A fill
(``cfg_fill`` high) writes ``cfg_wdata`` into all 512 words in ascending order
and acknowledges after the last one. Otherwise ``cfg_write`` high writes word
``cfg_addr`` and low reads it, with ``cfg_rdata`` valid in the ``cfg_ack``
cycle. It holds its value in other cycles, which carry no meaning.

Counted from the first edge that samples ``cfg_req`` high to the edge that
loads ``cfg_ack``, a single access takes at most 10 edges and a fill at most
600, while words arrive 8 cycles apart. The stream takes the RAM once every
8 cycles, so a fill takes about 585.

While ``core_rst_n`` is low the partition ignores ``cfg_req``. A reset during
an access or a fill abandons it without an acknowledge, and the words already
filled keep their new value.

An access and the stream meet only in the RAM. A stream read that the RAM
samples at a later edge than a configuration write sees the new value.

Reset
~~~~~

``core_rst_n`` is asserted asynchronously and released synchronously to
``core_clk`` by the chip. It clears the queues, engines, writer, status and
slice state. Bank and threshold RAM contents are kept. In the first cycle
after ``core_rst_n`` rises the partition accepts ``cell_valid`` and
``cfg_req``.

Chip ``mariner_scg``
--------------------

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - domain
     - function
   * - ``scg_rx_capture``
     - receive
     - captures ``rx_data``, ``rx_valid`` and ``rx_slice_start`` on the rising
       ``rx_clk`` edge
   * - ``scg_rx_fifo``
     - receive, core
     - 8 entries, Gray pointers, written every ``rx_clk`` cycle, read on every
       transmit tick once filled to 4 entries
   * - ``scg_demux``
     - core
     - counts words from the slice start and drives the four ``cell_`` ports
   * - ``scg_merge``
     - core
     - one record FIFO of 32 entries per sector, each record tagged with the
       2-bit count of its window (a slice number before release 1.2)
   * - ``scg_framer``
     - core
     - opens the output windows, sends records round-robin, drops late ones
   * - ``scg_tx_divider``
     - core
     - transmit phase and ``tx_clk``
   * - ``scg_spi``
     - SPI
     - SPI mode 0 frames, the SPI-domain registers and the core handshake
   * - ``scg_regs``
     - core
     - core-domain registers, counters and the threshold access sequencer
   * - ``scg_clock_mux``
     - ``clk_a``, ``clk_b``
     - glitch-free selection of the core clock
   * - ``scg_reset_sync``
     - each
     - asynchronous assertion, synchronous release

Transmit phase
~~~~~~~~~~~~~~

The transmit phase register toggles on every core edge. A transmit tick is a
core edge at which the phase register leaves its high state, so ticks come
every two core cycles. The receive FIFO is read and the transmit output
registers are loaded only on ticks. ``tx_clk`` is divided on the falling core
edge and rises 1.5 core cycles after the tick that launched the data.

The constraints time the transmit outputs with a multicycle of two core
cycles from the launching tick, which holds only while the outputs change on
ticks alone and ``tx_clk`` keeps that phase. The chip testbench checks both
at the pins in every run, in modes A and B, and a single violation fails the
run.

Receive path
~~~~~~~~~~~~

Every ``rx_clk`` cycle writes one FIFO entry ``{valid, start, data}``.
An entry with ``start`` high and ``valid`` low is treated as invalid.

The read side starts when the chip is enabled, or when the core reset ends
while the chip is enabled. It then discards the FIFO content, waits until the
synchronized fill level reaches 4, and from then on reads one entry on every
tick without testing the fill level. Because ``rx_clk`` is frequency-locked to
the tick rate, the level stays at 4 and the FIFO delay is the same for every
slice until the next start. A synchronized level below 1 or above 7 at a tick
restarts the read side and counts one RX slip. ``rx_clk`` may also start after
the enable. The read side waits for the fill level and counts no slip.

A read entry with ``valid`` low is discarded. An entry with ``start`` high
starts a slice. Let R be the tick at which the start word is loaded into the
FIFO output register (the start word leaves the FIFO). Word ``k`` of a slice
without gaps leaves at R + 2k.

The demux counts the words of the slice from the start word and drives word
``k`` to sector ``k mod 4`` at the next edge, with ``cell_first`` for
``k < 4``. The partition samples it one edge later (E = R + 2k + 2). Words
after word 2,047 are still forwarded, and the partitions flag the long slice.
After enable, and after every restart of the read side, words before the
next start word are discarded.

Merge and framer
~~~~~~~~~~~~~~~~

Slices are numbered from 0 at every enable. Each slice start is offered an
output window for its records. The rules below are those of release 1.2. For
full slices in the safe latency range (see Latency) with ``LATENCY`` unchanged
while enabled they give exactly the behaviour of releases 1.0 and 1.1, and the
last paragraph of this section gives where those differ.

Windows
^^^^^^^

- A window waits from its slice's start until it opens. The framer holds at
  most two waiting windows. A start that finds two waiting gets no window,
  and ``SKIPS`` counts it. A window that opens at the edge of a start no longer
  waits. With full slices at most one window ever waits, because a window
  opens at most 1,022 cycles after its slice starts and the next full slice
  starts 4,096 cycles after it. A single short slice therefore costs no
  window of the slices around it.
- Windows are counted from 0 at every enable, in the order they are given
  (slices without a window are not counted). The merge gives each record its
  window's count modulo 4.
- The first waiting window is due at D = R + L, L core cycles after its start
  word leaves the receive FIFO, where L is the ``LATENCY`` register. L is even,
  so D is a tick.
- A window has at most 1,024 record slots of 4 core cycles (two transmit words
  each). The open window starts a slot only if the slot's second word comes
  before the due tick of the first waiting window. A word of the window that
  belongs to no slot carries nothing.
- The open window closes at the edge after the one that loads its last slot's
  second word (R + L + 4,095), or at the due tick of the first waiting window,
  whichever comes first.
- The first waiting window opens at its due tick, unless at the edge before
  that tick a record FIFO holds at its head a record of the window before the
  last one opened. It then opens at the first tick before which none does,
  which takes at most 33 edges, and the words before it carry nothing. Its first transmit word is loaded into the
  transmit output registers at that tick.
- Records of at most four windows (the one before the last opened, the last
  opened and the two waiting) can be in the FIFOs at one edge, so the count
  modulo 4 is never ambiguous.
- With full slices at one ``LATENCY`` value the open window has used its
  1,024 slots exactly when the next window is due, so every window opens at
  R + L and has all its slots.

Records
^^^^^^^

- A partition's slice half is the parity of the ``cell_first`` words it has
  taken since its reset. For each sector and half the merge keeps the window
  of the partition's latest slice in that half. When the demux gives sector s
  a ``cell_first`` word (edge E - 1, with E the partition's sampling edge),
  the merge sets the sector's next half at edge E + 4, the edge after the
  partition writes word 0. It sets the half to the slice's window, or to no
  window for a skipped slice and for one whose window has closed at or before
  E + 4. A slice shorter than four words reaches only some sectors, and the
  halves follow each partition's own starts.
- When a window closes, the merge sets every half that holds it to no window.
- The merge's halves and windows start again, as the partitions' halves do,
  at every reset of the partitions (a core reset and every rising enable).
- The merge registers each ``rec_`` transfer one edge after the partition's
  output register and writes it into its sector FIFO at the next edge, with
  the window of its ``rec_slice`` half. Since a partition sends nothing of a
  slice after the slice two later has started (the partition's Short slices
  section), this is the window of the record's own slice.
- A record whose half has no window is dropped at that edge and counted as
  late only. A record that finds its FIFO full is dropped and counted as an
  overflow. A record written into a full FIFO at an edge at which that FIFO's
  head leaves (sent or dropped) is accepted.
- A record in a FIFO is dead once its window has closed. Each FIFO drops a dead
  head at every edge, whether or not a window is open, and counts it as late.
  The partitions send slices in order, so the dead records of a FIFO are
  always at its front.

Slots
^^^^^

- ``tx_slice_start`` is high on the first transmit word of every window,
  whether that word carries a record or not.
- At each slot the framer takes the head record of the next sector, in
  round-robin order after the last one served, whose window is the open
  window. A record can go out in a slot whose first word is loaded at least 2
  edges after the merge wrote it into its FIFO.
- The address word is sent first, with ``tx_valid`` high for both words.
- The round-robin pointer starts after sector 3 at reset and at every rising
  enable, and carries over from window to window in between.
- The counters add every record and every ``stat_drop`` of a cycle. ``LATE``
  can rise by up to 8 at one edge (four dropped at the merge and four dead
  heads) and ``DROPS`` by up to 4.
- ``tx_data`` is 0 on words that carry no record.

Releases 1.0 and 1.1 tag each record with the 2-bit number of the most recent
chip slice whose bit 0 equals ``rec_slice``, which is wrong for a record that
leaves its partition between the chip's start of slice n+2 and the
partition's, and after any slice shorter than four words. They hold four
windows waiting to open and skip a fifth start without counting it, open a
window at R + L even between the two words of a slot (the slot's second word
is then lost), and drop late records only at slot edges, judging a tag earlier
than the window's slice w when ``(w - tag) mod 4`` is 1 or 2. Below the safe
latency range, where full slices leave late records, release 1.2 drops the
same records but one per edge rather than one per slot, so ``LATE`` reaches
the same count sooner and ``FIFO_PEAK`` can read lower.

A record released alone by word ``k`` leaves its partition at R + 2k + 15, is
written into its FIFO at R + 2k + 17 and can be sent in a slot that starts at
R + 2k + 19 or later.

Latency
~~~~~~~

A full slice has 1,024 records for 1,024 slots, so no slot may go empty. The
worst case has one maximum in every 2 x 2 block at (odd row, odd column) of
every sector. The first record of each block row then waits for word
``32a + 33`` of sector 0 (a is the block row), which leaves at R + 256a + 264,
and reaches a slot at R + 256a + 283 at the earliest. Slot 64a starts at
R + L + 256a. The smallest safe latency is therefore 284. It assumes that no
write releases more than two candidates ahead of the first record of a block
row, and it needs no assumption on the banks, because a full slice never
contends for them (see Bank contention below). The reset value leaves 16
cycles of margin.

The largest safe latency is set by the record FIFOs. We bound the occupancy
of one sector FIFO for every legal input: full slices of 2,048 words, slice
starts at least 4,096 cycles apart and at most one maximum in every 2 x 2
block. Times below are core edges after R of slice n, with slices back to
back and without gaps. A gap between slices delays slice n+1's records and
its window by the same amount, so it can only lower the counts. A gap of g
cycles inside a slice only delays the records after it, which adds g to D
below.

#. Release. Block (a, b) holds rows 2a and 2a + 1 and columns 2b and 2b + 1,
   with a and b from 0 to 15. By the last-neighbor rule its maximum is released
   by a word of its sector between 32a + 16 + b and 32a + 47. Sector s sees
   word j at 8j + 2s, and a record is written into its FIFO at least 17 edges
   later (a lone record, see the Merge and framer section) and at most D edges
   after that. D = 2 for every legal input, as the Bank contention notes
   below show. The record of block (a, b) is therefore written between 256a + 8b + 145 and
   256a + 399 + D.

#. Writes. By edge t at most N(t) records of slice n have been written, with
   y = t - 145 and
   N(t) = 16 floor(y / 256) + min(16, floor((y mod 256) / 8) + 1)
   for y >= 0 (at most 256), and 0 before. N rises by one record every 8 edges
   for 121 edges, then stays flat for 135, so it gains 16 records in every 256
   edges. Slice
   n+1 adds N(t - 4096), which continues the same staircase. Records written
   after edge u come only from blocks whose latest write is after u, so at most
   N(t) - K(u) are written in (u, t], where K(u) is 16 times the number of
   block rows a with 256a + 399 + D <= u.

#. Takes. Window n's slots start at L + 4i. At a slot where the sector holds
   a record of slice n written at least 2 edges earlier, the round robin serves
   at most three other sectors before it, so in m such slots in a row the
   sector is served at least floor(m / 4) times. No record of slice n+1 is
   taken before window n+1 opens at L + 4096. Records of slice n-1 are gone
   when window n opens, and slice n+2's first record comes after window n+1
   has opened.

#. Sector busy since the window opened. For L <= t < L + 4096 the FIFO holds
   the slice n records not yet sent and the slice n+1 records written by t.
   If the sector had an eligible record at every slot since L, its occupancy
   is at most N(t) + N(t - 4096) - floor(m / 4) with m = floor((t - L) / 4) + 1.
   Both terms grow by 16 every 256 edges, so the bound repeats with that period
   and peaks where the staircase stops rising, at t = 265 + 256k. There it is
   32 - floor((floor((521 - L) / 4) + 1) / 4), which is at most 32 exactly when
   L <= 525.

#. Sector idle at some slot. Otherwise let L + 4i be the last slot at or before
   t at which the sector had no eligible record. Every slice n record written
   by L + 4i - 2 had left by then, so the occupancy is at most
   N(t) - K(L + 4i - 2) + N(t - 4096) - floor(m' / 4) with m' = m - i - 1. This
   exceeds the bound of step 4 by at most ceil((i + 1) / 4) - K(L + 4i - 2).
   For L >= 401 + D, K(L + 4i - 2) >= 16 floor(i / 64) + 16, which is never
   less than ceil((i + 1) / 4), so step 4 decides. For smaller L the excess is
   at most (416 + D - L) / 16 and the step 4 bound at most 0.125 + L / 16,
   which add up to 26.125 + D / 16 records, within 32 for D up to 94.

#. A record is lost only when it is written into a FIFO that holds 32 records
   and is not read at that edge, that is when the occupancy would reach 33.
   No record is therefore lost at any L up to 525, and because L is even the
   largest safe latency is 524.

The argument is conservative in four places:

- it ignores that maxima in neighboring blocks cannot touch,
- it gives every block the earliest of its four release words,
- it uses sector 0's timing (2s = 0) for every sector,
- it credits the round robin with only floor(m / 4) of m slots.

D only enters step 5, and the bound holds for D up to 94 edges. With D = 2,
gaps inside a slice of up to 92 core cycles in all keep the largest safe
latency at 524.

Bank contention
^^^^^^^^^^^^^^^

D is the delay of a record beyond the 10 edges of a lone candidate. We show
that in a full slice no bank read ever waits, so D = 2 for every legal input,
exactly as without contention. The argument is for ``ENGINES`` = 4, as built.

Four rules that it uses come from the RTL (``scg_gather_engine`` and
``scg_scheduler``) and are specified here:

- Cell (r, c) is read on port A of its bank when ``r[1] xor c[2]`` is 0, and on
  port B otherwise.
- An engine reads its candidate in two batches, each asked of all its ports in
  one cycle. The first batch holds rows r-1 and r and the second row r+1. A
  candidate in row 31 reads row 30 first and row 31 second. Cells outside the
  grid are not read.
- An engine loaded at edge x asks for its first batch in the next cycle and,
  once that is granted, for its second batch in the cycle after. It can be
  loaded again at edge x + 2, and a new first batch waits until the previous
  candidate's second batch has been granted.
- At most 8 candidates are in flight, and the second of two loads at one edge
  needs fewer than 7. A candidate is in flight from its load until 8 edges
  later when it has no record, and otherwise until its record is loaded into
  the ``rec_`` output register.

The other rules are stated above. Each port grants one word per cycle and
serves every engine that asks for that word. The writer takes port A of both
banks of its row parity and holds back a port B read of the written word. The
k-th candidate of a release, in bin order, is loaded at edge ceil(k/2) when an
engine and a credit are free.

Two reads meet on a port with different words only in one of two ways. In one
row they must have the same column parity and the same ``c[2]`` in different
groups of four columns, so they are at least six columns apart. In two rows of
one parity, which differ in ``r[1]``, they must lie on either side of a
``c[2]`` boundary. Let W be the edge that writes a word of row R of the
sector (E + 3).

#. Every candidate released at W lies in row R - 1, or in row 31 when R is 31.
   Its columns are 2p - 1 and 2p for word p of the row, or 29 to 31 at the
   row's end. The release therefore reads only rows R - 2 to R, in columns
   2p - 2 to 2p + 1 or 28 to 31, four adjacent columns. Of its reads, only one
   of row R - 2 and one of row R in the same cycle can meet.

#. Row R - 2 is read only by first batches of row R - 1 candidates, and row R
   only by second batches. Row R - 1 candidates come first in bin order. When
   a write releases at most two of them, both are loaded at W + 1 and their
   first batches are sampled at W + 2, where no second batch is. A third one
   exists only at a row's end, and then every read lies in columns 28 to 31,
   which share ``c[2]``. No two reads of one release meet.

#. The largest release is that of word 511, six candidates, shown in the table
   below. Two are loaded at each of W + 1, W + 2 and W + 3, and the engines
   loaded at W + 1 are free again at W + 3. All reads are sampled by W + 5.

#. Words of one slice arrive at least 8 cycles apart, so the write before was
   at W - 8 or earlier, with its reads sampled by W - 3, and the next write is
   at W + 8 or later, with its first load at W + 9. No read of the release
   meets the writer or another release.

#. A release that another write follows 8 cycles later has at most four
   candidates (a row 31 word), because word 511 is followed by the next
   slice's row 0, which releases nothing. The candidates of the write at
   W - 16 have left by W - 4. So at most four are in flight at W + 1 and six
   at W + 2. At W + 3 (word 511 only) the pair that word 510 loaded at W - 7
   has left, at W + 1 without a record and at W + 2 with one, so again at most
   six are in flight. Every load finds its credit.

#. Every read is therefore granted in the cycle that first asks for it, and the
   schedule of the Cluster path section holds at every write of a full slice.
   Every record is loaded into ``rec_`` within 12 edges of its last neighbor's
   write, 2 more than a lone record, so D = 2. No port ever has two words to
   choose from, so the round-robin order never decides a grant. A gap between
   words only moves the writes further apart.

.. list-table::
   :header-rows: 1

   * - edge
     - loaded (row, column)
     - reads sampled by the banks
   * - W + 1
     - (30, 29), (30, 30)
     - none
   * - W + 2
     - (30, 31), (31, 29)
     - columns 28 to 31 of rows 29 and 30
   * - W + 3
     - (31, 30), (31, 31)
     - columns 30 and 31 of row 29, 28 to 31 of rows 30 and 31
   * - W + 4
     -
     - columns 29 to 31 of row 30, 28 to 31 of row 31
   * - W + 5
     -
     - columns 29 to 31 of row 31

The argument does not cover a short slice, whose bulk release does contend
for the banks, the releases that meet the first write of a close ``cell_first``
(Write timing), nor another number of engines. With three engines, every row
31 word from 497 on would need a fourth engine at W + 2.

``scripts/latency_bound.py`` first checks steps 1 to 5 for every word of a
sector and every set of candidates that the word can release, with any two of
them maxima, and takes D from the longest cluster path that it finds (12
edges, D = 2). It then evaluates the bound of steps 4 and 5 at every
edge, busy-period start and sector offset, and confirms 524 (it stays at 524
for D up to 200). It also replays this section's window schedule for the
placement with every maximum at its earliest word (even rows, even columns).
That placement fills a FIFO to 32 records from L = 516 and loses records
from L = 532.

The earlier search supports this. We searched the placements by hill climbing
over three back-to-back slices, each block's maximum placed freely (24,000
trials in a simplified slot schedule that ignores the one-record-per-cycle
rule). The worst found held 31 records at L = 514 and 32 at L = 516. With a
different placement in each block and the one-record-per-cycle rule, the
window schedule loses one record at L = 530, and the exact schedule of seed 7
of the chip testbench's generator fills a sector FIFO to all 32 entries at
L = 514 without a loss. A full FIFO is not a loss, but the bound itself
reaches 32 records from L = 510, so above that value no entry is left in hand.

What is proved is that no record is lost for L up to 524. What is searched is
that L = 530 can lose a record, so the proof gives away at most 4 cycles.
Values 526 and 528 are neither proved safe nor shown to fail, and are treated
as unsafe. The ``LATENCY`` register does not limit its value, so a value above
524 is accepted and can lose records, which are counted in ``OVERFLOW``.

.. list-table::
   :header-rows: 1

   * - latency
     - value (core cycles)
   * - smallest safe
     - 284
   * - reset value
     - 300
   * - largest safe
     - 524
   * - field
     - ``LATENCY[9:1]``, bit 0 reads 0

The latency from the ``rx_slice_start`` pin to the ``tx_slice_start`` pin is
L + C core cycles, counted from the rising ``rx_clk`` edge that captures the
start word to the rising ``tx_clk`` edge at which ``tx_slice_start`` is
sampled. C holds the capture, the synchronizers, the FIFO delay and the output
register. It is fixed at each start of the receive read side, within one tick
depending on the phase of ``rx_clk``, so it is equal for every slice until the
next start. For the same phase of ``rx_clk`` against the transmit ticks it is
equal in modes A and B.

The framer takes L at each slice start. Software should write ``LATENCY`` only
while the chip is disabled.

SPI and registers
~~~~~~~~~~~~~~~~~

The SPI port runs in mode 0, most significant bit first. ``spi_mosi`` is
sampled on the rising ``spi_sclk`` edge. ``spi_miso`` is launched on the
rising edge on which the master samples the previous bit, and is 0 outside a
read response. The frame logic is reset asynchronously while ``spi_cs_n`` is
high or ``rst_n`` is low, so a frame cut short leaves nothing behind and the
first frame after reset is read correctly.

.. list-table::
   :header-rows: 1

   * - frame
     - bits
   * - write
     - command byte ``{1, address[6:0]}``, then 16 data bits; the write takes
       effect at the 24th rising edge
   * - read
     - command byte ``{0, address[6:0]}``, a turnaround byte, a flag byte
       ``{6'b0, busy, valid}``, then 16 data bits

A read of a core register is requested at the 8th rising edge and completes
within the turnaround byte. The flags and data are taken at the 16th rising
edge.

.. list-table::
   :header-rows: 1

   * - read outcome
     - ``valid``
     - ``busy``
   * - completed
     - 1
     - 0
   * - refused, an earlier core request or fill still pending
     - 0
     - 1
   * - refused, core in reset (threshold registers only)
     - 0
     - 0
   * - accepted but not answered by the 16th edge (core clock stopped)
     - 0
     - 1

Every refusal sets ``STATUS.refused``. An accepted request always completes
once the core clock runs, even when its frame was cut short, and then its data
is dropped. Only completed ``THR_DATA`` accesses advance ``THR_ADDR``, which
wraps at 0x7FF into the sector bits. A reset of the partitions during a
threshold access ends it with ``valid`` 0 and sets ``STATUS.refused``.

Addresses 0x00 to 0x02 and 0x11 to 0x7F are answered in the SPI domain and
never refused. Addresses 0x03 to 0x10 make core requests (0x03 to 0x0F before
release 1.2, where 0x10 is answered in the SPI domain).

Requests cross to the core with a four-phase handshake (request and
acknowledge, each through a two-stage synchronizer). The SPI side completes
the return to zero on the ``spi_sclk`` edges of later frames, so a write at the
end of a frame is finished by the 7th edge of the next one while the core
clock runs. ``spi_cs_n`` falls at least 25 ns before the first rising edge,
rises at least 25 ns after the last one and stays high for at least 50 ns.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - domain
     - content
     - reset value
     - core reset
   * - 0x00
     - ``ID``
     - read
     - SPI
     - revision, 0x5C61 in release 1.0, 0x5C62 in release 1.1 and 0x5C63 in
       release 1.2
     - as content
     - kept
   * - 0x01
     - ``CONTROL``
     - read, write
     - SPI
     - bit 0 enable, bit 1 clock select (0 ``clk_a``, 1 ``clk_b``), bit 2 core
       reset, bits 15:3 read 0
     - 0
     - kept
   * - 0x02
     - ``STATUS``
     - read
     - SPI
     - bit 0 ``clk_a`` selected, bit 1 ``clk_b`` selected, bit 2 core in
       reset, bit 3 busy (a core request or fill pending), bit 4 refused
       (cleared by this read); bit 0 sets once the mux has selected ``clk_a``
       after ``rst_n``
     - 0
     - bit 2 set
   * - 0x03
     - ``LATENCY``
     - read, write
     - core
     - bits 9:1 latency
     - 300
     - kept
   * - 0x04
     - ``THR_ADDR``
     - read, write
     - core
     - bits 10:9 sector, bits 8:0 word; increments after each ``THR_DATA`` access
     - 0
     - kept
   * - 0x05
     - ``THR_DATA``
     - read, write
     - core
     - threshold word at ``THR_ADDR``
     - RAM
     - kept
   * - 0x06
     - ``THR_FILL``
     - write
     - core
     - writes the value into all 512 words of all four sectors, filled
       together, busy for at most 600 cycles; reads 0
     - 0
     - kept
   * - 0x07
     - ``FIFO_PEAK``
     - read
     - core
     - from release 1.1: bits 5:0 the largest sector FIFO occupancy since the
       last read, bits 9:8 the sector that first reached it; cleared by each
       read. Unmapped in release 1.0
     - 0
     - cleared
   * - 0x08
     - ``SLICES``
     - read
     - core
     - start words accepted, with or without a window
     - 0
     - cleared
   * - 0x09
     - ``RECORDS``
     - read
     - core
     - records sent
     - 0
     - cleared
   * - 0x0A
     - ``LATE``
     - read
     - core
     - records dropped at or after their window's close, and from release
       1.2 records of a slice without a window
     - 0
     - cleared
   * - 0x0B
     - ``OVERFLOW``
     - read
     - core
     - records dropped at a full sector FIFO
     - 0
     - cleared
   * - 0x0C
     - ``LENGTH_ERRORS``
     - read
     - core
     - short or long sector slices (``stat_short`` or ``stat_long``, each sector)
     - 0
     - cleared
   * - 0x0D
     - ``DROPS``
     - read
     - core
     - candidates dropped (``stat_drop``)
     - 0
     - cleared
   * - 0x0E
     - ``RX_SLIPS``
     - read
     - core
     - restarts of the receive read side
     - 0
     - cleared
   * - 0x0F
     - ``PROCESSED``
     - read
     - core
     - slices for which all four sectors gave ``rec_slice_end``
     - 0
     - cleared
   * - 0x10
     - ``SKIPS``
     - read
     - core
     - release 1.2 only: slice starts that got no window (Merge and framer).
       Answered in the SPI domain and reading 0 in releases 1.0 and 1.1
     - 0
     - cleared

Counters are 16 bits and stop at 0xFFFF. Writes to read-only and unmapped
addresses are ignored, and unmapped addresses read 0 with ``valid`` 1. While
the core is in reset, threshold reads, writes and fills are refused, and the
other core registers can be accessed.

``PROCESSED`` counts the edges at which, for one slice half or both, every
sector has sent a ``rec_slice_end`` of that half since the half was last
counted. With full slices that is once a slice. Under short slices a
partition abandons some slices without a ``rec_slice_end`` and a slice shorter
than four words reaches only some partitions, so the count then only shows
that slices are ending.

Record FIFO peak
~~~~~~~~~~~~~~~~

Release 1.1 adds ``FIFO_PEAK`` so that software can see, at the latency it
runs, how close each slice comes to a full sector FIFO. The safe latency range
above rests on a bound of that occupancy, and this register measures it.

The occupancy of a sector FIFO is the number of records it holds, the head
register included, from 0 to 32. A record counts from the edge that writes it
into the FIFO (R + 2k + 17 for a record released alone by word k) up to the
edge that loads its address word into the transmit output registers, or that
drops it as late. O(s, t) is the occupancy of sector s after edge t.

A core read of a register takes its value at the fourth core edge counted from
the first edge that samples the SPI request high (two synchronizer stages, the
request register and the access). For a ``FIFO_PEAK`` read at edge r, let c be
the latest clearing edge before r: the previous ``FIFO_PEAK`` read, the first
edge after a core reset ends, or the edge at which a rising enable empties the
record FIFOs. The read returns

- in bits 5:0, P, the largest O(s, t) over every sector s and every edge t
  with c <= t < r,
- in bits 9:8, the sector s of the earliest edge t in that range with
  O(s, t) = P, the lowest such s when several sectors reach P at that edge,
- 0 in the other bits.

Edge r itself is a clearing edge, so the occupancy after the edge of a read
counts in the next read. With no record held since the last clearing edge the
register reads 0. A core reset holds the register at 0, so a read during it
returns 0 like the counters. A rising enable clears the register when it
empties the FIFOs, and because the FIFOs stay empty while enable is low, a read
while the chip is disabled returns the peak of the run that the disable ended.
A read whose frame is cut short after the 8th edge still completes in the core
and still clears the register, and its value is lost. A write to ``FIFO_PEAK``
is ignored and clears nothing.

Clock switch
~~~~~~~~~~~~

A request pending while the core clock is stopped completes when it returns.

``CONTROL.clock_select`` and the ``STATUS`` clock bits live in the SPI domain,
so a switch to a stopped clock can be undone over SPI. The select is
synchronized into each source clock, each source's enable is synchronized into
the other, and the selected-clock status back into the SPI domain. The
shortest core clock pulse is the shorter half period of the two sources
(4.167 ns).

The procedure is: clear ``CONTROL.enable``, write the clock select, read
``STATUS`` until the new clock's bit is set, set ``CONTROL.enable``. The first whole slice after enable is processed. A switch made while enabled
keeps only the shortest-pulse guarantee, and the receive slips it causes are
counted.

Enable
~~~~~~

While ``CONTROL.enable`` is low, the receive read side is stopped, no word
reaches the partitions and ``tx_valid`` and ``tx_slice_start`` are low. When
enable rises in the core domain, the chip pulses the partitions'
``core_rst_n`` low for 4 cycles, empties the record FIFOs, closes any window
and restarts the receive read side. Records of a slice that was interrupted
therefore never reach a later window. Records emptied at enable are not
counted as late. When enable falls, the framer finishes the slot in flight and
then stops. It starts no slot more than 16 core cycles after the 24th
``spi_sclk`` edge of the write that clears enable.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
   * - ``rst_n`` pin
     - every domain, asynchronously; each domain is released by its own
       synchronizer (core, receive, each side of the clock mux); the SPI frame
       logic is released directly
     - thresholds
   * - ``CONTROL.core_reset``
     - core and receive domains, partitions, counters
     - ``scg_regs`` registers other than counters, the SPI domain, thresholds
   * - enable rising
     - partitions, record FIFOs, framer, receive read side
     - everything else

While a domain is in reset its ports accept nothing: the receive side drops
words, threshold requests are refused with ``STATUS.refused``, and
``tx_valid`` is low. ``tx_clk`` runs whenever the core clock runs and the core
is out of reset. A reset forces ``tx_clk`` and the transmit outputs low at
once, so it can cut a ``tx_clk`` high phase and the word on the pins short.
Chip outputs that carry no transfer are 0. Inside the chip, ``rec_data``
and ``rec_slice`` carry no meaning while ``rec_valid`` is low.

Test mode
~~~~~~~~~

With ``test_mode`` high, every register is clocked from ``clk_b``, the
asynchronous resets come straight from ``rst_n``, the SRAMs' ``MEN`` pins are
held low while ``scan_en`` is high, and the clock gates are opened by their
test enable. The 16 scan chains (three per partition and four at the top) take
``rx_data[15:0]`` as scan inputs and drive ``tx_data[15:0]`` as scan outputs.
``tx_clk`` shows the transmit phase register, a rising-edge scan flop, in place
of the falling-edge divider register. Launched on the falling edge, the
divider register reached the pad about 4 ns after the tester's 10 ns output
budget in shift.

Interface timing
----------------

.. list-table::
   :header-rows: 1

   * - interface
     - rule
   * - receive
     - data valid 0.6 to 7.5 ns after the ``rx_clk`` edge at the pads, captured on the rising edge
   * - transmit
     - into 10 pF; the receiver needs 7.0 ns setup and 1.0 ns hold at its pins,
       against the rising ``tx_clk`` edge
   * - SPI
     - 20 ns input delay, 22 ns output delay, ``spi_sclk`` 20 MHz at most
   * - SPI reference
     - both delays count from the rising ``spi_sclk`` edge
   * - scan shift
     - inputs 5 to 15 ns and outputs 0 to 10 ns against ``clk_b`` at 25 MHz

Clock tree budget
-----------------

One core tree is rooted at the clock mux. The insertion limit is 6.0 ns from
either pad and the skew limit 0.7 ns across every top register, every
partition register and the 36 SRAM clock pins (``A_CLK`` and ``B_CLK`` of the
16 banks, and ``A_CLK``, the single-port macro's only clock pin, of the 4 threshold
RAMs).

.. list-table::
   :header-rows: 1

   * - part
     - insertion
     - skew
   * - input pad and mux
     - 1.5 ns
     - shared
   * - top tree
     - 2.0 ns
     - 0.15 ns
   * - partition tree
     - 2.0 ns
     - 0.15 ns
   * - 5% OCV on about 4 ns of unshared tree
     -
     - 0.40 ns
