Syenite-SRF
===========

The speculative-read front end of a CXL Type-3 memory expander, eight
hardened slices under one top in ASAP7 at 800 MHz.

.. toctree::
   :maxdepth: 2

   spec
   interface
   design_review
   integration
   line_map
   verification
   model
   flow
   flow_top
   flat_timing
   checks
   release
