Oswestry-TM
===========

Oswestry-TM is the per-flow traffic manager of one 400G port, built in ASAP7 at 800 MHz as a top level with four copies of a hardened flow-state slice.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   integration
