dschubba-mig
============

dschubba-mig is the page-migration engine of a four-host CXL memory expander,
built in ASAP7 at 1.0 GHz as four placements of one port partition under one
top.

.. toctree::
   :maxdepth: 2

   specification
   protocol_models
   interface
   integration
   design_review
