Density of the chip and its fill
================================

The kit's fill script, run on the whole sealed chip with Activ and GatPoly
left out as the kit's notes advise for large dies, was still in its Metal
step after 15 minutes, and it would have left Activ below its minimum in any
case. We measured the die before any fill (merged shapes over the die area):

.. list-table::
   :header-rows: 1

   * - Layer
     - Chip, fill cells in the rows
     - Chip, decap cells in the rows
     - Partition GDS alone
     - Kit minimum
   * - Activ
     - 30.88%
     - 31.92%
     - 33.47%
     - 35%
   * - GatPoly
     - 14.83%
     - 15.14%
     - 23.73%
     - 15%
   * - Metal1
     - 25.71%
     - not measured
     - 25.36%
     - 35%
   * - Metal2 to Metal5
     - not measured
     - not measured
     - 9 to 17%
     -

Three changes follow from these figures:

* Empty sites get decap cells before detailed routing (Activ 38% and Metal1
  43% of their area, against 28% and 18% for ``sg13g2_fill_8``). The router
  then sees them, and the route stayed at 0 markers with the same wire length.
* Our own Activ and GatPoly fill goes where no cell stands, which is 11.1% of
  the die. A unit of 10 x 12 um holds four 3.4 um Activ squares and one 5 x
  1.4 um GatPoly bar. It adds 3.89% Activ and 0.58% GatPoly to the die, which
  brings the chip to about 35.8% and 15.7%.
* The kit's metal fill runs in two sessions side by side, Metal1 to Metal5 in
  one and the top metals in the other (under a minute).

The partitions' GDS carries no metal fill, so the chip's metal density rests
on the kit's fill over the partitions. The kit's Metal1 to Metal5 fill took
34 minutes on the chip and the top metals under one. Flattening its 167,990
fill instances one by one into the top cell ran past 12 minutes, so the
fill cells' shapes are now moved a layer at a time (33 s).

The final GDS (merged shapes over the die, our own measurement):

.. list-table::
   :header-rows: 1

   * - Layer
     - Density
     - Kit minimum
   * - Activ
     - 35.80%
     - 35%
   * - GatPoly
     - 15.72%
     - 15%
   * - Metal1
     - 39.28%
     - 35%
   * - Metal2
     - 30.74%
     - 35%
   * - Metal3
     - 35.69%
     - 35%
   * - Metal4
     - 36.43%
     - 35%
   * - Metal5
     - 35.29%
     - 35%
   * - TopMetal1
     - 42.53%
     -
   * - TopMetal2
     - 45.71%
     -

Metal2 stays under its minimum. Inside the partitions it is only 13% before
fill, and their Metal2 routing and SRAM pins leave the kit's fill too little
room. Metal2 fill in the partitions' own GDS, or a denser Metal2 fill at the
top, is the next step. Metal3 and Metal5 pass by under 0.7%. The density
deck itself runs in sign-off's drc, and the local 800 um windows are judged
only there.
