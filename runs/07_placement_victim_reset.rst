Placement after the victim way reset
====================================

The miss unit's victim way register got a synchronous reset after the
four-state simulation of the first placed netlist showed ``l2_req_valid``
unknown 4.5 cycles after reset. ``make place`` then ran synthesis through
detailed placement again from commit 7bd012a in a clean clone, with the scan
stitching that removes the ``scan_out`` tie buffers.

.. code-block:: text

   worst slack max -2.94
   worst slack min -7.17
   tns max -14.65
   instances     48076
   tap            3844
   vt_SL          3425   7.1%

Setup at SS moved from +1.1 ps to -2.9 ps (TNS -14.7 ps), well inside the
-55 ps allowed before routing. The paths are the same port paths as in the
first placement record. The die is unchanged at 334.80 x 83.70 um.

Checks run on this database
---------------------------

The sign-off command was run with a copy of the configuration whose database
is this placed one (``--only`` each time):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - structure, crossings, macros, placement
     - pass (crossings: the two reset synchronizers, the AHB request and
       acknowledge synchronizers and the qualified handshake data)
   * - grid
     - fail: 9,576 supply pins of cells added by repair are on no net,
       because the placement stage does not run ``global_connect`` before it
       writes the database (the final stage does)
   * - gatesim
     - pass, 22 of 22 items (synthesized and placed netlists, four starts)
   * - equiv, rtl
     - pass with ``scan_en`` = 0 (9 of 18,965 compare points of ``rtl`` rest
       on random cycles)

``scripts/four_state_sim.sh`` passed on this database (7 requests accepted,
3,062 samples, none unknown), where the first placed netlist had failed.
Clock tree and routing were not run on this database in this session.
