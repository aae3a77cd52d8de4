IOWC
====

.. toctree::
   :maxdepth: 2

   specification
   interface
   clocking
   floorplan
   verification
   design_review
   integration
