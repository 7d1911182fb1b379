Rotondo-LKUP documents
======================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - document
     - content
   * - specification.rst
     - function, algorithms, pipeline, floorplan, clocking, power and budgets
   * - interface.rst
     - ports, registers and what is seen at them
   * - integration.rst
     - clocks, resets, budgets, pins, layers, power and views for the chip
   * - design_review.rst
     - faults found in the plan, their fixes and the runs that cover them
