Mariner-SCG interface
=====================

Mariner-SCG takes one slice of 4,096 cell codes on its west pins every 4,096
core cycles and sends one record per cluster on its east pins, as two 16-bit
words. It is configured and monitored over SPI on its north pins. Inside the
chip, each of the four ``scg_sector`` partitions takes the words of its own
sector from the top logic on its west edge and returns records on its east
edge.

Data formats, rates, the latency bounds and the register map are in the
specification, and we refer to its sections by title. Where an outcome is
marked open, the specification does not fix it, and a testbench must not depend
on it.

We count time in rising core edges unless a clock is named. An output "at edge
X" comes from a register loaded at X, so its receiver samples it at X + 1. R is
the tick at which a slice's start word leaves the receive FIFO, as in the
specification's Receive path section, and L is the ``LATENCY`` register.

Chip pins
---------

.. list-table::
   :header-rows: 1

   * - pin
     - side
     - direction
     - timed against
     - function
   * - ``rx_data[15:0]``
     - west
     - in
     - rising ``rx_clk``
     - two cell codes, even bin in bits 7:0; scan inputs in test mode
   * - ``rx_valid``
     - west
     - in
     - rising ``rx_clk``
     - the word on ``rx_data`` is valid
   * - ``rx_slice_start``
     - west
     - in
     - rising ``rx_clk``
     - the word is word 0 of a slice
   * - ``rx_clk``
     - west
     - in
     -
     - forwarded receive clock, half the core rate, phase unknown
   * - ``tx_data[15:0]``
     - east
     - out
     - rising ``tx_clk``
     - record words, 0 on words that carry no record; scan outputs in test
       mode
   * - ``tx_valid``
     - east
     - out
     - rising ``tx_clk``
     - the word carries half of a record
   * - ``tx_slice_start``
     - east
     - out
     - rising ``tx_clk``
     - first word of an output window
   * - ``tx_clk``
     - east
     - out
     -
     - core clock divided by two on the falling core edge; in test mode
       the transmit phase register, which changes on the rising edge
   * - ``clk_a``
     - north
     - in
     -
     - core clock in mode A
   * - ``clk_b``
     - north
     - in
     -
     - core clock in mode B, and the clock of every register in test mode
   * - ``spi_sclk``
     - north
     - in
     -
     - SPI clock, idle low
   * - ``spi_cs_n``
     - north
     - in
     - rising ``spi_sclk``
     - frame select, active low
   * - ``spi_mosi``
     - north
     - in
     - rising ``spi_sclk``
     - command and write data
   * - ``spi_miso``
     - north
     - out
     - rising ``spi_sclk``
     - read response, 0 at every other time
   * - ``rst_n``
     - north
     - in
     - asynchronous
     - chip reset, active low
   * - ``test_mode``
     - north
     - in
     - static
     - scan test
   * - ``scan_en``
     - north
     - in
     - rising ``clk_b``
     - scan shift enable, test mode only

Core and I/O supply pads are placed on all four sides.

The clock periods of each mode are in the specification's Clocks and rates
section. The setup and hold budgets at the pins, the load on each output, the
SPI delays and the tester budget of the ``shift`` mode are in its Interface
timing section. The output delays of ``tx_`` are counted against ``tx_clk`` at
the receiver's pins, and both SPI delays against the rising ``spi_sclk`` edge.
``tx_clk`` rises 1.5 core cycles after the tick that loads a word into the
transmit output registers, and it runs whenever the core clock runs and the
core is out of reset.

Slice stream
------------

Receive
~~~~~~~

Every ``rx_clk`` cycle carries one entry ``{rx_valid, rx_slice_start,
rx_data}``. An entry with ``rx_valid`` low is discarded, even with
``rx_slice_start`` high. A valid entry with ``rx_slice_start`` high starts a
slice. Gaps (entries with ``rx_valid`` low) may appear inside a slice. The
mapping of word k to sector, row and column is in the specification's Slice
section.

