First placement of the real design
==================================

``make place`` ran the floorplan of the first synthesis (see the first
floorplan record) through the grid, timing- and routability-driven global
placement at a target density of 0.60, scan stitching, port buffering,
``repair_design``, ``repair_timing -setup`` at SS, detailed placement and
``check_placement``. Clocks are ideal. The flow SDC carries the 5% cell and
net derates, 10% on the RAMs, 30 ps setup uncertainty, and SDFH scan flops
and ICG clock gates are in the netlist.

.. code-block:: text

   [INFO RSZ-0094] Found 516 endpoints with setup violations.
          0* | ... |  -56.208 |    -1600.2 |    -7501.2 |    516 | u_issue.history\[405\]$_DFFE_PP_/D
       final | ... |    0.401 |    -1500.0 |        0.0 |      0 | req_ready
   worst slack max 1.06
   tns max 0.00
   worst slack min -6.62

Setup is met at SS after repair, with 1.1 ps to spare. Repair needed only
nine resized cells. Hold at FF, before the clock tree and without hold
repair, is -6.6 ps on ``u_data.g_bank[3].u_hi.u_macro/wd_in[43]``.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Logic levels
     - Delay split (ps)
     - Slack (ps)
   * - ``req_op[2]``
     - ``req_ready``
     - 6 with port buffers
     - 390 outside, 300 inside, 390 outside
     - 1.1
   * - ``l2_rsp_valid``
     - ``u_miss.line_wdata[326]/D``
     - 10, of which 5 buffers for a fan-out of 512
     - 555 outside, 488 inside
     - 4.7
   * - ``u_miss`` registers
     - ``l2_req_addr[27]``, ``l2_req_data[4]``
     - port buffer and wire
     - 555 outside
     - 6.0 to 8.2
   * - ``u_tags.u_tag_ram.u_macro/clk``
     - ``u_data.g_bank[3].u_hi.u_macro/addr_in[0]``
     - 14
     - 240 RAM clock to output, 424 compare and way select, 242 wire and buffers to bank 3
     - 125.5

The input-to-output path through ``req_ready`` is the one that the
specification allows (``req_ready`` depends on ``req_op`` for the gather
hold), and it has only 331 ps inside the block after both 390 ps budgets. The
L2 response valid fans out to the 512 refill line registers. The TC path from
the tag RAM to the farthest bank address pin has 125.5 ps, which is less than
the 135 ps that the plan reserves for hold buffers on every RAM input (review
finding R12), so hold repair after the clock tree can push it negative.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - instances
     - 48,322 (3,759 taps and endcaps, 9 RAMs)
   * - design area
     - 12,456 um2, 47% of the core
   * - flops
     - 5,986 (5,982 SDFHx1, 4 reset synchronizer flops)
   * - buffers, inverters, logic
     - 5,079, 2,024, 31,447
   * - Vt mix
     - LVT 30.6%, RVT 61.4%, SLVT 7.9%
   * - global placement overflow
     - 0.100 at the end, routability estimate 315 tiles (0.37%) over
   * - run time
     - about 12 minutes on 8 threads

``scripts/check_floorplan.tcl`` passed every item on this database, the nine
chains included (737 or 738 flops on each clk chain, 84 on the hclk chain,
traced through the port buffers). On the grid database, whose SI pins are
still tied to their own QN, it failed all nine chains. ``signoff run --early``
on this database passed lock, placement (taps), exceptions, constrained and
sdc.

Not run: clock tree, hold repair, routing, extraction. Figures rest on the
typical-only RAM views and are estimates.
