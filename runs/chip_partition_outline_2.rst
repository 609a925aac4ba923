Chip on the rebuilt partition outline
=====================================

The whole sign-off of the chip started at 19:26 on the layout for the
2,216.64 um partition. One minute later the partition flow wrote a rebuilt
partition (2,155.68 x 669.06 um, chains ending on their last flop) with a new
LEF, GDS and timing views in the same place, which the chip's sign-off reads
for its macro. The run was stopped, because it would have judged the old
layout against the new views. Before that it had passed::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    13 of 13 items passed
    PASS  placement    3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed

The chip floorplan picked up the new abstract without a change of script.
The die shrank by 61 um in width:

.. list-table::
   :header-rows: 1

   * - Figure
     - 2,216.64 um partition
     - 2,155.68 um partition
   * - Die
     - 3,477 x 3,702 um
     - 3,416 x 3,702 um
   * - Top cells, area
     - 19,833, 526,051 um2
     - 19,819, 525,675 um2
   * - Setup, hold, slow corner, mode A (own extraction)
     - 1.80 ns, 0.24 ns
     - 1.38 ns, 0.23 ns
   * - Hold, fast corner
     - 0.06 ns
     - 0.06 ns
   * - Router markers
     - 0
     - 0
   * - Top register clock arrivals (1 to 99 %)
     - 4.73 to 4.85 ns
     - 5.11 to 5.19 ns

The routed netlist is again proved equal to the RTL. The GDS with its fill
and the whole sign-off on this layout had not finished when this record was
written.
