Global and detailed routing of the first clock tree
===================================================

``flow/scripts/grt.tcl`` and ``flow/scripts/route.tcl`` ran on the database of
the clock tree record, which was built on the first placement. Signals route on
M2 to M7 and the clock on M4 to M7, and M1 serves pin access only. The supply
grid on M1, M2 and M5 to M9 is as ``flow/scripts/pdn.tcl`` made it.

Global route
------------

The first run reserved 25% of every layer, the platform's own figure. It
routed with no overflow after one extra iteration, and repair on the routed
parasitics met setup and hold.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              586568        261608           44.60%             0 /  0 /  0
   M3              756178        277964           36.76%             0 /  0 /  0
   M4              587084        199147           33.92%             0 /  0 /  0
   M5              620531         80455           12.97%             0 /  0 /  0
   M6              457215         99507           21.76%             0 /  0 /  0
   M7              484425          4211            0.87%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 85 hold buffers.
   worst slack max 0.38
   worst slack min 10.01

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS at SS (ps)
     - TNS (ps)
     - Hold WNS at FF (ps)
     - Overflow
     - Design area (um2)
   * - after the clock tree, placement estimate
     - 1.8
     - 0
     - 7.9
     -
     - 12,761
   * - global route, after repair
     - 0.4
     - 0
     - 10.0
     - 0
     - 12,772

The worst setup paths at global route end on ports (``req_ready`` 0.4 ps,
``l2_req_addr[5]`` 0.5 ps, ``resp_data[50]`` 0.7 ps), each at the edge of its
390 or 555 ps budget. The clock-gate enable paths and the ``scan_en`` paths
into the ``hclk`` registers met.

Detailed route
--------------

The detailed router ran on eight threads with the guides of that global route.
M2 held most of its markers, the end-of-line keep-out and spacing rules above
all:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 20113.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0   1223      0    256      0    106      0     11      0      2      0      0
   Metal Spacing     1095    508      0   1173      0    278      0     36      0      7      0      0
   Short                0   1939     63    400      8    273      8     67     13    100      2      1
   eolKeepOut           0   6240      0    837      0    501      0     54      0      9      0      0

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Elapsed (min)
   * - 0
     - 20,113
     - 30
   * - 1
     - 3,990
     - 40
   * - 2
     - 2,933 at 90% of the die
     - over 30, stopped

The run was stopped 100 minutes in, during the second repair iteration, by the
6,000 s limit of the shell wrapper that started it, not by the flow. The router
writes no database before it ends, so there is no ``5_2_route.odb``, final
database, GDS or routed picture from this run. The count was still falling
(20,113, 3,990, 2,933), but after the first repair iteration 769 spacing
markers remained on M1, where only pin access is routed, and 600 on M3. Later
iterations may not clear those on M1. At 30 to 40
minutes an iteration on a loaded machine, a clean route needs about two to
three hours of detailed routing, so the next run must be started with no limit
shorter than that.

Because M2 carried 45% of its capacity at global route while M5 carried 13%
and M7 under 1%, a global route alone was tried with half of M2 and 35% of M3
reserved, 25% of M4 and 15% above. It also routed with no overflow, and the
demand on M2 fell by 28% (261,608 to 187,905) and on M3 by 10%, moved to M4,
M5 and M6, at the same total wire length (637,000 um). ``GRT_ADJUSTMENTS``
now holds these figures. Its effect on the detailed router's time has not
been measured, because a second detailed route did not fit in the session.

``flow/scripts/final.tcl`` (fill of every row with fillers of each Vt,
``global_connect``, database, DEF and netlist) and
``flow/scripts/stream_gds.py`` ran only on a copy of the global-route database
in place of a routed one: 395,069 fillers were placed, the netlist kept the
nine RAMs and no filler or tap, and the stream found 14 via cells and wrote
154 cells. Extraction, timing on extracted parasitics at SS and FF, the
clock skew on the SPEF, DRC, LVS and the routed picture have not been run.
Figures rest on the typical-only RAM views and are estimates.
