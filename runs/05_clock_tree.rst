Clock tree of the first placement
=================================

``flow/scripts/cts.tcl`` ran on the database of the first placement record
(48,322 instances, ideal clocks, setup met by 1.1 ps). It takes the nine RAM
clock pins off the port net, builds the ``clk`` and ``hclk`` trees with clock
wires estimated on M5, hangs each RAM clock pin on the nearest ungated leaf
net of the register tree, reads the flow SDC again with the tree built, and
repairs setup at SS and then hold at FF with a 10 ps margin.

Buffer choice
-------------

Two trees were built on the same placement and stopped before repair
(``CTS_STOP_AFTER_TREE=1``). Latencies are at SS with the M5 estimate.

.. list-table::
   :header-rows: 1

   * - Tree buffers
     - Register-tree leaf buffers
     - Latest register (ps)
     - Worst setup before repair (ps)
     - Worst hold before repair (ps)
   * - BUFx12 (LVT)
     - 298
     - 386
     - -137.4
     - -40.3
   * - BUFx4 and BUFx8 (LVT)
     - 392
     - 417
     - -153.3
     - -47.0

BUFx12 gives 31 ps less insertion with fewer buffers, so the flow uses it
(``CTS_BUFFERS``). Its leaf latencies at SS run from 366 to 416 ps, the south
band being the latest, because every leaf is at depth 10 and the spread comes
from the wires.

Before and after repair
-----------------------

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 17 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 3725 sinks.
   [INFO RSZ-0051] Resized 67 instances: 19 up, 0 up match, 0 down, 48 VT
   [INFO RSZ-0032] Inserted 1002 hold buffers.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS at SS (ps)
     - TNS (ps)
     - Hold WNS at FF (ps)
     - Design area (um2)
   * - placement, ideal clocks
     - 1.1
     - 0
     - -6.6
     - 12,456
   * - tree built, before repair
     - -137.4
     - -16,600
     - -40.3
     -
   * - after repair, legalized
     - 1.8
     - 0
     - 7.9
     - 12,761

The worst path before repair went from ``scan_en`` to the SE pins of the
``hclk`` registers. The crossing bound of one core period in the functional
SDC covers it, because the flow leaves ``scan_en`` free, and its input delay
now counts from the mean register arrival (386 ps). Repair rebuffered the
``scan_en`` tree and met it (3.5 ps at global route). In the ``clk`` group
the worst path is the L2 response valid into the 512 refill line registers,
whose leaves arrive 66 ps before the reference register (1.8 ps after repair).

Hold repair inserted 1,002 buffers, of which 1,001 are HB delay cells, which
the flow frees for this step only. Most fix the RAM data and address inputs,
which need about 50 ps of hold at every corner, and short scan paths.

The tree builder treats the 17 ICG clock pins as a separate sink group, the
same way as macros, and balances the gated registers behind them. The gated
gather-buffer registers arrive with the others (390 to 402 ps), but the ICG
pins themselves arrive at 221 ps, so the enable paths lose about 165 ps.
They met after repair.

Clock skew
----------

``scripts/report_clock_skew.tcl build/route/5_cts.odb`` (placement estimate,
which uses the platform's clock wire resistance of 51 ohm/um) failed the
30 ps rule on three port groups:

.. code-block:: text

   clock_skew: req   clk     844     413.5     434.8     465.3      30.5 MISS
   clock_skew: resp  clk     137     413.3     431.7     464.0      32.2 MISS
   clock_skew: l2    clk     680     413.6     460.2     512.5      52.3 MISS
   clock_skew: ahb   hclk     80     117.8     120.3     123.7       3.3 ok
   clock_skew: clk registers 5911, mean insertion 442.8 ps, spread 100.0 ps

A scratch copy of the same script with global-route parasitics in place of
the placement estimate, on the database after global routing, passed every
group (req 25.5, resp 25.9, l2 29.6 ps) and put every RAM within 24.3 ps of
the register mean. The l2 group is at the limit. The routed and extracted
figure is in the routing record.

Not run: clock slew against sign-off's 60 ps limit, and any timing with
extracted parasitics at this stage. Figures rest on the typical-only RAM
views and are estimates.
