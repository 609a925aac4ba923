Bond pad markers in the chip DRC
================================

Every DRC run of the chip closes its drc check with a note of markers that
were not counted. In the third run of ``chip-signoff-whole`` (layout of
commit 18f08c1, reports in ``build/signoff_chip_feed/drc``) it reads::

  note: not counted: 1234 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

All 1,234 markers come from the kit's I/O cells joined to a bond pad in the
way the kit itself joins them. Our placement matches that join exactly, so
the layout does not change.

The rule
--------

Pad.fR is a recommended rule of the kit (SG13G2 Layout Rules, section 6.9 Pad
Dimensions). Metal that leaves a pad must run at least 7 um beyond the dfpad
edge. The kit's deck takes the metal that touches the pad opening outside
dfpad, extends each of its edges on the dfpad boundary 7 um into that metal,
and marks whatever part of the extension is not metal.

Markers
-------

We mapped every marker of ``back.lyrdb`` into the frame of its pad cell, with
the placements of ``6_final.def``. All 1,234 lie in one band, 3 to 7 um inside
the outer edge of the pad cell and 5 to 75 um along it, right behind the pad
pin. Each of the 83 pads carries them, and no marker lies anywhere else.

.. list-table::
   :header-rows: 1

   * - Pad cell
     - Pads
     - Metal2
     - Metal3, Metal4, Metal5, TopMetal1 (each)
     - TopMetal2
     - Per pad
     - Total
   * - ``sg13g2_IOPadIn``
     - 27
     - 3
     - 1
     - 1
     - 8
     - 216
   * - ``sg13g2_IOPadOut30mA``
     - 20
     - 9
     - 1
     - 1
     - 14
     - 280
   * - ``sg13g2_IOPadVdd``
     - 10
     - 24
     - 1
     - 4
     - 32
     - 320
   * - ``sg13g2_IOPadVss``
     - 10
     - 4
     - 1
     - 1
     - 9
     - 90
   * - ``sg13g2_IOPadIOVdd``
     - 8
     - 24
     - 1
     - 4
     - 32
     - 256
   * - ``sg13g2_IOPadIOVss``
     - 8
     - 4
     - 1
     - 1
     - 9
     - 72
   * - All
     - 83
     - 765
     - 83
     - 137
     -
     - 1,234

Cause
-----

The pad pin of every kit pad cell is a tab of 70 x 3 um on Metal2 to
TopMetal2 at the cell's outer edge (``pad``, RECT 5 0 75 3 in the LEF). Behind
the tab the cell leaves a band empty up to 7 um from the edge (8.5 um on
TopMetal2), so each layer leaves the bond pad with 3 um of exit where the
rule asks for 7. Where the cell's own metal crosses that band, the marker is
split: the cell's Metal2 fingers give 3 to 24 pieces, and the three
TopMetal2 strips of the VDD and IOVDD pads give four.

``bondpad_70x70`` covers its 70 x 70 um with dfpad and with Metal2 to
TopMetal2, and the passivation opening is 2.1 um inside. The pad ring stage
places it with ``place_bondpad -offset {5 -70}``, so its inner edge abuts the
tab along the full 70 um. The DEF puts all 83 bond pads at exactly (5, -70) to
(75, 0) in their pad cell's frame, with the pad cell's orientation. The
kit's LibreLane configuration of its I/O library places the same bond pad at
the same offset (5.0, -70.0). The markers therefore do not come from our
offset, orientation or layers.

Test
----

We placed the kit's cells in a small GDS of our own and ran the kit's main
deck (``ihp-sg13g2.drc``) on it, flat and with the recommended rules on as in
the sign-off's run, and also the kit's runner ``run_drc.py`` with its extra
rules. The scripts and reports are in ``build/h_bondpad/study``. Each case
holds one pair of each of the six pad cells above, 300 um apart. The
per-cell counts of the kit join, times the number of pads of each cell, give
the chip's counts on every rule and cell, 1,234 in all. The same comparison
fails, as it should, on the report of the 4 um exit case (36 rows differ).

.. list-table::
   :header-rows: 1

   * - Case (six pairs)
     - Pad.fR
     - Other pad rules, kit runner with its extra rules
   * - Kit join, ``bondpad_70x70`` at (5, -70)
     - 104
     - Pad.d1R 1, Pad.kR 144
   * - Kit join, the kit's own bond pad cell (square, 70 um)
     - 36 (no Metal2)
     - Pad.d1R 1
   * - Bond pad 4 um further out, 70 x 4 um of metal on Metal2 to TopMetal2
       between
     - 0
     - not run
   * - Bond pad 7 um further out, 70 x 7 um of metal between
     - 0
     - Pad.kR 144

