Release 2.0, first layout
=========================

Run 21 is the first layout of release 2.0, built stage by stage in the main
build folder from synthesis to GDS. Its RTL is release 1.2's with the RAM
clock gates (commit d6e7c6c), and its flow places the gates at their RAM
pins, taps them from the tree and adds the leakage-recovery stage (commit
26b1fa8), with the clock-slew and leakage stages judging the command's clock
pins (commit 5b582d8). The RTL bench passed 16 of 16 items with the release
1.2 figures before the flow started.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 2.0 (run 21)
     - Release 1.1 (run 19)
   * - synthesis
     - 46,199 cells, 9 ICGx8DC among them
     - not compared
   * - placement, setup at SS with ideal clocks
     - -0.80 ps
     - -0.56 ps
   * - clock tree after repair, setup and hold
     - -0.04 ps, +7.91 ps (1,001 hold buffers)
     - +1.99 ps, +8.79 ps (1,063 hold buffers)
   * - global route, setup and hold
     - +0.88 ps, +14.99 ps
     - +0.58 ps, +12.83 ps
   * - detailed route, violations after iteration 0
     - 16,106, then 0 after the guide iteration
     - 16,175, then 0
   * - ECO: routed setup at SS, hold at FF before repair
     - +29.71 ps, +5.41 ps (one endpoint below 8 ps, one cell added)
     - +32.83 ps, +2.11 ps (four endpoints, two cells)
   * - ECO after its route
     - +29.73 ps, +8.46 ps, shift hold +11.52 ps
     - +32.83 ps, +8.36 ps
   * - clock-slew stage
     - no swap, worst clock pin 30.69 ps at TT
     - one swap (a leaf with both bank-3 RAM pins)
   * - leakage recovery
     - 13,509 swaps, SLVT 8.45% to 1.02%, leakage 1.2303 to 1.1765 mW at TT, setup 29.73 to 20.02 ps, hold 8.46 to 12.97 ps
     - no such stage

The tap search put each RAM gate on a level-5 net of the tree. With the
placement estimate the RAM pins arrived 14 to 25 ps after the registers of
the nearest leaf, against which they were judged (``cts_ram_gates.txt``):

.. code-block:: text

   cts: u_data.g_bank\[1\].u_hi.u_gate.u_icg on clknet_5_15_0_clk_regs, RAM pin 460.4 ps against the registers' 435.7 ps (gate 50.4 ps, 70 nets in reach)
   cts: u_tags.u_tag_ram.u_gate.u_icg on clknet_5_4_0_clk_regs, RAM pin 452.6 ps against the registers' 436.1 ps (gate 48.7 ps, 72 nets in reach)

Clock-slew stage
----------------

The first pass of the clock-slew stage stopped. It judged every input on a
clock net, and six inputs of tree buffers read 62.9 to 69.4 ps at TT after
the swap of their drivers to SLVT, all behind two level-5 nets whose leaves lie
on both sides of the macro row (``clknet_5_5_0`` with leaves 278 to 283 in the
south band, ``clknet_5_15_0`` with leaf 293). The placement estimate at the
clock-tree stage read every clock net below 42 ps at SS, so the long routes
over the macro row were not seen before routing. The sign-off command holds
only the clock pins of registers (``all_registers -clock_pins``) to 60 ps, and
the tree buffers' inputs to Liberty's maximum transition. A probe of the
command on the ECO database with the clock-slew and leakage stages left out
passed ``clocks`` (worst clock pin 30.7 ps) and ``electrical``. Commit 5b582d8
makes the stage and the leakage verification judge the same pins as the
command, and the stage then swapped nothing.

Probe on the ECO database
-------------------------

