Release 2.0, rebuild for the command end
=========================================

Run 22 rebuilds release 2.0 from the RTL of commit 02679ed, in which a CSR
command ends only once the L2 port's request register is empty. Before that
change the miss unit left ``DONE`` in the cycle after the command's last
write-back entered the request register, whatever ``l2_req_ready`` did, so
STATUS.BUSY read 0 and a LOAD could be accepted while the L2 still held the
write. The locked bench gained a phase of ``test=ahb`` in which the L2 holds
that write for 300 cycles. On the RTL before the change the bench fails in
that phase, and with the change all 16 items pass (``signoff run --only
bench`` on each):

.. code-block:: text

   fail run/test=ahb: BENCH FAIL CTRL = 2 with the last write-back held by the L2: STATUS.BUSY reads 0 while
        the command's last write-back still waits for the L2 (cycle 19206, 21338000)
   PASS  bench        16 of 16 items passed, 124 s

Run 22 was a clean clone of 02679ed with an empty build folder and no lock
folder beside it, and one ``make signoff SIGNOFF_FLAGS=--record`` at 00:34
UTC. The flow's scripts and settings are those of run 21.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 21
     - Run 22
   * - synthesis
     - 46,199 cells
     - 46,348 cells
   * - placement, setup at SS with ideal clocks
     - -0.80 ps
     - -0.10 ps
   * - clock tree after repair, setup and hold
     - -0.04 ps, +7.91 ps (1,001 hold buffers)
     - +1.54 ps, +7.81 ps (927 hold buffers)
   * - global route, setup and hold
     - +0.88 ps, +14.99 ps
     - +0.91 ps, +14.13 ps
   * - detailed route, violations after iteration 0, at the end
     - 16,106, 0
     - 16,087, 0
   * - ECO, routed setup at SS, hold at FF
     - +29.73 ps, +8.46 ps (one cell added)
     - +19.30 ps, +8.35 ps (nothing to repair)
   * - clock-slew stage
     - no swap, 30.69 ps
     - no swap, 32.13 ps
   * - leakage recovery
     - 13,509 swaps, SLVT 8.45% to 1.02%
     - 8,293 swaps, SLVT 8.48% to 3.46%, setup 19.30 to 19.33 ps

The routed setup at SS came out 10 ps below run 21's, and the leakage stage
starts its search at the routed slack when that lies below its 20 ps margin,
so it swapped fewer cells. Leakage fell from 1.2306 to 1.1962 mW at TT.

Sign-off
--------

The rebuilt timing models and hand-off constraints differed from release
2.0's committed views (run 21), as they must for a new netlist, so the
command's first pass would fail ``rebuilt``. It was stopped once the views
were staged. The seven small views were copied into the clone's ``handoff/``,
and ``signoff run signoff/andijan_lsu.toml -j 8 --record`` ran on the same
build:

.. code-block:: text

   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS andijan_lsu: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``lock`` is not applicable in a clone with no lock folder beside it. The make's own
checks ran on the same database and failed on one item of the floorplan
check; every other own check and the hand-off checks passed:

.. code-block:: text

   check: MISS spare_kits             560 cells, 6 faults {spare_south_04_nor2_0 outside its group} ...
   clock_skew: l2    clk     680     393.5     405.5     426.5      20.9 ok
   clock_skew: PASS
   own checks: FAIL

Spare kit south 04 is anchored on a register in the pocket under the tag RAM,
where one row straddles the macro row's lower edge (10.416 um). The spare
script limited the kit's lower row to 10.416 - 2 x 0.27 = 9.876 um, which is
off the row grid, and legalization moved the upper kit row to its nearest
row, at 10.26 um, so six cells lay 0.11 um into the macro row. Commit 920969d
takes the limit down to the row boundary below (9.72 um), and run 23 repeats
the layout with it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21
     - Run 22
   * - power at the workload, TT
     - 51.87 mW
     - 51.98 mW
   * - RAMs, clock tree, registers
     - 39.64, 4.02, 4.45 mW
     - 39.64, 3.95, 4.48 mW
   * - leakage, SLVT share
     - 1.177 mW, 1.02%
     - 1.197 mW, 3.46%
   * - setup at SS, func and shift
     - +20.0 ps, +261.4 ps
     - +19.3 ps, +445.7 ps
   * - hold at FF, both modes
     - +13.0 ps
     - +12.1 ps
   * - clock-pin slew at TT
     - 30.7 ps
     - 32.1 ps
   * - port registers, command (all ``clk`` port registers)
     - 42.2 ps
     - 32.6 ps
   * - port registers, l2 group from its mean at SS (own check)
     - 30.7 ps, missed
     - 20.9 ps
   * - static IR drop
     - 1.07%
     - 1.07%
   * - standard cells, wire length
     - 47,711, 537,205 um
     - 48,290, 543,891 um
   * - drc violations, router markers
     - 0, 0
     - 0, 0

The RAM figures equal run 21's, because the gate duty comes from the same
workload on RTL whose RAM enables are unchanged. The tag RAM gate's enable
path at SS has +35.3 ps, the bank gates' 367.8 ps or more
(``scripts/report_worst_paths.tcl``).

The l2 port registers met the 30 ps target here with the flow of run 21. The
flow has no step that keeps level nets of the tree from crossing the macro
row, so the cause found in run 21 can come back with another placement.

What was not checked
--------------------

Run 22's first sign-off pass was stopped, and the command ran a second time
by hand on the same build, not through ``make``. The drc check sampled its
usual windows. ``signoff run --release`` was not run.
