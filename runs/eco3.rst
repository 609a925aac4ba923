eco3
====

ECO 3 mends two faults of the release 1.2 top on the routed ECO 2 chip. The
RTL change is ``eco/eco3/1_top_rtl.patch`` and the bench change
``eco/eco3/2_top_tb.patch``; the stage is ``flow/mariner_scg/eco3.tcl``.

Faults
------

A core reset (``CONTROL.core_reset``) clears the partitions and the core
domain asynchronously, at any point of the core cycle. ``scg_regs``, which
only ``rst_n`` resets, read three such signals straight into several
registers each:

- ``sector_reset_n_q`` into ``state_q``, ``acknowledge_q``,
  ``response_refused_q`` and ``cfg_req_q`` in the ``DECODE`` and ``ACCESS``
  states,
- the partitions' ``cfg_ack`` into the same registers, ``waiting_q``,
  ``response_data_q`` and ``threshold_address_q``,
- ``running_q`` into the nine counters, and the core domain's event outputs
  into the counters' event registers. Counter and ``FIFO_PEAK`` reads took
  ``counter_q`` or the peak register of ``scg_fifo_peak`` (core reset domain)
  into ``response_data_q``.

When the reset reaches those registers at different times before one core
edge, they take inconsistent next states: a fill cut by a core reset can end
in ``DONE`` with no acknowledge (``STATUS.busy`` stuck until ``rst_n``) or
be reported complete without ``STATUS.refused``. A zero-delay simulation
cannot show it, since there every register sees the reset at once.

Separately, ``scg_spi`` flagged ``busy`` with ``pending`` on reads of ``ID``,
``CONTROL``, ``STATUS`` and the unmapped addresses, so during a fill or with
a core request pending their flag byte was 0x03, not 0x01.

Mend
----

- ``mariner_scg`` keeps a copy of the partitions' reset state,
  ``sectors_ready_q``, in the ``rst_n`` domain. It takes the same next value
  as ``sector_reset_n_q`` and ``core_reset_n`` as data, so the enable pulse
  reaches the sequencer at the same edge as before and a core reset one edge
  after the partitions, at the same edge in every sequencer register.
- ``scg_regs`` captures ``cfg_ack`` in ``cfg_ack_q`` (one register a
  partition, one edge later) and ``logic_reset_n`` in ``core_ready_q``.
- The counters and their event registers move into the core reset domain
  (``logic_reset_n``), so ``running_q`` only feeds the SPI status
  synchronizer. A counter, ``SKIPS`` or ``FIFO_PEAK`` read still takes its
  value at the fourth core edge, is acknowledged two edges later, and
  returns 0 if ``core_ready_q`` shows the core reset by then.
- ``scg_spi`` sets ``flag_busy`` to 0 for the addresses it answers itself.

Tests
-----

The bench patch adds, in ``+test=spi_frames``, reads of ``STATUS``, ``ID``,
``CONTROL``, 0x11 and 0x7F during a fill that require the flag byte 0x01, in
``+test=stopped_clock`` the same for ``STATUS``, ``ID`` and ``CONTROL`` with a
core request pending, and in ``+test=resets`` 16 fills cut by a core reset
whose 24th ``spi_sclk`` edge falls at points spread over one core cycle.
Each cut must end refused, with ``THR_ADDR`` kept, ``STATUS.busy`` clear,
``LATENCY`` readable during the reset and a ``THR_DATA`` write and read
working after it.

On the release 1.2 RTL with the new bench (``signoff run --only
lock,design,bench`` on a copy of the ECO 3 configuration, run
``eco3-bench-old``), ``spi_frames`` and ``stopped_clock`` fail::

  fail run/test=spi_frames: ERROR 72897.123 ns: STATUS during a fill: read of 0x02 returned flag byte 03, expected 01
  fail run/test=stopped_clock: ERROR 35201.123 ns: STATUS with a core request pending: read of 0x02 returned flag byte 03, expected 01

``resets`` passes there, as it must in a zero-delay simulation. The cut fills
are therefore also run on the chip's gate netlist with delays on the core
reset's branches (``make check-reset-cut``, ``doc/checks.rst``). On the
ECO 3 RTL the bench passes all 12 runs (run ``eco3-bench``, 18 of 18 items).

Core reset cut on the netlist, 4 seeds of pin delays up to 1.0 ns, 128 cut
points each, partitions as the ECO 2 RTL (runs ``reset-cut-*``, 4 threads):