The probe ran the final stage, the GDS and ``signoff run`` on a copy of the
ECO database in a separate checkout, without the clock-slew and leakage
stages. It gave 27 checks passed and two failed, both expected: ``rebuilt``
(release 1.1's views were still committed) and ``record`` (power and
excepted endpoints moved from release 1.1's record).

.. code-block:: text

   fail excepted_endpoints: 1451, recorded as 1323 (within 0.02)
   fail power_mw: 52.169, recorded as 70.681 (within 1.41)
   SIGNOFF FAIL andijan_lsu (not signed off): 27 passed; failed: rebuilt, record

Sign-off
--------

With the final stage, the GDS and the hand-off views built, and the seven
small views copied into ``handoff/``, ``make signoff SIGNOFF_FLAGS=--record``
ran in the main checkout at 17:21 UTC:

.. code-block:: text

   SIGNOFF PASS andijan_lsu: 29 passed; not applicable: frozen, antenna, levels, faults, record
   clock_skew: l2    clk     680     383.1     399.9     430.6      30.7 MISS
   clock_skew: FAIL
   own checks: FAIL
   handoff checks: PASS
   make signoff exit 2 (the own checks)

``--record`` renewed ``runs/signoff.csv``. The ``power_mw`` goal of 55 mW and
the leakage goal were added to the configuration after this run, so
``signoff run --only bench,power,placement,size,goals`` ran once more on the
same build with its own folder. Its goals passed 9 of 9, among them
``power_mw pass 51.872 (at most 55)`` and ``leakage_power_mw pass 1.177 (at
most 1.2373)``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 19)
     - Release 2.0 (run 21)
   * - power at the workload, TT
     - 70.68 mW
     - 51.87 mW
   * - RAMs (fixed figures, views)
     - 58.11 mW
     - 39.64 mW
   * - clock tree, registers, logic
     - 4.05, 4.60, 3.92 mW
     - 4.02, 4.45, 3.77 mW
   * - leakage
     - 1.237 mW
     - 1.177 mW
   * - SLVT share
     - 9.32%
     - 1.02%
   * - setup at SS, func and shift
     - +30.3 ps, +436.9 ps
     - +20.0 ps, +261.4 ps
   * - hold at FF, both modes
     - +8.4 ps
     - +13.0 ps
   * - clock-pin slew at TT
     - 56.3 ps
     - 30.7 ps
   * - port registers (command, all ``clk`` port registers)
     - 25.9 ps
     - 42.2 ps
   * - static IR drop
     - 1.56%
     - 1.07%
   * - standard cells, wire length
     - 48,194, 538,015 um
     - 47,711, 537,205 um
   * - drc violations, router markers
     - 0, 0
     - 0, 0

The estimate of the plan ("Power") was 52.3 mW, and the probe on the ECO
database read 52.17 mW before the leakage stage.

Per RAM, the views' clock-pin power now follows each gate's open cycles in
the workload, 25.1% for the tag RAM and 13.8% to 14.8% for the bank pairs
(``scripts/gate_duty.sh`` on the RTL). The register clock pins, the clock
tree and the logic moved little, since no register group was gated.

Port registers
--------------

The own clock-skew check failed on the l2 group by 0.7 ps (30.7 ps from the
group's mean at SS, limit 30 ps), and the command's port-skew figure over all
``clk`` port registers grew from 25.9 to 42.2 ps, still within its limit of
55.5 ps. The latest register is ``u_miss.line_wdata[279]`` (403 ps against a
mean of 361 ps at SS). The south-band leaves behind ``clknet_5_5_0`` and
``clknet_5_15_0`` are driven across the macro row, with the slow slew of
those routes. The miss stands in ``signoff/pending``. The next step is a
south-side subtree for those leaves, judged at global route with the
router's parasitics rather than the placement estimate.

What was not checked
--------------------

Run 21 is a stage-by-stage build in the main checkout, not the release run
from a clean checkout. The drc check sampled its usual windows.

Gate enable paths
-----------------

``REPORT_CORNER=ss REPORT_MODE=func scripts/report_worst_paths.tcl`` on the
final database now lists the RAM clock gates' enable paths at SS (review case
2.3). The tag RAM's gate, whose enable is the AG lookup, is the tightest at
+30.8 ps; the bank gates' registered enables have 248 ps and more. The TC
path from the tag RAM to the banks has +33.9 ps.

.. code-block:: text

   u_tags.u_tag_ram.u_gate.u_icg/ENA (ICGx8DC_ASAP7_75t_R) 1297.73 1266.96   30.77 (MET)
   u_data.g_bank[3].u_hi.u_gate.u_icg/ENA (ICGx8DC_ASAP7_75t_R) 1267.70 1019.46  248.24 (MET)
   u_data.g_bank[2].u_hi.u_gate.u_icg/ENA (ICGx8DC_ASAP7_75t_R) 1277.17  989.73  287.44 (MET)
   u_data.g_bank[0].u_lo.u_gate.u_icg/ENA (ICGx8DC_ASAP7_75t_R) 1281.18  926.01  355.18 (MET)
   u_data.g_bank[1].u_lo.u_gate.u_icg/ENA (ICGx8DC_ASAP7_75t_R) 1299.32  928.58  370.73 (MET)
