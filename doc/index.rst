Dirty-line tracker cluster
==========================

.. toctree::
   :maxdepth: 2

   spec
   interface
   partition
   integration
   floorplan
   flow
   budgets
   models
   design_review
   mutants
   eco1
