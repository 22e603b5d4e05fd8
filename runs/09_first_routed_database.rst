First routed database
=====================

``make route`` ran detailed routing on the global route of run 08 (the RTL
before ``l2_rst_n``, stages up to global route from the scripts of f9d6fb8,
routing and final from those of 47837f8), with 8 threads, for 2 hours and
7 minutes. The router's markers fell from iteration to iteration and reached
zero, and antenna repair found nothing to do.

.. code-block:: text

   Completing 90% with 2168 violations.          (iteration 2)
   Completing 100% with 5 violations.            (iteration 3)
   route: 0 violations in the router's last report
   [INFO ANT-0002] Found 0 net violations.

``make final gds`` then wrote the final database, the extracted netlist and the
GDS. The final stage's own report, with both corners loaded and the flow's
constraints, gave setup +22.4 ps at SS and hold +2.8 ps at FF.

Sign-off on this database
-------------------------

``signoff run signoff/andijan_lsu.toml --only structure,crossings,placement,
macros,grid,routing,antenna,drc,lvs,corners,parasitics,slack,clocks,
electrical,sdc,constrained,exceptions -j 4`` ran on it (output folder
``build/signoff/old_layout``). The function checks, gatesim, equivalence,
power and IR drop were left out, because the bench and the RTL had already
gained ``l2_rst_n`` and this netlist has no such port.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 24 pins over; worst _65714_/A2 0.3427 ns (at most 0.32)
   figures: setup_slack_ns=0.026002 hold_slack_ns=0.002817 port_skew_ns=0.0213
            clock_skew_ns=0.0425 wire_length_um=537113 placed_cells=46412

Every other check in the list passed, and antenna is not applicable on this
kit. The drc check ran the deck on 62 of the die's 306 windows.

The 24 pins over the slew limit all sit on one net of fanout 66, driven by a
BUFx10 that placement's repair inserted. The global-route estimate had met the
limit, and the extracted wire is about 7% slower. The global route stage now
repairs slew and capacitance with a 20% margin (commit 9e0f184), and an ECO
stage after routing repairs any slew, capacitance, setup or hold miss that
remains on the extracted database.

The port registers came within 21.3 ps of their mean arrival, so the 36 ps of
run 08, measured on the placement estimate of the clock wires, did not
survive extraction.

Route of the RTL with l2_rst_n, stopped
---------------------------------------

A route of the new RTL ran beside this one with 7 threads. It was killed by the
kernel's out-of-memory handler in its third iteration, at 1 hour 35 minutes,
when a trial of the ECO stage on this database started a third detailed router
(16 GB) next to the two routes (20 GB each). It was restarted alone from a
fresh global route.
