sector-signoff
==============

Sign-off ran on the routed layout of commit f02f38c, first as a quick run of ``slack`` and
``electrical`` and then as one whole run. A second quick run checked the layout rebuilt after the
fix below.

Quick run
---------

Electrical passes on every item (slew, capacitance, fanout, port buffers). Slack fails only on
the three ``scan_out`` paths, in every mode and corner::

  fail output_setup/shift/slow_1p08V_125C: -5.7145 ns (at least 0), scan_lockup_2/Q to scan_out[2]
  fail output_setup/func_b/slow_1p08V_125C: -2.1395 ns (at least 0), scan_lockup_2/Q to scan_out[2]
  fail output_setup/func_a/slow_1p08V_125C: -1.5978 ns (at least 0), scan_lockup_2/Q to scan_out[2]

==========================  ==========  ==========  ==========
Figure                      func_a      func_b      shift
==========================  ==========  ==========  ==========
Setup WNS, slow             -1.598 ns   -2.139 ns   -5.714 ns
Hold WNS, slow              0.258 ns    0.258 ns    0.337 ns
Hold WNS, fast              0.077 ns    0.077 ns    0.115 ns
==========================  ==========  ==========  ==========

Apart from ``scan_out``, the worst setup path is the recovery check from ``core_rst_n`` to
``u_record_out.rec_valid`` with 0.862 ns in ``func_a`` at the slow corner. The lockup latch
launches on the falling edge against an output budget on the rising edge
(``runs/sector-scan-chains.rst``), which the constraints must change.

Whole run
---------

The whole run took 96 minutes with 6 cores, most of it in the extra DRC rules and the gate-level
benches. Every check below passed all of its own items and failed only because its row in the
pending list no longer has anything to hold: size, antenna, placement, equiv, grid, crossings,
electrical, corners, routing, exceptions, constrained, clocks, sdc, macros, rtl, lvs and drc. DRC
found no marker in the main and extra rules (density is left to the chip), and LVS found no open,
short, port or device fault, with the SRAMs as black boxes.

These failed on their own items:

===========  ==========================================================================
Check        Failing item and cause
===========  ==========================================================================
structure    the three lockup latches are not listed under ``[[allow]]`` as latches
parasitics   46 bus-bit input nets (``cell_data[0]`` and others) partly annotated: the
             input diodes were named with brackets, which SPEF reads as a bus index
slack        the three ``scan_out`` paths, as in the quick run
bench        7 of 8 runs on the RTL miss the per-candidate cluster path bound by one edge
             (12 against 11 for the third of five candidates released by word 511)
gatesim      the same bench misses on the synthesized and routed netlists
coverage     not measured, since the workload run fails
mutants      not judged, since the bench fails on the RTL
power, ir    not measured, since the workload fails on the routed netlist
===========  ==========================================================================

The diode names were fixed in the global route stage (commit 7608f35), which the flow reruns in
about a minute, so no ECO on the routed database was needed. The rebuilt layout has 30,180 cells
and 0 router violations.

Second quick run
----------------

On the rebuilt layout, ``parasitics``, ``routing``, ``antenna`` and ``electrical`` pass on every
item of their own, and ``slack`` again fails only on ``scan_out`` (-5.726 ns in ``shift``, -2.151 ns
in ``func_b``, -1.609 ns in ``func_a``, at the slow corner). The worst hold slack is 0.077 ns at the
fast corner. The rebuilt layout was routed again from the global route stage, so its wires
differ from the checked one. Sign-off's LVS passed on its GDS (11 of 11 items). Sign-off's DRC was
not run on it again. The kit's own deck, run directly with its main rules and without density,
found 256 ``metal1_pin_Offgrid`` markers, all inside the kit's ``RM_IHPSG13_1P_512x16_c2_bm_bist``
layout, which sign-off checks only at its pins, and nothing in the partition's own cells and wires.

Layout of the current RTL
-------------------------

The scheduler fix of the RTL (commit 9f11354) changed the netlist to 26,317 synthesized cells,
and the flow rebuilt the partition from synthesis on a 2,211.84 um core. The routed layout has
30,494 cells (30,180 before), 0 router violations and no overflow, and proves equal to the
RTL with ``scan_en`` at 0. A quick sign-off run (``slack``, ``electrical``, ``parasitics``) gave:

==============================  ==========  ==========  ==========
Figure                          func_a      func_b      shift
==============================  ==========  ==========  ==========
Setup WNS, slow (``scan_out``)  -1.651 ns   -2.193 ns   -5.768 ns
Worst hold, any corner          0.064 ns at the fast corner
Recovery, ``core_rst_n``        1.043 ns
==============================  ==========  ==========  ==========

Electrical passes, and parasitics passes on every item of its own. The tree measures 1.656 to
1.795 ns of insertion and 0.139 ns of skew over registers and SRAM pins at the slow corner.
The whole run and DRC were not repeated on this layout.

Open items
----------

- ``scan_out`` needs a budget against the falling edge in the partition constraints.
- The lockup latches need a latch entry under ``[[allow]]`` in the sign-off configuration.
- The stale pending rows listed above need to be removed.
- The cluster path bound in the RTL bench, which also keeps power, IR drop, coverage and mutants
  from being measured.
