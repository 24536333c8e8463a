Limmat-ROP documents
====================

Limmat-ROP is the raster and output-merge slice of the GPU, hardened flat on
ASAP7 at 1.0 GHz and, from release 1.4, at 1.1 GHz for the faster bin.

.. list-table::
   :header-rows: 1

   * - Document
     - Contents
   * - ``spec.rst``
     - the specification: design, pipeline, stall, memories, clocks, floorplan,
       budgets, the 1.1 GHz speed grade, verification and results
   * - ``interface.rst``
     - ports, record and field packing, arithmetic, registers, resets and the
       outcome where requests meet
   * - ``integration.rst``
     - what the chip top must provide and keep
   * - ``design_review.rst``
     - the review of the plan and the tests that cover its findings
   * - ``carry_search.rst``
     - every sum and shift of the RTL that feeds a bound, judged for a lost
       carry (release 1.3)
   * - ``releases.rst``
     - the release notes: each release's change, sign-off, figures and weak
       points, newest first
   * - ``eco.rst``
     - the release 1.1 ECO plan and its outcome
   * - ``recovery.rst``
     - the release 1.2 plan for power and area recovery, and its outcome
   * - ``protocol_models.rst``
     - the Murphi models of the dispatch, return and drain protocol and of the
       stall pipeline
