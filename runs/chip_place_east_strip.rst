East strip width and placement of the record FIFOs
==================================================

The first placement (timing-driven, east strip 250 um, ideal clocks) missed
by 3.18 ns. One record FIFO sat in the west strip and half the framer's flops
with it, so the read paths crossed the die::

    u_merge.g_sector[1]   west 643, north 527, east 1
    u_framer              west 64, east 61

Fencing the FIFO and framer flops into the east strip with an inclusive
region failed: the placer kept their logic outside the fence, the wire
estimate rose from 1.7 to 15.8 m and the worst slack to -21.7 ns. The fence
was dropped.

Plain placement without timing weights kept three FIFOs in the strip but put
1,234 cells of sector 0's FIFO into the north margin, where its read path
missed by 9.95 ns. The strip holds 730,000 um2 at 250 um, and the FIFOs,
framer and their buffers take about 360,000 um2, which at the placement
density of 0.55 and with the routability inflation does not fit. We widened
the strip to 330 um, after which all four FIFOs (1,307 cells each) stay in the
strip.

Two further placement changes came from the paths of the same runs:

* The core reset crossed the die as a chain of 26 buffers to the transmit
  divider's falling-edge flop, which has half a cycle for recovery
  (-2.35 ns). The core reset synchronizer now sits beside that flop.
* The scan inputs are receive data pins. A chain that started on a core flop
  gave an 8.3 ns crossing bound from a 7.5 ns input delay (-3.07 ns). Every
  chain now opens with receive flops.

.. list-table::
   :header-rows: 1

   * - Run
     - East strip
     - WNS (ns)
     - TNS (ns)
   * - chip_place_1, timing-driven
     - 250 um
     - -3.18
     - -239.4
   * - chip_place_2, fenced flops
     - 250 um
     - -21.70
     - -2,859
   * - chip_place_3, plain
     - 250 um
     - -9.95
     - -626.3
   * - chip_place_4, plain, timing repair
     - 330 um
     - -0.88
     - -11.2

All figures are at placement with ideal clocks. What still misses at
chip_place_4 are the paths from ``rx_data[11:0]`` to the partitions'
``scan_in`` pins (``chip_signoff_slack``).
