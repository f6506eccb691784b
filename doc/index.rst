Dirty-line tracker cluster
==========================

.. toctree::
   :maxdepth: 2

   spec
   interface
   partition
   integration
   floorplan
   budgets
   models
   design_review
   mutants