After enable, and after every restart of the receive read side, words before
the next start word are discarded. The read side restarts when its
synchronized fill level leaves the range given in the specification's Receive
path section, and each restart counts in ``RX_SLIPS``. Words after word 2,047
are still forwarded, and every partition flags its long slice. Each accepted
start word counts in ``SLICES``.

Transmit
~~~~~~~~

Each slice start is offered a window for its records. A window opens at
R + L, holds 1,024 slots of 4 core cycles, and closes after its last slot or
when the next window is due, whichever comes first. A slot carries either one
record or nothing. These are the rules for full slices. Under short slices
(release 1.2) a window can be skipped, cut short or opened late, as the
specification's Merge and framer section and the Record FIFOs and windows
table below give.

- A record goes out as its address word ``record[31:16]`` followed by
  ``record[15:0]``, with ``tx_valid`` high on both.
- An empty slot has ``tx_valid`` low and ``tx_data`` 0 on both words.
- ``tx_slice_start`` is high on the first word of every window, whether or not
  that slot carries a record.
- While ``CONTROL.enable`` is low, or the core is in reset, ``tx_valid`` and
  ``tx_slice_start`` are low. When enable falls, the framer finishes the slot
  in flight and then stops. It starts no slot more than 16 core cycles after
  the 24th ``spi_sclk`` edge of the write that clears enable.

Each slot takes the head record of the next sector FIFO, in round-robin order
after the sector served last, whose record belongs to the open window. Sectors
whose head record belongs to another window, or whose FIFO is empty, are
passed over for that slot. The round-robin pointer starts after sector 3 at reset, so sector 0
is offered first, and it carries over from window to window. A rising enable
clears the framer, as the specification's Resets section lists, so the pointer
starts after sector 3 again.

Cycle timing
~~~~~~~~~~~~

For a slice without gaps, word k (0 to 2,047) and the records it releases
follow this schedule. E is the edge at which its partition samples the word.

.. list-table::
   :header-rows: 1

   * - event
     - edge
   * - word k leaves the receive FIFO
     - R + 2k
   * - word k on the ``cell_`` ports of sector k mod 4
     - R + 2k + 1
   * - word k sampled by the partition
     - E = R + 2k + 2
   * - word k written into the banks and compared
     - E + 3
   * - record released alone by word k in the ``rec_`` output register
     - E + 13 = R + 2k + 15
   * - that record written into its sector FIFO
     - R + 2k + 17
   * - earliest slot start for that record
     - R + 2k + 19
   * - the slice's window opens (first word in the transmit output registers)
     - R + L
   * - slot s of that window, address word and data word
     - R + L + 4s and R + L + 4s + 2

A record can take a slot whose first word is loaded at least 2 edges after the
record was written into its FIFO.

The pin-to-pin latency from ``rx_slice_start`` to ``tx_slice_start`` is L + C
core cycles, counted from the rising ``rx_clk`` edge that captures the start
word to the rising ``tx_clk`` edge at which ``tx_slice_start`` is sampled. C
holds the capture, the synchronizers, the receive FIFO delay and the output
register. It is fixed at each start of the receive read side, within one tick
depending on the phase of ``rx_clk``, so it is the same for every slice until
the next start, and the same in modes A and B for the same phase of ``rx_clk``
against the transmit ticks. The safe range of L is in the specification's
Latency section. The framer takes L at each slice start, and software should
write ``LATENCY`` only while the chip is disabled.

Partition ports
---------------