We then cut the whole pad ring out of ``build/mariner_scg/6_final.gds``,
which holds the kit's cells in full, as four strips 330 um deep, and ran the
main deck on them. Inside the bond pads and pad cells it found Pad.fR markers
in exactly the numbers that the table predicts for the pads of each strip,
1,234 in all, and no pad rule at any pad-to-pad boundary. Its other markers
inside the pad cells are listed below. All remaining markers sit on the cut
edges of the strips.

.. list-table::
   :header-rows: 1

   * - Strip
     - Pads
     - Pad.fR, predicted and found
     - TV2.a, TV2.b at VDD pads
   * - West
     - 29
     - 357
     - 384, 730
   * - East
     - 33
     - 553
     - 304, 900
   * - South, with the corners
     - 6
     - 123
     - 240, 402
   * - North, with the corners
     - 15
     - 201
     - 144, 534
   * - All
     - 83
     - 1,234
     - 1,072, 2,566

Decision
--------

We keep the kit's join. The markers break a recommended rule that the kit's
pad cells cannot meet when a bond pad's dfpad reaches the cell edge, as it
does for the kit's bond pads, and the sign-off notes them without counting
them. The test shows what would clear them: the
bond pad moved out by at least 4 um, with a bridge of all its metals to the
tab. That would shorten the distance from pad opening to seal ring from
35.7 to 31.7 um (Pad.dR recommends 25), and the bridge would have to enter the
database as wiring of each pad net, so that the GDS still matches the DEF
and LVS still sees the bond pad on its pad. Using the kit's own bond pad cell
would remove the 765 Metal2 markers and every Pad.kR marker, but needs its
GDS and LEF built in the flow. Neither is done.

Also found
----------

These lie inside the pad cells, where the sign-off's black boxes hide them,
and were seen only in the ring strips and the test.

* Each VDD pad feed drops a TopVia2 array onto the pad's TopMetal1 supply
  rail, on top of the pad cell's own TopVia2 array at another pitch. At the
  10 VDD pads, 536 grid vias touch a pad via, and the main deck gives the
  TV2.a and TV2.b markers of the table above. With the touching grid vias
  taken out of a window around ``u_pad_vdd_e0``, TV2.a fell from 72 to 0 and
  TV2.b from 253 to 23. This belongs to the power grid, and is fixed there
  (below).
* ``bondpad_70x70`` has 144 TopVia2 under its opening, which the kit's extra
  rules mark as Pad.kR (recommended) at every bond pad. The pad cell's Activ
  lies 8.1 um from the opening, under the recommended 11.2 um (Pad.d1R).
* ``sg13g2_IOPadOut30mA`` holds 12 Metal1 pin vertices off the 5 nm grid,
  240 on the chip (metal1_pin_Offgrid).
* Supply pads abutting other pads without filler: an IOVDD pad on the left
  of any pad but an output gives Cnt.b markers at the common edge, a VDD pad
  beside a VDD pad gives Cnt.b and TV2.b, and VDD or IOVDD pads abutting each
  other give TV2.b. No pad cell of the chip abuts another (the smallest gap
  is 12 um, filled), and the ring strips show none of these.

Not run
-------

No trial chip was built, since the layout does not change. The kit's extra
rules ran on the test pairs only, not on the ring strips. Two pads
(``u_pad_vdd_e0`` and ``u_pad_vss_e2``) straddle the cuts between strips,
so markers within about a micron of those cuts were not judged.

Grid cuts over the VDD pads
---------------------------

Since commit 1bcf4d2 a supply pad feed that joins the pad's rail on its own
layer (every VDD feed, on TopMetal2) puts no TopVia2 over the pad, since the
pad's own via array already joins its TopMetal1 and TopMetal2 rails there. The
rebuilt chip (``build/h_tv2``, the same DEF as the release run's) has the same
COMPONENTS and NETS sections as before, 744 fewer lines of special wiring, and
no grid cut touching a pad cut (536 before). The four ring strips, cut and run
through the kit's main deck as above:

.. list-table::
   :header-rows: 1

   * - Strip
     - TV2.a before
     - TV2.a after
     - TV2.b before
     - TV2.b after
   * - West
     - 384
     - 0
     - 730
     - 0
   * - East
     - 345
     - 41
     - 900
     - 0
   * - South, with the corners
     - 240
     - 0
     - 402
     - 0
   * - North, with the corners
     - 185
     - 41
     - 534
     - 0

The 41 TV2.a markers left in the east and north strips come with 41 TV2.c and
41 TV2.d markers each, on vias that the strip's cut edge splits, and were
there before too. Every other rule gave the same count as before, Pad.fR
included.
