Density of the chip GDS
=======================

The chip GDS built with the kit's metal fill failed five of the kit's
density rules. Inside the four partitions, whose GDS carries no fill, Metal2
to Metal5 stayed far below the window minimum, and Metal2 also missed its
global minimum. Our own metal fill now replaces the kit's for Metal1 to
Metal5 and fills the partitions from the top. Every density rule passes, and
the metal fill takes a seventh of the kit's time.

Both GDS files below come from the same chip layout, routed at 23:29 on
2026-12-20 (``build/mariner_scg/6_final.def`` of that time):

* before: ``build/mariner_scg/6_final.gds`` as built at 23:59 with the kit's
  fill script for Metal1 to Metal5
* after: the same layout's sealed GDS taken through the GDS rules of commits
  1fd1897 (metal fill) and a4360f4 (second GatPoly bar), on a copy in
  ``build/density/mk2``

The partition's GDS (``build/scg_sector/6_final.gds``) is unchanged, and so
are the netlist, DEF, LEF and Liberty.

Rules of the density deck
-------------------------

The kit's density deck takes the seal ring boundary, which here is the whole
die, as the chip area. Its windows are 800 x 800 um, stepped by 400 um, with
one more row and column flush with the die's top and right edges.

.. list-table::
   :header-rows: 1

   * - Rules
     - Layer and area
     - Limits
   * - AFil.g, AFil.g1
     - Activ, die
     - 35 to 55%
   * - AFil.g2, AFil.g3
     - Activ, every window
     - 25 to 65%
   * - GFil.g
     - GatPoly, die
     - at least 15%
   * - M1.j, M1.k, M2.j to M5.k
     - Metal1 to Metal5, die
     - 35 to 60%
   * - M1Fil.h, M1Fil.k to M5Fil.h, M5Fil.k
     - Metal1 to Metal5 with fill, every window
     - 25 to 75%
   * - TM1.c, TM1.d, TM2.c, TM2.d
     - TopMetal1 and TopMetal2, die
     - 25 to 70%
   * - LBE.i
     - LBE, die
     - at most 20%
   * - Slt.i_M1 to Slt.i_TM2
     - slits in drawn metal plates over 35 x 35 um
     - at least 6%

Cause
-----

The deck on the before GDS (26 minutes on 4 threads)::

    Violated rules are : {'M2.j', 'M4Fil.h', 'M2Fil.h', 'M3Fil.h', 'M5Fil.h'}
    Metal2     Density % = 30.36%  [Min = 35.00%,  Max = 60.00%]

Every failing window lies over a partition. Inside a partition, between its
SRAMs, Metal2 is only 7.7% drawn, yet its free area comes mostly as channels
one to three microns wide between wires and via pads. The kit's fill places
fixed squares on one grid and so found room for few of them there. The pad
cells, 21% of the die, carry 26% Metal2 and take no fill.

Fix
---

``flow/mariner_scg/metal_fill.py`` takes, on each metal layer, the area that
lies 0.42 um clear of every shape of that layer, outside the pad cells and
inside the seal ring. It keeps the parts at least 1 um wide and cuts them on a
4.6 um grid, so that no fill shape is over 5 um. The cuts are 0.42 um wide on
Metal2, which needs the most fill, and 1.2 um on the other layers, to hold
them near 50%. The SRAMs block their whole outline on the layers they use
(Metal1 to Metal4). Pieces that come closer than 0.42 um where two obstacles
meet at a corner are left out. The die is filled in 18 bands on four
processes.

Each unit of our own device fill now holds a second GatPoly bar, so GatPoly
moves further from its minimum.

Results
-------

The deck's figures for the die, with the lowest and highest window of our
own window measurement, which reproduces the deck's worst windows to 0.01%.

.. list-table::
   :header-rows: 1

   * - Layer
     - Die, before
     - Die, after
     - Windows, before
     - Windows, after
   * - Activ
     - 35.79%
     - 35.79%
     - pass
     - 32.9 to 41.3%
   * - GatPoly
     - 15.51%
     - 15.90%
     -
     -
   * - Metal1
     - 39.56%
     - 44.31%
     - pass
     - 40.4 to 49.8%
   * - Metal2
     - 30.36% (fails M2.j)
     - 47.99%
     - 30 fail M2Fil.h, lowest 13.21%
     - 44.3 to 55.4%
   * - Metal3
     - 35.75%
     - 48.15%
     - 27 fail M3Fil.h, lowest 13.92%
     - 33.6 to 60.1%
   * - Metal4
     - 36.30%
     - 51.35%
     - 23 fail M4Fil.h, lowest 15.35%
     - 41.7 to 60.6%
   * - Metal5
     - 35.19%
     - 53.34%
     - 30 fail M5Fil.h, lowest 14.48%
     - 40.9 to 62.3%
   * - TopMetal1
     - 42.59%
     - 42.59%
     -
     -
   * - TopMetal2
     - 45.75%
     - 45.75%
     -
     -

The deck on the after GDS (25 minutes on 4 threads) reports no marker::

    Metal2     Density % = 47.99%  [Min = 35.00%,  Max = 60.00%]
    KLayout DRC Check Passed: No DRC violations detected in the layout.

The fill itself was checked against the kit's rules:

* The kit's main deck, tables metalnfiller, activfiller and gatpolyfiller,
  on the whole after GDS (5.6 minutes): no violation.
* The width, spacing and TRANS rules of fill from the kit's extra rules
  (MnFil.a1, MnFil.b, MnFil.d, AFil.a1, AFil.b, GFil.b, GFil.c), repeated in
  a script of our own on the whole after GDS: no violation. The extra rules
  themselves ran only on the clips below, since on the whole chip they take
  over an hour on one core.
* The kit's main deck and extra rules on four 300 x 300 um clips (a
  partition with an SRAM edge, the die corner with the seal ring and corner
  pad, the core edge with a channel between partitions, and the top logic):
  no fill marker away from the clip edges. In the top logic clip the drawn
  metal markers were the same with and without fill.

Run time
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Before
     - After
   * - Activ and GatPoly fill
     - 1 to 2 min
     - 1 to 2 min
   * - Metal1 to Metal5 fill
     - 25 min (34 on the earlier layout)
     - 3.6 min on 4 processes
   * - Top metal fill and flattening
     - under 1 min
     - under 1 min
   * - Sealed GDS to final GDS
     - 26 min
     - 6.8 min

The after times were taken with the machine's load at 10 to 12. The second
GatPoly bar leaves the device fill's time unchanged (1.9 and 2.2 minutes on
the same load). The final GDS grows from 197 to 239 MB.

Open
----

* The chip's whole sign-off, drc and lvs included, has not run on a GDS from
  these rules. Its drc runs the density deck and the extra rules on the
  whole chip.
* Over the partitions the fill lies in the chip's top cell, 0.42 um from
  their wires on Metal2, so their own GDS and sign-off stay as they are.
