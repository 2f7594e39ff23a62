Congleton-TMU
=============

Congleton-TMU is the tag-matching unit of a 400 Gb/s HPC NIC, built in ASAP7 at 937.5 MHz as one top level with four hardened engines.

.. toctree::
   :maxdepth: 2

   spec
   interface
   engine
   protocol
   constraints
   floorplan
   verification
   integration
   eco
   design_review
