Design review
=============

Before design work started, the plan was reviewed from the requirements and
the plan alone. The review worked concrete cases through the plan step by step
(the die and pad ring against the floorplan, timing and clock budgets across
boundaries and corners, resets and mode changes, and the design's own hazards),
recomputed its budgets, and kept only the faults that it could show, each with
its failing case. The plan was changed for every finding (DR-1 to DR-8).

A second review of the plan found four more cases (SR-1 to SR-4). It worked
them by reading the plan, and ran nothing. Their fixes are in the
specification, so the fix column gives the design as the specification now
states it, which for DR-1 and DR-8 differs from the first fix.

Three findings on the first full pass (R-1 to R-3) concern a latency bound
that rested on a search and mutants that survived. Each got a proof or a test,
and R-3 gives the reason that no legal input reaches each chip survivor.

Three more findings came from release 1.0 (F-1 to F-3). The drop path had no
test, the latency bound assumed a contention delay that nothing showed, and the
partition's hand-off constraints could not be read by another timer. None of
them changed the RTL.

The short-slice rules of release 1.2 were reviewed before the RTL patch was
written, by a reviewer who had no part in the change and got only the
requirements and the changed specification. The review worked input
sequences through the rules edge by edge and ran nothing. Its ten findings
(E2-1 to E2-10) all changed the specification before the patch was written;
the test column names the run that covers each on the release 1.2 copies.

The test gaps that release 1.1 left (G-1 to G-6) were closed with tests
where the ports show them. Where a surviving mutant cannot be seen at the
ports, its row gives the reason, and the mutant stays a survivor.

The test column names the run of the partition testbench
(``tb/scg_sector_tb.sv``) or the chip testbench (``tb/mariner_scg_tb.sv``) that
covers the row (``+test=NAME``), or the layout run. The runs and their results
are listed in ``runs/``, and the open items in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Candidate (31, 0) has its last neighbor in its own word (496), but it
       was queued only when its 16-cell block was complete (word 503) and the
       queue served only its head, so its record left about 130 cycles after
       the write. The six candidates that the last write of row 31 releases,
       loaded one per cycle, also missed edge 12.
     - serious
     - Each word is compared and queued as it arrives, with a running prefix
       count over the block. Row 31 has its own queue, the scheduler loads up
       to two engines per cycle, engines free up once their reads are issued,
       and engines asking for one word share the read. The k-th candidate of
       one write is ready at edge 9 + ceil(k/2), and records leave one per cycle,
       so every record reaches the port within 12 edges. The threshold read one
       word ahead was later replaced (SR-2).
     - partition ``+test=cluster_path`` ((31, 0) alone, three at a
       row's end, six at the end of row 31, each held to its bound) and
       ``+test=contention``
   * - DR-2
     - With 16 maxima in every odd row of every sector, the first record
       waits for row 2, so a latency of about 160 cycles left 96 cycles
       of empty slots and dropped 24 records at the window's close. An odd
       latency opened the window off the transmit phase, with 4.2 ns of setup
       against the 7.0 ns needed.
     - serious
     - The latency register holds even values only, and its smallest and
       largest safe values are derived in the specification's Latency section.
       The record FIFOs stay 32 deep.
     - chip ``+test=latency_bounds`` (worst-case pattern at the
       smallest safe value with nothing late, two cycles below it with
       late records counted, and at the largest safe value) and ``+test=mode_b`` (equal latency in both
       modes)
   * - DR-3
     - ``spi_sclk`` idles low, so a reset synchronizer in the SPI domain
       released only on the first two edges of the first frame after
       ``rst_n``, and the frame was read two bits off. A frame cut short left
       the bit counter misaligned.
     - serious
     - The SPI frame logic is reset asynchronously while ``spi_cs_n`` is high
       or ``rst_n`` is low, with no synchronizer.
     - chip ``+test=spi_frames`` (first frame after ``rst_n``,
       frames cut after 5, 12, 23 and 30 edges)
   * - DR-4
     - The pad ring had no bond pads. The pad cell's own pad pin is a thin
       strip on its outer edge and its TopMetal2 carries the I/O supply bus, so
       a 70 x 70 um bond pad cell must sit outside each pad. That makes the
       ring 320 um deep, and the planned die was about 140 um short on each
       axis.
     - serious
     - Bond pad cells are part of the ring, and the die is derived from the
       synthesized partition.
     - chip floorplan and its check script (``scripts/check_floorplan.py``):
       pad sides, bond pads, strip widths, channels
   * - DR-5
     - Selecting ``clk_b`` while it is absent stopped the core clock. With the
       select in the core-domain register block, the read-back and the switch
       back to ``clk_a`` hung on a handshake that never completed, until
       ``rst_n``.
     - moderate
     - The clock select and its status live in the SPI domain. The select is
       synchronized into each source clock and the status back into the SPI
       domain.
     - chip ``+test=stopped_clock``
   * - DR-6
     - A threshold fill takes about 585 core cycles, longer than an SPI frame.
       A read during the fill could not complete in the turnaround byte, MISO
       shifted out stale data with no flag, and the next request had nowhere
       to go.
     - moderate
     - ``STATUS.busy``, a valid flag in every read frame, and requests made
       while busy are refused and flagged in ``STATUS.refused``.
     - chip ``+test=spi_frames`` (read and write during a fill,
       then a read after it) and ``+test=registers``
   * - DR-7
     - The skew budget left out OCV and counted 20 SRAM clock pins, where the
       two-port banks bring it to 36. Registers in a partition and in the east
       strip split at the mux with about 4 ns of unshared tree each, so 5% OCV
       alone takes 0.40 ns of the 0.7 ns.
     - moderate
     - The skew check lists all 36 pins, and the budget is split into OCV,
       partition tree and top tree as in the specification's Clock tree
       budget section. One trunk runs down the west strip and branches late.
     - ``make flat-skew`` in both modes (run
       ``chip-transmit-clock-and-shift-padding``): skew 0.240 ns, 0.540 ns
       with OCV, and insertion from the pad 4.56 ns (A) and 4.64 ns (B), met
   * - DR-8
     - The threshold RAM's clock-to-output is 6.31 ns, not the bank's
       5.14 ns. In mode A that leaves about 1.1 ns for the compare and mask
       logic behind it.
     - moderate
     - The RAM output is registered before the compare. With SR-2 the read
       is for the word's own index and the word waits for it (written at
       E + 3).
     - placed and routed timing of ``scg_sector`` at the slow corner (runs
       ``sector-place`` and ``sector-chain-ends-and-size``)
   * - SR-1
     - The receive FIFO fill level was not controlled. A late pointer update
       skips one read, and since the stream has no gaps the extra word never
       drains, so end-to-end latency differs between slices. A switch from A
       to B with ``rx_clk`` still fast fills all 8 words.
     - serious
     - Every ``rx_clk`` cycle writes an entry with a stored valid bit. At
       each start, the read side empties the FIFO, waits for a fill of 4 and
       then reads on every tick without testing for empty. A level outside 1
       to 7 restarts it and counts in ``RX_SLIPS``.
     - chip ``+test=rx_phase`` (``rx_clk`` edges wandering across
       the sampling edge), ``+test=mode_b`` and ``+test=clock_switch``
   * - SR-2
     - Thresholds read one word ahead are wrong for the first word of a slice
       that follows an early slice end, a reconfiguration between slices, or
       a reset.
     - serious
     - Thresholds are read by the arriving word's own index, and the word is
       delayed by the RAM read latency ahead of both the compare and the bank
       write (written at E + 3).
     - partition ``+test=cfg`` (thresholds changed between slices,
       after a short slice, and for the first word after reset) and chip
       ``+test=slice_control``
   * - SR-3
     - Records left from an interrupted slice block a sector FIFO and go out
       in a later slice, because a one-bit ``rec_slice`` cannot tell slice n
       from slice n + 2.
     - serious
     - A rising enable resets the partitions and empties the record FIFOs and
       the framer. The merge tags records with a 2-bit slice number, and
       records of a closed window are dropped as late.
     - chip ``+test=slice_control`` (disabled in mid-slice for two
       slice times, and enable toggled in mid-traffic)
   * - SR-4
     - The core reset cleared the register block that holds its own control
       bit, so the bit cleared itself as soon as it was set, and a written
       ``LATENCY`` returned to its reset value.
     - serious
     - The core reset bit is in the SPI domain, ``scg_regs`` is reset by
       ``rst_n`` only, and the specification states the effect of a core
       reset on every register.
     - chip ``+test=resets`` (core reset held in mid-traffic, with
       ``LATENCY`` and ``CONTROL`` read back) and ``+test=registers``
   * - R-1
     - The largest safe latency of 514 rested on a search of placements, and at
       514 the seed-7 placement of the chip testbench fills a sector's record
       FIFO to 32 of 32, so nothing showed that every legal input is safe.
     - moderate
     - The specification's Latency section proves by counting record FIFO
       occupancy that no record is lost up to L = 524 for every legal input.
       The proof takes the delay beyond a lone record's path as D = 2 edges,
       which F-2 shows for every full slice, and would still hold for D up to
       94 edges.
       The bound is above 514, so ``LATENCY`` keeps every written value, and
       the safe range 284 to 524 is stated in the interface.
     - chip ``+test=latency_bounds`` (seed-7 and earliest-word placements at
       524 with no loss, the latter filling a FIFO to 32; 524 and 526 read
       back as written) and ``scripts/latency_bound.py``
   * - R-2
     - The SRAM enables held under ``scan_en`` (mutants at
       ``scg_bank.sv:23`` and ``scg_threshold_ram.sv:16``) were never tested,
       because the partition testbench no longer raised ``scan_en``.
     - moderate
     - No design change. The testbench loads thresholds, holds ``test_mode``
       and ``scan_en`` high for 800 cycles while writes, a fill and the stream
       are asked for, asserts the reset, and reads all 512 thresholds back.
       The bank mutant cannot be observed: after the reset that a scan
       netlist needs, every bank read is of a word the new slice wrote.
     - partition ``+test=reset`` on the RTL and both netlists (the threshold
       RAM mutant changes 512 of 512 words and is caught)
   * - R-3
     - Five chip mutants survive: the bank arbiter's ``masked != '0``, the
       scheduler's ``drops_pending[4]``, the queue's ``accepted``, the
       threshold RAM write and the gather engine's ``issue_first``.
     - minor
     - No legal input reaches them with a check that the specification
       supports. The arbiter and ``issue_first`` change only which engine is
       served first under bank contention, whose order and timing the
       specification leaves open. ``drops_pending[4]`` needs 17 pending
       drops, and no run exceeded 0. The ``accepted`` mutant writes one place
       past the valid entries, which no output reads (0 of about 262,000
       cycles differed in a lockstep comparison). The RAM write mutant adds a
       write-through that the next read always replaces.
     - listed as survivors in the chip's mutant report; the probes were
       throwaway runs, not kept
   * - F-1
     - A candidate of slice n still queued when slice n + 2 starts is dropped,
       flagged on ``stat_drop`` and counted in ``DROPS``. Full slices never
       drop one, and no testbench sent the back-to-back short slices that do,
       so the drop path and its counter were never checked.
     - moderate
     - No design change. The model's drop schedule bounds the load edge of
       every candidate from the specified load and in-flight rules and
       decides which ones are dropped. Both testbenches send plans that it
       settles. A candidate loaded a few edges before slice n + 2 starts reads
       the half that slice has restarted, and its record is wrong or lost
       without ``stat_drop``. That is a fault of the partition and stays open
       in ``signoff/pending`` (``drop_hazard``). At the chip, a record written
       into its FIFO after slice n + 2 has started takes that slice's tag, so
       the chip run keeps every gathered maximum well clear of that start.
     - partition ``+test=drop_stress`` (370 short slices, 231 drops, each
       flagged once, every other maximum gives its record), chip
       ``+test=overflow`` (ten groups of 64, 4 and 48-word chip slices: every
       drop predicted, every gathered maximum's record in its window,
       ``DROPS`` rises by the predicted count), and partition
       ``+test=drop_hazard`` for the
       open fault, which is not among the sign-off runs
   * - F-2
     - The largest safe latency of 524 was proved for records that bank
       contention delays by at most 94 cycles beyond a lone record's path,
       but the specification bounded that delay only without contention
       (cluster path, 12 edges). Nothing showed that four engines, eight bank
       ports and their round-robin arbiters keep every record within 94
       cycles, so the safe range rested on an assumption.
     - moderate
     - No design change. The Latency section shows that no bank read waits in
       a full slice: the reads of one release never meet on a port with
       different words, are all sampled by W + 5, before the next write at
       W + 8, and every load finds an engine and a credit. So D = 2 and 524
       holds for every legal input. The read port rule, the two read
       batches, engine reuse and the in-flight limit, which the argument
       takes from the RTL, are now specified. Short slices still contend and
       stay outside the argument.
     - partition ``+test=worst_contention`` (all thresholds 0, five full
       slices, every record within its cluster path bound and the 12-edge
       path of a sixth candidate reached), chip ``+test=worst_contention``
       ((odd, odd) and earliest-word maxima with all thresholds 0 at
       ``LATENCY`` 524: no late or overflowing record, all 2,048 records in
       their scheduled slots, a sector FIFO at 32; on the release 1.1 copy the
       same run reads ``FIFO_PEAK`` as 32 records in sector 0) and
       ``scripts/latency_bound.py`` (the argument for every word and
       candidate set)
   * - F-3
     - Once the clock tree is built, the partition's constraints take their
       port budgets from the sign-off command's procedure
       ``at_mean_arrival``. An integrator's timer cannot read them as
       written.
     - moderate
     - The hand-off writes every mode again from the routed database at each
       corner, with the port budgets as plain delays, and reads each file back
       in a fresh timer session with nothing sourced. Its endpoint slacks are
       compared with those of the constraints as written.
     - ``make handoff`` and ``make handoff-test`` (bad inputs), described in
       :doc:`integration`
   * - E2-1
     - A window due between the two words of a slot opened one tick late. The
       next window was then due in the middle of the late window's last slot,
       so after one slice of 2,047 words (L = 300) every later window opened
       at R + L + 2, and lowering ``LATENCY`` by 2 while enabled never took
       effect (526 stayed 526, beyond the safe range).
     - serious
     - The open window starts no slot whose second word would come at or
       after the next window's due tick, and closes at that tick. A late
       opening (E2-10's dead heads) delays one window only.
     - chip ``+test=overflow`` (short slices at ``LATENCY`` 64): a 2,047-word
       slice, then full slices, each ``tx_slice_start`` checked at R + L
   * - E2-2
     - The merge set a sector's half to a window at E + 4, the edge at which
       that window could close (L = 4, 4-word slices, sector 3). With the
       entry winning, the half kept a closed window's count, and a late
       record went out in the window four counts later.
     - serious
     - A window that closes at or before E + 4 is entered as no window; the
       close wins.
     - chip ``+test=overflow`` (short slices at L = 4)
   * - E2-3
     - "Enters no window" for a skipped slice could be read as leaving the
       half unchanged, which sends a skipped slice's record in an older
       window.
     - serious
     - The half is set to no window.
     - chip ``+test=overflow`` (skipped starts at L = 1,022)
   * - E2-4
     - Only the load at S was ruled out. A record moving from the record
       buffer to the ``rec_`` output register at S would be written by the
       merge after the half had changed and be sent as slice n + 2's.
     - serious
     - Nothing of the restarted half moves forward at S. The record buffer
       loads none into the output register, and a candidate that moves inside
       its engine or into the buffer at S is dropped. A dropped candidate
       keeps its engine and credit until it would have left.
     - partition ``+test=drop_hazard`` and ``+test=drop_stress`` (S placed
       against each stage)
   * - E2-5
     - With one waiting window, a short slice made the chip skip the full
       slice after it, which releases 1.0 and 1.1 delivered.
     - moderate
     - Two windows can wait. A short slice then costs no window of the slices
       around it, and the count modulo 4 still covers the four windows whose
       records can be in the FIFOs.
     - chip ``+test=overflow`` (a one-word slice, then full slices)
   * - E2-6
     - A skipped slice's record meeting a full FIFO could count in both
       ``LATE`` and ``OVERFLOW``, and a write into a full FIFO at the edge of a
       dead-head drop had no rule.
     - moderate
     - A record without a window counts in ``LATE`` only. A write into a full
       FIFO is accepted whenever the head leaves at that edge.
     - chip ``+test=overflow`` (the counts checked against the model)
   * - E2-7
     - Flags of several partitions at one edge, and the flag backlog, had no
       stated bound, so a test could not tell when ``DROPS`` was final.
     - moderate
     - ``DROPS`` adds up to 4 a cycle and ``LATE`` up to 8. Every flag is sent
       within 300 cycles of a run's last word.
     - partition ``+test=drop_stress``, chip ``+test=overflow`` (counters read
       after the run)
   * - E2-8
     - The reset of the merge's half parity and windows was not stated. A
       parity kept across an enable would drop every later record.
     - moderate
     - They start again at every reset of the partitions (core reset and
       rising enable).
     - chip ``+test=slice_control`` (an odd number of slices, then a disable
       and enable)
   * - E2-9
     - The interface's Transmit and Cycle timing sections still said windows
       open at R + L and used slice tags, "window n" meant two things,
       "waiting" was not defined, ``SLICES`` was ambiguous, the merge's unit
       row spoke of slice numbers, and ``PROCESSED`` under short slices was
       not marked open.
     - minor
     - Text corrected in both documents.
     - none needed
   * - E2-10
     - The claim that full slices behave as in releases 1.0 and 1.1 is false
       below the safe latency range, where late records are now dropped one
       per edge rather than one per slot.
     - minor
     - The claim is limited to the safe range with ``LATENCY`` unchanged, and
       the difference is stated.
     - none needed
   * - E2-11
     - Found by the partition testbench on the first ECO 2 RTL, after the
       review: a slice end looked only at the queue heads, so with dropped
       entries of an earlier slice still draining at the head, the oldest
       slice's end went out while its own candidates were queued behind them.
       The next slice's entries then sat at the head, neither ready nor dead,
       and the main queue overflowed (17-word slice, three one-word slices,
       17 words, 40 words; 2,250 candidates lost). The release RTL has the
       same head-only test of the slice end. The same sequence shows a second
       fault of the release RTL: its 2-bit stale test takes an entry four
       slices behind the writer for a current one, so slice A's entries are
       gathered with slice E's data (record (0,16) with sum 0x61D for
       0x822).
     - serious
     - A dead entry at a queue head holds the slice end until it has been
       drained. The specification states this and the queue-full loss.
     - partition ``+test=drop_stress`` on the release 1.2 copy (the sequence
       above, the same with 33 and 64 words in its last two slices, and with
       the first slice cut after 500 words so that both queues drain; every
       record, slice end and the ``stat_drop`` count checked against the
       model, 555 drops, none left open). On the first ECO 2 RTL the fourth
       slice's end comes at edge 19,066 against the model's earliest of
       19,100, and the run fails.
   * - G-1
     - ``FIFO_PEAK``: two sectors reaching a new peak at one edge had no test,
       and reversed tie logic passed every run.
     - minor
     - No design change.
     - chip ``+test=registers`` on the ECO copies: a six-candidate release in
       one sector and a lone maximum in the next are written into empty FIFOs
       at one edge, and the reads after it must give the lower sector. A
       scratch copy with the tie reversed fails it (``runs/chip-test-gaps.rst``)
   * - G-2
     - ``FIFO_PEAK`` read at exactly the edge at which a rising enable empties
       the FIFOs. Such a read cannot return its value at the pins, since the
       enable is written in an earlier frame.
     - minor
     - Interface row marked as not observable. The reads 0, 1 and 2 edges
       after it are tested.
     - chip ``+test=slice_control`` on the ECO copies, with ``clk_a`` held so
       that the read and the enable wait together. A copy that clears the peak
       one edge late fails it
   * - G-3
     - An access in the first cycle after each reset ends had no test. The
       core reset was tested only by the first SPI frame after it.
     - minor
     - No design change.
     - chip ``+test=resets``: a ``THR_DATA`` read waits with the core clock
       held while ``rst_n`` and then ``CONTROL.core_reset`` end, and is
       answered in its own frame; reads sampled 0 to 6 edges after a rising
       enable, of which exactly four are refused
   * - G-4
     - Seven mutants of ECO 1's draw survived. Four are now caught: ``late[1]``
       (22) by late heads in every sector at ``LATENCY`` 4, ``!pending`` (98)
       by a read refused while the waiting request completes, ``load_head``
       (99) by lone records written two edges before a slot, and
       ``pulse_count_q`` (105) by the reset test above. Three stay.
     - minor
     - No design change. ``half_q[1]`` stuck at 1 (25) lets a sector 1 slice
       end of either half count for half 1. Every partition alternates
       halves, so the mutant can only count ``PROCESSED`` up to 8 edges early,
       within the 13 edges that the specification allows a slice end. The
       ``cfg_addr_q`` conditions (101, 109) load the address at more edges,
       but ``THR_ADDR`` changes only where the request is raised or dropped
       and a partition reads ``cfg_addr`` only under its registered request.
     - chip ``+test=latency_bounds``, ``+test=stopped_clock``,
       ``+test=resets``; the survivors are listed in the ECO 1 mutant report
       (``runs/chip-test-gaps.rst``)
   * - G-5
     - The five chip survivors of R-3 were checked again against the new
       bench. All five stay.
     - minor
     - The bank arbiter's ``masked != '0`` and the engine's ``issue_first``
       change only the order and delay of reads under bank contention, which
       full slices never meet and the specification leaves open in short
       slices. The queue's ``accepted`` writes one entry past the valid ones,
       which nothing reads before it is overwritten. The threshold RAM write
       keeps the read enable high in write cycles, whose output nothing
       registers. ``drops_pending[4]`` needs 16 pending flags, and the
       release partition holds at most 12 at once.
     - hand-made copies of each pass the release bench's 12 runs
       (``runs/chip-test-gaps.rst``)
   * - G-6
     - Partition survivors. In the release draw: two mutants at position 19
       of the main queue (3 and 24), the bank's
       ``A_MEN`` under ``scan_en`` (4), an engine clock gate term (97) and
       ``second_pending`` (107). In the ECO 2 draw: queue positions 19 and 25
       (2, 20), an engine's ``capture_enable`` for positions 6 to 8 (28) and
       ``second_pending`` (108). The ECO 2 draw's restart terms of the queue
       drops (0, 9) and engine 3's ``capture_byte`` (23) were caught by new
       cases.
     - minor
     - No design change. The queue mutants act only with 20 or more words
       queued, and no input on which the behaviour is specified queues more
       than 18 (an entry waits at most 17 words for its last neighbour, plus
       the word being written). A scan stretch must end in reset, after
       which every cell a partition returns has been rewritten or reads as
       zero, so a bank write during scan never reaches a port. The clock
       gate term is always accompanied by ``grant_valid_1``. Positions 6 to 8
       lie outside the grid for a row-31 candidate and are masked.
       ``second_pending`` only repeats reads under contention.
     - partition ``+test=drop_stress`` (restart drops at S for both queues)
       and ``+test=contention`` (engine 3 reading the row below); the
       survivors are listed in ``runs/eco2-sector-mutants.rst``
