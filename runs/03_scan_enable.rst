scan_en timed at the core period
================================

The first placement of the real design used a flow SDC that was the
functional one with ``scan_en`` left free. Repair then timed the enable's
fan-out to all 5,982 SE pins (and the gather buffer's clock gates) as a
single-cycle path from an input with a 390 ps budget:

.. code-block:: text

   [INFO RSZ-0094] Found 5867 endpoints with setup violations.
          0* |  ... | -3669.622 |    -5257.7 | -8333240.5 |   5867 | u_gather_buf.g_group\[15\].entries\[95\]$_DFF_P_/SE

Every violating endpoint was an SE pin. The timing-driven global placement had
also weighted those nets, and ``repair_timing`` would have spent its passes on
them. The run was stopped after global placement.

``scan_en`` changes only between shift and capture, and shift runs at 10 ns,
nine core periods. ``flow/sdc/flow.sdc`` now gives paths from ``scan_en`` a
setup multicycle of 9 (hold 8). The sign-off SDCs are unchanged: they hold
``scan_en`` by case analysis (0 in ``func``, 1 in ``shift``), so these paths
are never timed there. The enable is still buffered by ``repair_design``, and
its tree reaches the farthest SE pin about 420 ps after the pin.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS at SS before repair (ps)
     - Violating endpoints
     - Worst endpoint
   * - scan_en single-cycle
     - -3,670
     - 5,867
     - an SE pin in the gather buffer
   * - scan_en multicycle 9
     - -56
     - 516
     - ``u_issue.history[405]/D``
