Facade-DMAC
===========

Facade-DMAC is a delta-encoded sparse-input INT8 MAC array on ASAP7, built
as a top level with four hardened tiles.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