Every port is on ``core_clk``. Inputs are registered at the partition edge and
outputs come straight from registers.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - edge
     - meaning
   * - ``core_clk``
     - in
     - 1
     - west
     - core clock from the chip's clock mux
   * - ``core_rst_n``
     - in
     - 1
     - west
     - reset, asserted asynchronously and released on ``core_clk``
   * - ``sector_id``
     - in
     - 2
     - west
     - sector number, tied at the chip (``u_sector0`` is 0); bits 31:30 of every
       record
   * - ``cell_valid``
     - in
     - 1
     - west
     - one word is transferred at each edge that samples it high
   * - ``cell_first``
     - in
     - 1
     - west
     - with ``cell_valid``, the word is word 0 of a new slice
   * - ``cell_data``
     - in
     - 16
     - west
     - bins 2j (bits 7:0) and 2j + 1 (bits 15:8) of word j
   * - ``cfg_req``
     - in
     - 1
     - west
     - threshold access request, held until ``cfg_ack``
   * - ``cfg_write``
     - in
     - 1
     - west
     - the access is a write (low for a read)
   * - ``cfg_fill``
     - in
     - 1
     - west
     - the access is a fill of all 512 words
   * - ``cfg_addr``
     - in
     - 9
     - west
     - threshold word j
   * - ``cfg_wdata``
     - in
     - 16
     - west
     - write or fill data, threshold of bin 2j in bits 7:0
   * - ``cfg_ack``
     - out
     - 1
     - west
     - one-cycle pulse, the access is complete
   * - ``cfg_rdata``
     - out
     - 16
     - west
     - read data, valid in the ``cfg_ack`` cycle only
   * - ``rec_valid``
     - out
     - 1
     - east
     - one record on ``rec_data``
   * - ``rec_data``
     - out
     - 32
     - east
     - record, laid out as in the specification's Record section
   * - ``rec_slice``
     - out
     - 1
     - east
     - slice half of the record, or of the slice that ends
   * - ``rec_slice_end``
     - out
     - 1
     - east
     - one-cycle pulse, every record of the half on ``rec_slice`` has been sent
   * - ``stat_short``
     - out
     - 1
     - east
     - one-cycle pulse, ``cell_first`` arrived before word 511 of the current slice
   * - ``stat_long``
     - out
     - 1
     - east
     - one-cycle pulse, the first word after word 511 of a slice arrived
   * - ``stat_drop``
     - out
     - 1
     - east
     - one-cycle pulse for each candidate dropped
   * - ``test_mode``
     - in
     - 1
     - west
     - opens the clock gates through their test enable
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift, holds the SRAM ``MEN`` pins low
   * - ``scan_in``
     - in
     - 3
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 3
     - east
     - scan chain outputs

Cell words
~~~~~~~~~~

Each sector receives word j (0 to 511) of its slice, with ``cell_first`` on
word 0. Words of one slice arrive at least 8 core cycles apart. A ``cell_first``
word can follow the previous word of any slice by 2 cycles, word 511 included.
The cluster-path and slice-end bounds of the releases that then meet the next
slice's first write are open, as they are for short slices. The partition reads
the thresholds of the word's own index at E + 1, and writes, compares and
queues the word at E + 3. The slice half toggles at every ``cell_first``, and
the first ``cell_first`` after reset selects half 0.

- Words that arrive after reset and before the first ``cell_first`` are ignored
  and not flagged.
- A ``cell_first`` before word 511 pulses ``stat_short`` at its E + 1 and
  releases every queued candidate of the old slice at once. Bins of that slice
  that were not written read as zero.
- The first word after word 511 pulses ``stat_long`` at its E + 1. It and every
  later word of the slice are neither written nor compared.
- A candidate of slice n still inside the partition when slice n + 2 writes
  its word 0 is dropped (in releases 1.0 and 1.1 only a queued one), and each
  dropped candidate gives ``stat_drop`` one cycle of its own. No record leaves
  with another slice's data or half. At the specified rates this cannot
  happen, so a pulse shows an input error. The edge of the pulse is open, and
  the Short slices at a partition table below gives the cases.

Threshold access
~~~~~~~~~~~~~~~~

The top's threshold sequencer raises ``cfg_req`` with ``cfg_write``,
``cfg_fill``, ``cfg_addr`` and ``cfg_wdata`` stable and holds them until it
samples ``cfg_ack`` high. ``cfg_ack`` is high for exactly one cycle. ``cfg_req``
is then low for at least one cycle before the next request, and the partition
takes no new request in the cycle after its acknowledge.

