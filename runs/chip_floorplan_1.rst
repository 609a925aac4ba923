Chip floorplan on the partition's own outline
=============================================

The partition flow wrote its abstract at 2,216.64 x 669.06 um, against the
plan's 1,920 x 660 um, so the chip floorplan was derived again from that LEF.
The die grew from 3,101 x 3,664 um to 3,398 x 3,702 um with the 250 um east
strip, and to 3,477 x 3,702 um once the strip was widened to 330 um (see
``chip_place_east_strip``). Channels are 37.80 um, the north margin 102.06 um
and the south margin 26.46 um.

The core ring used to reach the supply pads only over straps that
``add_pdn_ring -connect_to_pads`` dropped at regular places along the pad
ring's rails, mostly on I/O fillers and signal pads. The IR analysis feeds a
net only at pins on a pad, and it does not follow the metal inside a filler,
so none of that current path would have counted. The grid stage now draws a
strap from each of the 20 core supply pads' own rail segment to the ring of
its net and leaves the pad ring's rails alone::

    pad feeds: 27 straps
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Seven pads have their strap cut in two around another net's TopMetal2 strap.
The first routed run showed where these straps met the grid's own vias and
the pads' obstructions (``chip_route_pad_feeds``).

DR-4 (bond pads missing from the ring plan) is covered by this floorplan run
and by ``make chip-check``, which holds the placed chip to the pad sides, the
83 bond pads, the strip widths, the channels and the routing layers::

    ok    83 bond pads for 83 pad cells
    ok    west strip 150.24 um (target 150)
    ok    east strip 329.76 um (target 330)
    ok    channel u_sector1-u_sector0 37.80 um
    ok    17006 top cells, none in a channel or over a partition
    FAIL  partition utilization 50.9% (cells and macros 742703 um2 over core 1459957 um2), target 52%

The one failure is the partition's own utilization, read from its routed DEF.
The static IR drop of the chip has not been run yet.
