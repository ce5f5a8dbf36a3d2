Conflict detection unit
=======================

.. toctree::
   :maxdepth: 2

   interface
   specification
   protocol_model
   design_review
   integration
