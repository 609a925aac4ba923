Mariner-SCG
===========

Mariner-SCG is a seed cluster gatherer for the stage-1 crate of an endcap
calorimeter trigger, built in IHP SG13G2 as a pad ring around four hardened
``scg_sector`` partitions and top logic. These notes describe the design, how
it is built and checked, and how it is placed on a board and in a system.

.. toctree::
   :maxdepth: 1

   specification
   interface
   floorplan
   design_review
   checks
   integration
   pinout

- The specification gives the formats, the behaviour of the partition and the
  chip, the register map and the latency bounds.
- The interface note lists what is seen at the pins and the partition ports,
  with the outcome wherever requests meet.
- The floorplan note derives the outline, strips, channels, pad ring, macro
  placement, pin edges and grids of both levels, and the clock trees with
  their budgets and measured skew and insertion.
- The design review keeps the findings of the plan's reviews, their fixes and
  the tests that cover them.
- The checks note describes our own netlist simulations and flat timing.
- The integration notes cover the board's side of the pins, the reset, enable
  and clock switch sequences, test access, power, the partition abstract and
  the hand-off views.
- The pinout lists every pad and its bond pad. It is generated from the routed
  layout by ``scripts/pinout.py``.
