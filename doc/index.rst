Reflection profiler
===================

.. toctree::
   :maxdepth: 2

   specification
   interface
   units
   integration
   design_review