.. list-table::
   :header-rows: 1

   * - access
     - ``cfg_fill``, ``cfg_write``
     - result
     - ``cfg_ack``
   * - read
     - 0, 0
     - ``cfg_rdata`` holds word ``cfg_addr`` in the ack cycle
     - within the single-access bound
   * - write
     - 0, 1
     - word ``cfg_addr`` takes ``cfg_wdata``
     - within the single-access bound
   * - fill
     - 1, either
     - all 512 words take ``cfg_wdata``, in ascending order
     - after the last word, within the fill bound

Both bounds are counted from the first edge that samples ``cfg_req`` high to
the edge that loads ``cfg_ack``, and hold while words arrive 8 cycles apart.
Their values are in the specification's Configuration port section.

While ``core_rst_n`` is low the partition ignores ``cfg_req``. A reset during an
access or a fill abandons it without ``cfg_ack``, and the words already filled
keep their new value. A request held high when reset ends is taken as a new
request in the first cycle after ``core_rst_n`` rises.

Records and slice ends
~~~~~~~~~~~~~~~~~~~~~~

``rec_valid`` is high for one cycle per record, and at most one record leaves
per cycle. There is no backpressure. The cluster path is counted from the write
of the candidate's last neighbor (E + 3 of the word that holds it) to the load
of the ``rec_`` output register.

- A candidate released alone takes exactly 10 edges without bank contention.
- Every record reaches the port within 12 edges without bank contention.
  Two maxima ready in the same cycle leave one edge apart.
