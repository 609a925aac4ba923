Mariner-SCG
===========

Mariner-SCG is a seed cluster gatherer for the stage-1 crate of an endcap
calorimeter trigger, built in IHP SG13G2 as a pad ring around four hardened
``scg_sector`` partitions and top logic. These notes describe the design and
how it is checked.

.. toctree::
   :maxdepth: 1

   specification
   interface
   design_review

- The specification gives the formats, the behaviour of the partition and the
  chip, the register map and the latency bounds.
- The interface note lists what is seen at the pins and the partition ports,
  with the outcome wherever requests meet.
- The design review keeps the findings of the plan's reviews, their fixes and
  the tests that cover them.

The chip floorplan notes (*Chip floorplan of mariner_scg*) are kept with the
floorplan scripts in ``flow/mariner_scg/``.