======================== ============= ==================== ======
netlist                  delayed pins  result               time
======================== ============= ==================== ======
ECO 2 routed             7,204         68 of 512 cuts fail  725 s
ECO 2 synthesized        6,527         68 of 512 cuts fail  375 s
ECO 3 synthesized        6,956         512 pass             399 s
ECO 3 routed             7,850         512 pass             745 s
ECO 2 routed, delays 0   7,204         128 pass             130 s
ECO 3 routed, delays 0   7,850         128 pass             179 s
======================== ============= ==================== ======

Every failing cut on ECO 2 ended refused with ``STATUS.busy`` clear, but the
next ``THR_DATA`` read came back ``valid`` 0 and ``busy`` 1. In both ECO 2
netlists ``sector_reset_n_q`` reaches ``state_q``, ``acknowledge_q`` and
``response_refused_q`` through one branch and ``cfg_req_q`` through
another, so when the reset fell between their arrivals the fill ended
refused with ``cfg_req_q`` still high. The partitions restarted the fill as
they left reset and then waited for the request to drop, and the next
threshold access hung until ``rst_n``. No cut gave the hang in ``DONE`` or
the fill reported complete, because ``state_q`` and ``acknowledge_q`` share
their branch in these netlists. The failing leads lay from 0.107 to
0.982 ns before the core edge on the routed netlist, over three of the four
seeds (seed 1 alone failed 2 cuts in an 18 ps window).

Stage
-----

Run ``eco3-chip-1`` (commit e9bf166). The cone comparison with ECO 2's
synthesis gives 415 changed endpoints and 8 new registers, 1,216 cone
gates. The stage on the ECO 2 DEF (af493d29) takes 1,224 cells from the
patch, sweeps 1,589 gates, puts the new loads of 31 start registers behind
buffers of their own, adds 280 repair cells and 4 after routing, and grows 2
start cells. No start cell moved; the router reports 0 violations and the
antenna check 0. The DEF's md5 is 48b5b5a7.

Sign-off groups of that build (``--only
slack,clocks,electrical,parasitics,frozen,goals``, run ``eco3-chip-1``):

======================= ========= ========= =============
figure                  ECO 2     ECO 3     goal or limit
======================= ========= ========= =============
setup, mode A slow      +0.237 ns +0.288 ns 0
hold, fast              +0.096 ns +0.096 ns 0
flat setup, mode A      +0.021 ns +0.062 ns 0
flat hold               +0.064 ns +0.064 ns 0
flat core skew          0.348 ns  0.361 ns  0.7 ns
cells added             9,135     1,541     2,500
cells removed           6,577     1,589     1,900
cells resized, moved    4, 0      2, 0      10, 0
nets rerouted           23,023    4,067     5,000
======================= ========= ========= =============

The goals check failed only on the two figures that come from the bench and
size checks, which that run left out. The netlist checks (``make
eco3-checks``: reset, clock switch at ID 0x5C63, the stricter scan check)
pass on the routed netlist.

Mutants
-------

``signoff run signoff/mariner_scg_eco3.toml --only mutants`` (run
``eco3-mutants``, 3,217 s): 17 of 17 items pass. Four mutants survive:

- ``test_mode_in`` stuck at 0 at ``u_test_mux_frame_reset`` and inverted at
  ``u_sector3``. No bench run enters test mode; the scan shift is the
  netlist check's.
- In ``scg_regs``, the ``DECODE`` case match and the ``THR_FILL`` read
  condition stuck at 1 in the logic of ``cfg_addr_q``. They change
  ``cfg_addr`` while no partition holds a request, which no port shows, as in
  ECO 1's draw.

None has a better test yet.

Whole sign-off
--------------

``signoff run signoff/mariner_scg_eco3.toml --record -j 6`` on the build of
run ``eco3-chip-1``, after the partition ECO's release sign-off in the same
build folder, from 19:04 (run ``eco3-whole``)::

  PASS  equiv        6 of 6 items passed, 5627 s
  PASS  lvs          24 of 24 items passed, 9807 s
  PASS  slack        72 of 72 items passed, 9914 s
  PASS  power        6 of 6 items passed, 13066 s
  PASS  mutants      17 of 17 items passed, 13168 s
  PASS  drc          3 of 3 items passed, 13340 s
  PASS  ir           2 of 2 items passed, 13556 s
  SIGNOFF PASS mariner_scg_eco3: 31 passed; not applicable: rebuilt, faults, record

Setup +0.288 ns, hold +0.096 ns, 97.32 mW, IR drop 0.25% (VDD). The run
recorded its figures in ``runs/signoff.csv``. It was not a release run
(``--release``), and not part of one ``make signoff``.
