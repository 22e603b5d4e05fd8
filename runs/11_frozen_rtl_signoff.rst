Routed design of the frozen RTL and the whole sign-off
======================================================

The frozen RTL (commit 1c446f2, with ``l2_rst_n``) ran through the whole flow
in a second checkout of the same scripts: synthesis to global route with 4
threads, then global route again with the 20% slew and capacitance margin
(commit 9e0f184), detailed route with 12 threads, ECO, final and GDS. The
stage databases were then copied into the main build folder, where ``make
gds`` found every stage up to date by content, and ``make signoff
SIGNOFF_FLAGS=--record`` ran the whole sign-off command and the project's own
checks on them.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - floorplan
     - die 334.80 x 83.70 um, utilization 46.9%, 5,983 scan flops
   * - clock tree
     - 985 hold buffers; port-register groups within 26.3 ps of their mean
       (placement estimate of the clock wires)
   * - global route
     - no overflow; 32 slew buffers, 145 hold buffers; setup +2.75 ps at SS,
       hold +10.0 ps at FF
   * - detailed route
     - 1 hour 8 minutes; markers 16,112, 2,722, 1,982, 108, 7, then 0; no
       antenna violation
   * - ECO
     - extracted setup +24.35 ps, hold +0.49 ps, no slew or capacitance
       violation, so nothing was repaired
   * - final
     - setup +24.35 ps at SS, hold +0.49 ps at FF (both corners loaded, flow
       constraints); 12,686 um2 of cells and macros before fill

The first ECO stage extracted parasitics in the session that wrote its
database. Extraction dropped the router's patches from the wires in memory
(104,453 patch rectangles in the DEF of run 09, 784 in this one), and the
sign-off LVS found 8 database wires on M2 missing from the GDS:

.. code-block:: text

   fail gds/wires: 8 wires, vias or pins of the database are missing from the GDS

Extraction now runs in a session of its own (commit f051d84), the ECO, final
and GDS stages were run again, and the DEF holds 104,322 patch rectangles.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran the command with 8 jobs in 21
minutes and then the project's own checks. Its verdict, with the times taken
out:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  macros       11 of 11 items passed
   PASS  bench        16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS andijan_lsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09 (RTL before l2_rst_n)
     - Run 11 (frozen RTL)
   * - setup at SS, func
     - +26.0 ps
     - +14.2 ps
   * - hold at FF
     - +2.8 ps
     - +0.5 ps
   * - port registers from their mean
     - 21.3 ps
     - 16.4 ps
   * - pins over the slew limit
     - 24
     - 0
   * - placed standard cells
     - 46,412
     - 46,740
   * - wire length
     - 537,113 um
     - 536,507 um
   * - power, IR drop
     - not run
     - 70.6 mW, 1.56% (11.0 mV)

Notes printed by the command: the RAM views are typical only, so paths,
power and IR drop through the RAMs are estimates. The drc check ran the deck
on 62 of the die's 306 windows and left 24,511 markers of 17 rules that stock
blocks also break unjudged. The equivalence and RTL checks compared with
``scan_en`` = 0 only, and the RTL check rests 9 of 18,968 compare points
(``u_ahb.csr_word`` bits) on 20,000 random cycles. ``runs/signoff.csv`` was
written by this run.

The project's own checks all passed on the same database:

.. code-block:: text

   scan: chain 8: 783 bits compared, 0 wrong
   scan_shift: PASS
   four_state: 6_final: PASS             (3062 samples, 0 unknown)
   vt_mix: 46740 standard cells, SLVT 9.65% against a limit of 25.0%
   macro_shapes: only shapes of the new release
   clock_skew: l2    clk     680     351.8     366.1     384.7      18.5 ok
   check: all passed                     (floorplan, pins, layers, nine chains)
   withdrawn: PASS
   own checks: PASS

Nothing failed, so ``signoff/pending`` has no row. Hold at FF keeps only
0.5 ps, because the ECO stage repairs negative slack only.