- In a full slice the bound also holds with contention, because no bank read
  waits there (the specification's Latency section, Bank contention), except
  for the releases that meet the next slice's first write (Cell words). For a
  short slice, whose bulk release contends for the banks, it is open.
- Every record of slice n, and its ``rec_slice_end``, leave before any record of
  slice n + 1.

The last neighbor of each bin, and the largest number of candidates one write
can release, are in the specification's Last neighbor and Cluster path
sections.

``rec_slice_end`` of slice n comes in a cycle of its own after its last record,
and before the first record of slice n + 1. When no candidate waits for
contention, it comes within the bound that the specification's Status outputs
section gives, counted from the slice's last write. A short slice releases its
queued candidates when the ``cell_first`` that ends it arrives, which can be
long after its last write, and may release more at once than the cluster path
bounds cover. How that bound applies to a short slice is therefore open.

``rec_data`` and ``rec_slice`` carry no meaning in cycles that carry neither a
record nor a slice end.

SPI frames
----------

The port runs in SPI mode 0, most significant bit first. ``spi_sclk`` idles
low, and ``spi_cs_n`` changes only while it is low, with the setup, hold and
high times given in the specification's SPI and registers section. We number
the rising ``spi_sclk`` edges of a frame from 1, counted from the fall of
``spi_cs_n``. ``spi_mosi`` is sampled on each rising edge. The chip launches
the ``spi_miso`` bit that the master samples at edge n on edge n - 1. The frame
logic is reset asynchronously while ``spi_cs_n`` is high or ``rst_n`` is low.

Write frame
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ``spi_mosi``
     - ``spi_miso``
   * - 1
     - 1 (write)
     - 0
   * - 2 to 8
     - ``address[6:0]``
     - 0
   * - 9 to 24
     - ``data[15:0]``
     - 0

The write takes effect at edge 24. For a core register, edge 24 raises the
request to the core, and the write lands a few core cycles later.

Read frame
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ``spi_mosi``
     - ``spi_miso``
   * - 1
     - 0 (read)
     - 0
   * - 2 to 8
     - ``address[6:0]``
     - 0
   * - 9 to 16
     - not used
     - 0 (turnaround)
   * - 17 to 22
     - not used
     - 0
   * - 23
     - not used
     - ``busy``
   * - 24
     - not used
     - ``valid``
   * - 25 to 40
     - not used
     - ``data[15:0]``

A read of a core register is requested at edge 8 and completes within the
turnaround byte. The flags and data are taken at edge 16. Reads answered in the
SPI domain always complete.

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
   * - refused, core in reset (``THR_DATA`` and ``THR_FILL``)
     - 0
     - 0
   * - accepted but not answered by edge 16, core clock stopped
     - 0
     - 1
   * - threshold read ended by a reset of the partitions
     - 0
     - open

Only a read with ``valid`` 1 returns the register's value.

Handshake with the core
~~~~~~~~~~~~~~~~~~~~~~~

Core requests cross to the core domain with a four-phase handshake, with a
two-stage synchronizer on the request and on the acknowledge. The SPI side needs
``spi_sclk`` edges to see the acknowledge and to finish the return to zero, and
it uses the edges of later frames for this. A write at the end of one frame is
therefore finished early in the next one, by the edge that the specification's
SPI and registers section gives, while the core clock runs.

An accepted request always completes once the core clock runs, even when its
frame was cut short, and its read data is then dropped.

Registers
---------

The register map, the reset values and the effect of a core reset on each
register are in the specification's SPI and registers section. Its domain column
decides how a register is reached.

- Addresses 0x00 to 0x02 (``ID``, ``CONTROL`` and ``STATUS``) and the
  unmapped 0x11 to 0x7F (0x10 to 0x7F before release 1.2) are answered in the
  SPI domain. They are read and
  written inside the frame, make no core request and are never refused.
- Addresses 0x03 to 0x0F, and 0x10 from release 1.2, make a core request
  through the handshake, and are refused while an earlier core request or
  fill is pending. 0x07 is ``FIFO_PEAK`` from release 1.1 and unmapped,
  reading 0, in release 1.0. 0x10 is ``SKIPS`` in release 1.2.
- ``ID`` reads 0x5C61 in release 1.0, 0x5C62 in release 1.1 and 0x5C63 in
  release 1.2.
- ``LATENCY`` stores bits 9:1 of the written value and reads bit 0 as 0, so
  it holds the even values 0 to 1,022. The framer treats 0 and 2 as 4. Every
  value is stored as written, also one outside the safe range of the
  specification's Latency section. Below that range records can miss their
  window and count in ``LATE``, and above it a full sector FIFO can drop
  records, which count in ``OVERFLOW``.
- Only completed ``THR_DATA`` accesses advance ``THR_ADDR``. It carries from
  the word bits into the sector bits and wraps at 0x7FF, so a block of
  thresholds, across sectors if need be, is written with one address write and
  a run of data writes.
- A ``THR_FILL`` write fills all four sectors together, and ``STATUS.busy``
  stays high until the fill has finished, within the time that the register
  map gives.

Resets and enable
-----------------

.. list-table::
   :header-rows: 1

   * - condition
     - at the pins
     - at the partition ports
   * - ``rst_n`` low
     - every domain in reset, SPI frame logic held, ``tx_valid`` low
     - ``core_rst_n`` low
   * - ``CONTROL.core_reset`` set
     - receive words dropped, ``tx_valid`` low, ``tx_clk`` stopped, threshold
       accesses refused, ``STATUS`` bit 2 set, counters cleared, other
       registers reachable
     - ``core_rst_n`` low
   * - ``CONTROL.enable`` low
     - no words forwarded, ``tx_valid`` and ``tx_slice_start`` low
     - no ``cell_valid``
   * - ``CONTROL.enable`` falling
     - the slot in flight is finished, then the framer stops
     - no further ``cell_valid``
   * - ``CONTROL.enable`` rising
     - record FIFOs emptied without counting in ``LATE``, open window closed,
       receive read side restarted, slice numbering from 0, round-robin
       pointer after sector 3, and in release 1.2 the window count from 0 and
       the merge's partition halves and windows cleared
     - ``core_rst_n`` low for 4 cycles

After each reset, the first access is taken at once.

- The first SPI frame after ``rst_n`` rises is read correctly, because the frame
  logic has no synchronizer and ``spi_sclk`` is idle at the release.
- ``STATUS`` bit 0 sets once the clock mux has selected ``clk_a`` after
  ``rst_n`` rises.
- A partition takes ``cell_valid`` and ``cfg_req`` in the first cycle after
  ``core_rst_n`` rises.
- The receive read side starts when enable rises, or when the core reset ends
  with enable high. The first whole slice after enable is processed. A start
  word captured 16 or more core cycles after the 24th ``spi_sclk`` edge of the
  write that sets enable, or that clears ``core_reset`` with enable set, is
  processed, and one captured 8 or more core cycles before that edge is
  discarded.

Where requests meet
-------------------

The tables below give the outcome wherever two requests or events meet, as the
specification fixes it. The few cases it leaves are marked open.

Bank ports
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - writer and an engine on port A in one cycle
     - the writer wins, and the engine waits for a later grant
   * - several engines on one port in one cycle
     - one round-robin grant per port per cycle, all engines resolved in that
       cycle. Engines asking for the same word share one read
   * - engine read on port B of the address that port A writes in that cycle
     - not granted in that cycle. The later read returns the written byte and
       the unchanged other byte of the word
   * - engine read of a bin that the slice did not write (short slice)
     - reads zero
   * - order of records within one slice at ``rec_``
     - free, since only the order between slices is fixed. In short slices,
       and after a ``cell_first`` that follows a full slice closely, bank
       contention can also delay a record past the cluster path bounds

Threshold RAM
~~~~~~~~~~~~~

The stream reads the RAM once per word, at E + 1, and has priority over every
configuration access. Two close words, as a close ``cell_first`` and the word
before it, each take the RAM in their own cycle. A configuration access never shares an edge
with a stream read, so each stream read sees a whole word, old or new.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - stream read and configuration access in the same cycle
     - the stream read goes first and the access waits. Its ack still comes
       within the single-access bound while words arrive 8 cycles apart. The
       bound when a close ``cell_first`` word falls inside the access is open
   * - stream read of a word that a configuration write changes
     - a stream read sampled at a later edge than the write sees the new
       value, an earlier one the old value
   * - stream read and configuration read of the same word
     - both return the stored word, in either order
   * - stream during a fill
     - the fill writes the words in ascending order, and each stream read sees
       the old or the new word by the rule above. The fill's pace is bounded
       only by its total time, so only slices that start after the fill's ack
       have known thresholds
   * - partition reset during a read, write or fill, including the pulse at a
       rising enable
     - the access is abandoned without ``cfg_ack``, and words already filled
       keep their new value. Whether an abandoned single write has changed its
       word is open. At the chip the threshold access ends as the
       Configuration and SPI table below gives

Record FIFOs and windows
~~~~~~~~~~~~~~~~~~~~~~~~

The rules are in the specification's Merge and framer section. In release 1.2
each record carries the count of its own slice's window, taken from the
merge's window of its partition half, at most two windows wait, the open
window starts no slot that would end after the next window is due, and a due
window waits only while a FIFO head holds a record of the window before the
last one opened. The table gives release 1.2, and the last rows give where
releases 1.0 and 1.1 differ.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - record reaches a full sector FIFO
     - dropped and counted in ``OVERFLOW``
   * - record written into a full FIFO at an edge at which that FIFO's head
       leaves, sent or dropped
     - accepted
   * - records of a window still queued when it closes
     - dead. Each FIFO drops its dead head at every edge and counts it in
       ``LATE``
   * - record whose partition half has no window when the merge writes it
       (skipped slice, or window closed)
     - dropped at the merge and counted in ``LATE`` only, never in
       ``OVERFLOW``
   * - slice start while two windows wait
     - the slice gets no window and counts in ``SKIPS``. Its records are
       dropped at the merge and count in ``LATE``, and no
       ``tx_slice_start`` is sent for it
   * - slice start at the edge at which a waiting window opens
     - that window no longer waits, so the slice gets a window if at most one
       other waits
   * - a short slice, then full slices at once
     - every slice gets a window. The short slice's window closes when the
       next one is due, and each full slice's window opens at R + L
   * - slot whose second word would come at or after the next window's due
       tick
     - not started. Its words carry nothing, and the record it would have
       taken stays in its FIFO and is dead once the window closes at the due
       tick
   * - window due while a FIFO head holds a record of the window before the
       last one opened
     - the open window closes at the due tick, words carry nothing, and the
       due window opens at the first tick at which no head holds such a
       record, at most 33 edges later. Later windows open at their own R + L
   * - window closes at the edge E + 4 at which the merge sets a half to it
     - the close wins, and the half is set to no window
   * - record leaves its partition between the chip's start of slice n + 2 and
       the partition's own start of it
     - carries slice n's window, since the merge sets the half only at E + 4
       of the sector's ``cell_first`` word
   * - slice shorter than four words
     - sectors that get no ``cell_first`` word of it start no slice, and the
       merge follows each sector's own halves
   * - head record whose window is waiting
     - waits, and the round robin passes over its sector
   * - several records or ``stat_drop`` pulses in one cycle
     - the counters add every one of them, up to 8 at one edge for ``LATE``
       and 4 for ``DROPS``
   * - no eligible record for a slot
     - the slot is empty
   * - records of a slice interrupted by clearing ``CONTROL.enable``
     - removed when enable rises again, never reach a later window and are not
       counted in ``LATE``
   * - ``PROCESSED`` under short slices
     - open. Abandoned slice ends and slices that reach only some sectors make
       the count show only that slices are ending
   * - releases 1.0 and 1.1: tagging
     - a record takes the most recent chip slice whose bit 0 equals
       ``rec_slice``. Against the slice number w of the open window a tag is
       earlier when (w - tag) mod 4 is 1 or 2, and later when it is 3
   * - releases 1.0 and 1.1: late records and waiting windows
     - late heads are dropped at slot edges only, four windows can wait and a
       fifth start is skipped without a count, and a window due between the
       two words of a slot opens at once and loses that slot's second word

Short slices at a partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rule is in the specification's Short slices section. S is the edge that
writes word 0 of slice n + 2.

.. list-table::
   :header-rows: 1

   * - case at S, release 1.2
     - outcome
   * - candidate of slice n queued, released or not
     - dropped, flagged on ``stat_drop`` when it reaches its queue head
   * - candidate of slice n in a gather engine (loaded, reading, maximum test,
       decode, adder tree or record register)
     - dropped, flagged when it leaves the engine, whether a maximum or not
   * - record of slice n in the record buffer
     - dropped, flagged when it reaches the buffer head
   * - record of slice n in the ``rec_`` output register
     - leaves, since it was loaded before S
   * - record of slice n at the head of the record buffer at S
     - not loaded into the ``rec_`` output register, dropped and flagged
   * - candidate of slice n moving between engine stages, or from its engine
       into the record buffer, at S
     - dropped, flagged where it would have left
   * - candidate not a maximum, S at or before the edge at which its engine
       would register a record (7 edges after its load without contention)
     - dropped and flagged
   * - candidate of slice n that the scheduler could load at S
     - not loaded, and dropped at its queue head
   * - slice n is the oldest slice and its ``rec_slice_end`` has not been sent
     - the slice end is never sent, and slice n + 1 becomes the oldest
   * - dropped candidate at a queue head while the oldest slice could end
     - the slice end waits until the dropped candidates ahead have left, one
       per edge
   * - word whose candidates find their queue full
     - they are lost and each is flagged on ``stat_drop``
   * - several candidates dropped in one cycle
     - one ``stat_drop`` cycle each, in the following cycles
   * - candidates of slices n + 1 and n + 2
     - unaffected
   * - releases 1.0 and 1.1
     - only queued candidates are dropped. A candidate loaded just before S
       can read the restarted half, and its record is wrong or lost without
       ``stat_drop``

Configuration and SPI
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - core request while an earlier core request or fill is pending
     - refused. A read returns ``valid`` 0 and ``busy`` 1, a write is dropped,
       and ``STATUS.refused`` is set until ``STATUS`` is read
   * - SPI access during a threshold fill
     - ``STATUS.busy`` is high. ``ID``, ``CONTROL`` and ``STATUS`` work as
       usual, and every core request is refused as above
   * - SPI access during a core reset
     - ``THR_DATA`` and ``THR_FILL`` accesses are refused with
       ``STATUS.refused``, and such a read returns ``valid`` 0 and ``busy`` 0.
       ``LATENCY``, ``THR_ADDR`` and the counters can be accessed, and the
       counters read 0
   * - reset of the partitions during a ``THR_DATA`` or ``THR_FILL`` access
     - the access ends with ``valid`` 0, sets ``STATUS.refused`` and does not
       advance ``THR_ADDR``
   * - SPI access while the core clock is stopped
     - ``ID``, ``CONTROL`` and ``STATUS`` work, so the clock select can be
       written back. A core read returns ``valid`` 0 and ``busy`` 1, its
       request stays pending and completes when the core clock returns, and
       later core requests are refused meanwhile
   * - ``spi_cs_n`` rises before edge 24 of a write frame
     - nothing is written, and the next frame starts clean
   * - ``spi_cs_n`` rises in a read frame after edge 8
     - the next frame starts clean. The core request made at edge 8 still
       completes once the core clock runs and its data is dropped, so a
       ``THR_DATA`` read still advances ``THR_ADDR``
   * - ``rst_n`` falls during a frame
     - the frame is lost
   * - ``STATUS`` read and a refusal
     - cannot meet, since a ``STATUS`` read makes no core request. The read
       returns ``refused`` and clears it
   * - counter read at the edge of an increment
     - the read returns the value before or after it

Record FIFO peak (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``FIFO_PEAK`` and the occupancy O(s, t) are defined in the specification's
SPI and registers section. A ``FIFO_PEAK`` read takes its value at core edge
r, the fourth core edge counted from the first edge that samples the request
high, and r is also the edge from which the next read's peak is taken.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a record raises a FIFO to a new peak at the edge of a read (its write
       edge is r)
     - the read returns the peak before that record, and the new occupancy
       counts in the next read
   * - a record leaves a FIFO at the edge of a read
     - the read still counts the occupancy before that edge
   * - two sectors reach the same new peak at one edge
     - bits 9:8 give the lower sector number
   * - a sector later reaches the peak that another sector set
     - bits 9:8 keep the sector that reached it first
   * - two reads in a row with no record written between them
     - the second returns the occupancy that stood at the first read's edge,
       since the records still held count again
   * - read during a core reset (``rst_n`` or ``CONTROL.core_reset``)
     - returns 0 with ``valid`` 1
   * - read at the first edge after a core reset ends
     - returns 0, since the FIFOs are empty
   * - read at the edge at which a rising enable empties the FIFOs
     - returns the peak up to that edge, and tracking restarts at it. Not
       observable at the pins: the enable is written in an earlier frame
       than the read, so a read whose value reaches ``spi_miso`` takes it one
       edge after the emptying edge at the earliest, and reads from there on
       return 0
   * - first read after enable rises
     - returns the peak since the FIFOs were emptied
   * - read while ``CONTROL.enable`` is low
     - returns the peak up to the disable, since the empty FIFOs add nothing
   * - ``FIFO_PEAK`` read refused (earlier request pending)
     - no core access is made and the register is not cleared
   * - read frame cut short after edge 8
     - the core access completes and clears the register, and its value is
       lost
   * - write to ``FIFO_PEAK``
     - ignored, the register is not cleared

Clock switch
~~~~~~~~~~~~

The switch procedure is in the specification's Clock switch section. With it,
the core clock never has a pulse shorter than the shorter half period of the
two sources, and the first whole slice after enable is processed.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - select a source that is not running
     - the core clock stops and both ``STATUS`` clock bits read 0. Writing the
       other select brings the core clock back, and a core request left pending
       then completes
   * - select written while ``CONTROL.enable`` is high
     - only the shortest-pulse guarantee holds, and the receive slips the
       switch causes count in ``RX_SLIPS``. No slice in flight is promised to
       be processed whole. C, and with it the latency, is fixed again only
       from the next rising enable or the end of a core reset
   * - ``LATENCY`` written while enabled
     - the framer takes L at each slice start, so the new value applies from a
       later slice, and the window rules above decide what is late. Software
       should write ``LATENCY`` only while the chip is disabled. Which slice
       first uses a value written close to a slice start is open
