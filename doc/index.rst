Andijan-LSU
===========

Andijan-LSU is the vector load/store unit of a vision DSP core, with a 16 KB
two-way L1 data cache, a line-crossing buffer for unaligned loads and a gather
buffer, built on ASAP7.

.. toctree::
   :maxdepth: 2

   plan
   interface
   design_review
   protocol_models
   verification
   integration
   handoff
   release_notes

:doc:`plan`
   The implementation: data flow, units, pipeline, memories, floorplan,
   timing budgets and test.

:doc:`interface`
   Ports, operations, ordering, registers and resets, as seen from outside.

:doc:`design_review`
   Findings of the review of the plan, with their fixes and covering tests.

:doc:`protocol_models`
   The Murphi models of the L2 port and the pipeline, and what they found.

:doc:`verification`
   The testbench runs, the figures they print, and the coverage and mutant
   results.

:doc:`integration`
   Notes for the chip team: pins, clocks, the AHB window, L2 port rules and the
   hand-off views.

:doc:`handoff`
   Macro placement, latency by access class, sign-off figures and views, for
   the engineer who places the block.

:doc:`release_notes`
   What each release holds.
