chip-test-gaps
==============

Release 1.1 left four kinds of chip test gap: two ``FIFO_PEAK`` cases of the
interface table, an access in the first cycle after each reset, and twelve
mutant survivors (seven of the ECO 1 draw and the five of design review R-3).
We ran the mutant check of both chip configurations on 23ed213 to get each
survivor's exact change, wrote tests from the specification, and showed each
new test failing on a hand-mutated scratch copy in the simulator.

Survivors before
----------------

``--only lock,design,bench,mutants``, runs ``sig_mut1`` (ECO 1 copy) and
``sig_mut0`` (release):

.. list-table::
   :header-rows: 1

   * - draw
     - mutant
     - change
   * - ECO 1
     - 22
     - ``scg_merge.sv:100``: ``late[1]`` stuck at 0 in the pop of sector 1
   * - ECO 1
     - 25
     - ``scg_merge.sv:108``: ``half_q[1]`` stuck at 1 in the half 1 test of the
       slice-end mask
   * - ECO 1
     - 98
     - ``scg_spi.sv:208``: ``!pending`` stuck at 1 in ``requested_q``
   * - ECO 1
     - 99
     - ``scg_record_fifo.sv:36``: ``load_head`` stuck at 0 in the bypass of
       sector 3
   * - ECO 1
     - 101
     - ``scg_regs.sv:153``: the ``THR_DATA, THR_FILL`` case match stuck at 1 in
       the logic of ``cfg_addr_q``
   * - ECO 1
     - 105
     - ``mariner_scg.sv:292``: bit 2 of ``pulse_count_q - 3'd1`` inverted
   * - ECO 1
     - 109
     - ``scg_regs.sv:132``: the ``DECODE`` state match stuck at 1 in the logic
       of ``cfg_addr_q``
   * - release
     - 0
     - ``scg_bank_arbiter.sv:34``: ``masked != '0`` stuck at 0 (sector 3,
       port 3)
   * - release
     - 7
     - ``scg_scheduler.sv:189``: ``drops_pending[4]`` stuck at 0 (sector 2)
   * - release
     - 12
     - ``scg_candidate_queue.sv:64``: ``accepted`` stuck at 1 in the entry
       write (sector 2 main queue)
   * - release
     - 23
     - ``scg_threshold_ram.sv:18``: ``write`` stuck at 0 in ``!write``
       (sector 1)
   * - release
     - 109
     - ``scg_gather_engine.sv:160``: ``issue_first`` stuck at 0 as the
       condition of ``first_pending <= remaining`` (sector 3, engine 3)

Tests added
-----------

The chip bench can hold ``clk_a`` low with its edges still counted, and place
a read's 8th ``spi_sclk`` edge half a period before a chosen ``clk_a`` edge, so
that a core request waits for the clock together with a reset end or an
enable.

.. list-table::
   :header-rows: 1

   * - run
     - test
     - scratch mutation that now fails it
   * - ``resets``
     - a ``THR_DATA`` read waits across a held ``clk_a`` while ``rst_n`` ends and
       while ``CONTROL.core_reset`` is cleared, and must be answered in its own
       frame; reads sampled 0 to 6 edges after a rising enable are refused for
       the 4 cycles of the partition reset pulse and taken from the next one
     - 105 (a 5-cycle pulse), and the threshold path released one cycle after
       the partitions (which passes the release bench)
   * - ``stopped_clock``
     - a read refused behind a request that waits for the held clock returns
       the refusal, although the waiting request completes inside its frame
     - 98 (the refused read returned valid 1 with the earlier read's 0x0130)
   * - ``latency_bounds``
     - at ``LATENCY`` 4 every sector holds late heads at the first slots of the
       next window (70 late records), and in every sector a lone record written
       into an empty FIFO two edges before a slot leaves in that slot
     - 22 (``LATE`` rose by 1,077 against 70), 99 and its sector 0 twin (each
       record one slot late)
   * - ``registers`` (ECO 1 copy)
     - two sectors' records enter empty FIFOs at one edge (a fifth candidate at
       cluster path edge 12 and a lone one at edge 10, two edges apart in the
       stream); a read on that edge gives 0 and the next one names the lower
       sector (0x0101, 0x0201)
     - tie logic of ``scg_fifo_peak`` reversed (0x0201, 0x0301)
   * - ``slice_control`` (ECO 1 copy)
     - a ``FIFO_PEAK`` read and a rising enable wait together across a held
       clock; the read, sampled 0, 1 or 2 edges after the enable, gives 0,
       while the same read without the enable gives the last slice's peak
     - the peak cleared one edge after the emptying edge (passes the old bench)

A read exactly at the edge at which a rising enable empties the FIFOs cannot
return its value at the pins. The enable is written in an earlier frame than
the read, so the core samples the request no earlier than the enable. In the
RTL the FIFOs empty two edges after the enable's first sampling edge, and the
read takes its value three edges after the request's, so the earliest read
whose value is seen comes one edge after the emptying edge. The specification
gives no core edge for the enable's effect. The ``resets`` run takes the
request and the enable as crossing by equal synchronizers when it counts four
refused reads.

Results
-------

``sig_rel_bench`` (release, ``--only lock,design,bench``): 18 of 18 items,
all twelve runs pass, 889 s. The twelve runs took 34 s together at one
thread, ``latency_bounds`` the longest at 9.5 s.

``sig_eco1_new`` (ECO 1 copy, ``--only lock,design,bench,mutants``): all
twelve runs pass (18 of 18 items), and the same draw of mutants now gives::

    PASS  mutants      16 of 16 items passed, 3058 s
    all: 96.667 % (at least 85), 29 of 30 caught
    control: 90 % (at least 70), 18 of 20 caught

.. list-table::
   :header-rows: 1

   * - ECO 1 draw
     - ``sig_mut1``
     - ``sig_eco1_new``
   * - all
     - 28 of 30
     - 29 of 30
   * - control logic
     - 15 of 20
     - 18 of 20
   * - 22, 98, 99, 105
     - survived
     - caught by ``latency_bounds``, ``stopped_clock``, ``latency_bounds``,
       ``resets``

The sign-off bench check notes that the twelve runs took 40 s in all on the
loaded machine. At one thread later they took 35 s, ``latency_bounds`` 8 s.

The ECO 2 copy (every patch of ``eco/eco1`` and ``eco/eco2`` in name order)
passes all twelve runs in the simulator.

What stays open
---------------

- ECO 1 survivors 25, 101 and 109, and the five release survivors, change
  nothing that a check at the pins can tell within what the specification
  fixes: 25 moves a ``PROCESSED`` increment by at most 8 edges inside a slice
  end, 101 and 109 change ``cfg_addr`` only while no partition holds a
  request, release survivors 0 and 109 change only the order and delay of
  reads under bank contention, which full slices never have, 12 writes an
  entry that nothing reads, 23 changes the RAM output after a write, which
  nothing registers, and 7 needs 16 pending drops, while the release
  partition can hold at most 12 (two queue heads dropping at once for at most
  8 edges, as the last-row queue holds 4 words, and a few overflows).
- The release configuration's mutant check was not run again on the new
  bench. Its five survivors, made by hand in every instance, pass all twelve
  runs of the new bench in the simulator, except ``issue_first`` stuck in
  every engine, which stalls the partitions in the ``overflow`` run; stuck in
  the drawn engine alone (sector 3, engine 3) it passes.
- A throwaway probe of the scheduler saw at most 2 drops at one edge in the
  chip's ``overflow`` run and the partition's ``drop_stress`` run.
