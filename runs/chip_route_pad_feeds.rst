Router markers at the supply pad straps
=======================================

The first detailed route of the chip left 3,921 markers, all on the supply
pad straps and none on a signal net::

    Violations left: 3073 Cut Spacing on TopVia2, 832 Cut Short on TopVia2,
    14 Short on TopMetal2, 2 Metal Spacing on TopMetal2.

* The cuts sat on top of the grid's own via arrays where a strap crossed the
  ring next to a core strap or a ring corner. Cuts now keep 3 um from every
  via that the grid already has on the strap's net.
* A VDD strap started at the edge of the pad's TopMetal1 rail, 1.5 um
  outside its TopMetal2 rail, and the pad's LEF obstructs all of TopMetal2 up
  to that rail. A strap now starts on a rail of its own layer when the pad
  has one.
* Two straps ended 1.1 to 1.9 um from a strap of their own net. A strap now
  also keeps the 3 um clearance from shapes of its own net that it does not
  overlap.

.. list-table::
   :header-rows: 1

   * - Run
     - Markers
   * - First route
     - 3,921
   * - Cuts clear of grid vias, strap on its own layer's rail
     - 2
   * - Same-net gaps joined (this put one strap over a pad obstruction)
     - 1
   * - Same-net gaps kept at 3 um
     - 0

Signal routing had no marker in any of these runs (1.70 m of wire, 177,164
vias, Metal2 to Metal5). The DRC deck has not been run on the chip.
