chip-bench-eco2
===============

The chip testbench of release 1.2 is ``tb/mariner_scg_tb.sv`` with
``eco/eco1/2_tb.patch`` and ``eco/eco2/2_top_tb.patch``. Its model of the
merge and framer replays every record that the partition drop schedule lets
out, and the ``overflow`` run checks each window, record and counter against
it. We ran the twelve sign-off runs, with seed 1, on three copies:

- the ECO 1 copy (release 1.1 RTL), to see which checks tell release 1.1 from
  1.2,
- the ECO 2 copy (every patch of ``eco/eco1`` and ``eco/eco2``, as committed
  with this record),
- the ECO 2 copy with one line of the SPI read decode changed as described
  below, in a scratch folder only, to see what that fault hides.

Each copy was built once by Verilator without optimization, and all twelve
runs came from that build. Together they simulate 4,092 us.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - ECO 1 copy
     - ECO 2 copy
     - ECO 2 copy, read decode widened
   * - workload, mode_b, clock_switch, resets, latency_bounds,
       worst_contention, rx_phase, slice_control
     - pass
     - fail, ``SKIPS`` reads only
     - pass
   * - registers
     - fail: ``ID`` 0x5C62, 0x10 answered during a fill
     - fail, ``SKIPS`` reads only
     - pass
   * - spi_frames, stopped_clock
     - fail: ``ID`` 0x5C62
     - fail, ``SKIPS`` reads only
     - pass
   * - overflow
     - fail, see the table below
     - fail, ``SKIPS`` reads only
     - pass

Read of SKIPS
-------------

The patched ``scg_spi`` counts 0x10 as a core address for the flags of a read
frame, but its request decode still stops at 0x0F::

  assign read_core = !shift_in[7] && shift_in[6:4] == 3'd0 && shift_in[3:0] >= 4'd3;
  assign core_address = (address[6:4] == 3'd0 && address[3:0] >= 4'd3) || address == 7'h10;

A read of 0x10 therefore makes no request at edge 8, and edge 16 finds it
unanswered. Every read frame of 0x10 returns the flag byte 0x02 (valid 0,
busy 1) and data 0, and ``STATUS.refused`` stays 0 (``STATUS`` 0x0009 after a
read of ``SKIPS`` during a fill). Every run reads ``SKIPS`` with the other
counters, so every run fails on it, and no other error is reported on the ECO 2
copy. With ``read_core`` also taking 0x10 in the scratch copy, all twelve runs
pass. The top RTL patch took 0x10 into the read decode in 1fd23c1.

Counts in the overflow run
--------------------------

The model and the ECO 2 copy agree on every count but ``SKIPS``, which the
fault above hides. The scratch copy reads 4 and 3 where the model gives them.
The ECO 1 copy shows where release 1.1 differs.

.. list-table::
   :header-rows: 1

   * - segment
     - count
     - model
     - ECO 2 copy
     - ECO 1 copy
   * - drops (L = 96)
     - ``DROPS``
     - 471
     - 471
     - 151
   * - short and long slices (L = 120)
     - ``DROPS``
     - 24
     - 24
     - 0
   * - short slices (L = 64)
     - windows, ``SKIPS``
     - 11, 4
     - 11, (0)
     - 14, 0
   * -
     - ``RECORDS``, ``LATE``, ``DROPS``
     - 1,034, 54, 6
     - 1,034, 54, 6
     - 626, 464, 1
   * - dead heads (L = 4)
     - ``RECORDS``, ``LATE``
     - 27, 34
     - 27, 34
     - 31, 30
   * - skipped starts (L = 1,022)
     - windows, ``SKIPS``, ``RECORDS``, ``LATE``
     - 2, 3, 8, 4
     - 2, (0), 8, 4
     - 4, 0, 12, 0

On the ECO 1 copy the short-slice segment loses 408 records. Sectors 1 and 3
miss an odd number of the slices of one to three words, so their halves no
longer follow the chip's slice numbers, and release 1.1 tags their later
records with the wrong slice and drops them as late, those of the full slices
at the end included. It also
gives windows to starts that release 1.2 skips, opens a window between the two
words of a slot that carried a record, and drops the records that leave
between the chip's and the partition's start of slice n + 2 as late instead of
sending them.

Sign-off bench check
--------------------

With the RTL of 1fd23c1 and the testbench patch of b892674, the bench check of
``signoff/mariner_scg_eco2.toml`` (run ``sig_eco2_bench``, ``--only
design,bench``) passed all twelve runs in 32 s of run time, 7.6 s of it in
``overflow`` (847 us simulated). Its one failing item was the pending row of
the SKIPS fault, which nothing failed under any more, and the row is removed.
The figures are those of release 1.1 (``bench_mcells_per_s`` 120,
``bench_latency_cycles_a`` and ``_b`` 312, ``bench_overflow_records_at_1022``
248). The overflow run's chip counts are those of the model in the table
above, with ``SKIPS`` 4 and 3.

Later runs
----------

The chip bench of 8eed572 and the ECO 1 patch of 4e76077 added tests to the
base, and 2eab28a took the full slice before the 2,047-word slice out of the
short-slice plan. On 2eab28a the bench check (run ``sig_eco2_bench3``) passed
all twelve runs again, with 4,747 us simulated, 813 us of it in ``overflow``.
The short-slice segment then gives 10 windows, ``SKIPS`` 4, ``RECORDS`` 712,
``LATE`` 54 and ``DROPS`` 8, each equal to the model, and the other segments
give the counts of the table above.

The check noted that the runs took 52 s in all, against its 40 s. The same
runs took 42 s in ``sig_eco2_bench2`` (0ef4e70, 4,781 us) on a less loaded
machine, and 4,178 us took 32 s in ``sig_eco2_bench``. Release 1.1's runs
simulate 3,722 us. Of the 1,025 us added since, ``overflow`` brings 339 and the
base bench's new tests 686.

Not run
-------

Coverage, mutants and the netlist runs were not run on these copies.
