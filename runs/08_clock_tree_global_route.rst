Clock tree and global route of the current RTL
==============================================

``make grt`` ran the clock tree and global route stages on the placement of
the run record "Placement after the victim way reset" (the same database,
copied into the build folder), with the layer adjustments that the routing
record chose (M2 0.5, M3 0.35, M4 0.25, 0.15 above). Scripts are those of
commit f9d6fb8.

.. code-block:: text

   [INFO RSZ-0032] Inserted 939 hold buffers.            (clock tree)
   worst slack max 7.72 / worst slack min 8.84           (after the clock tree)
   M2              388927        187966           48.33%             0 /  0 /  0
   M7              556090          5299            0.95%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 77 hold buffers.             (global route)
   worst slack max 1.67 / worst slack min 10.01          (after global route)

Setup and hold are met with global-route parasitics (+1.7 ps at SS, +10.0 ps
at FF, both corners loaded in one session) and the global route has no
overflow.

``scripts/report_clock_skew.tcl`` on the clock tree database, with the
placement estimate of the clock wires, passed the req, resp and ahb groups
and missed the 30 ps bar on the l2 group:

.. code-block:: text

   clock_skew: req   clk     844     416.3     430.8     457.0      26.2 ok
   clock_skew: resp  clk     137     416.5     427.1     457.0      29.9 ok
   clock_skew: l2    clk     680     421.2     457.1     488.8      36.0 MISS
   clock_skew: ahb   hclk     80     114.8     116.5     118.1       1.7 ok

The l2 group spans the south band and the bank channels, and its registers
arrive up to 36 ps from their mean. Every RAM clock pin lies within 27 ps of
the register mean. Detailed routing of this database was not started in this
session, because it takes two to three hours.
