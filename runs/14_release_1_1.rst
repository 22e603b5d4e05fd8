Release 1.1 database
====================

Release 1.1 closes the four changes asked of the tape-out database: timing
models and hand-off constraints that are never optimistic against the block,
an outline fixed at the freeze figures, flow timing equal to the sign-off
timing at each corner, and spare cells. The RTL is the frozen one (commit
1c446f2), and the targets and locked limits are unchanged.

Two runs made and checked the database.

* Run 14 rebuilt the main checkout's build folder in place, each stage redone
  when the content of its inputs changed, at the pinned thread counts. The
  floorplan stage, now with fixed figures, rebuilt a database equal to run
  13's byte for byte, and every stage from placement on ran anew (spare kits,
  then the one-corner ECO at commit cdb9004). Its first sign-off failed one
  check, ``clocks``, on one clock pin (below). The clock-slew stage (commit
  8ee7146) was added after the ECO, final, GDS and views were rebuilt, the
  views were committed, and ``make signoff SIGNOFF_FLAGS=--record`` ran on
  that build. It gave SIGNOFF PASS (29 checks, ``rebuilt`` among them),
  the own checks passed, and the hand-off checks passed, so
  ``make signoff`` exited 0. ``signoff run --release`` on the same build
  (``--out build/signoff/release``, started once the first verdict was
  printed) gave SIGNOFF PASS with 30 checks, the record compared.
* Run 15 cloned commit cdb9004 into a fresh checkout with an empty build
  folder and ran ``make gds`` there in one go. Every database from the
  floorplan through the ECO equals run 14's byte for byte (md5 of
  ``2_floorplan.odb`` to ``5_3_eco.odb``; the synthesized netlist differs only
  in the source paths and the SPEF only in its date line). The clone was then
  brought to commit 10aed9b and ``make gds`` built the clock-slew stage, the
  final database and the GDS, again equal to run 14's (``5_4_clock.odb``,
  ``6_final.odb``, ``6_final.v`` and ``6_final.def``). At commit 91794a9 it
  rebuilt the final stage once more with the final timing sessions' new
  libraries, and ``6_final.odb`` was again equal.

So the release database was not built by one ``make signoff`` from a clean
checkout, as planned for this release: run 14 built it in stages in the main build
folder, and run 15 showed in a clean clone that the committed flow rebuilds
it. The remaining time of the session did not allow a third whole run after
the clock-slew fix (about 2 h 20 min of flow and 45 min of checks).

Flow
----

Stage times are run 15's, from an empty build folder. Run 14's ECO, views
and sign-off ran beside it on the same machine, so global route and the ECO
took longer than alone.

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Minutes
     - Result
   * - synthesis
     - 1
     - 2.3
     - 46,585 cells
   * - floorplan
     - 12
     - 1.9
     - die 334.80 x 83.70 um from fixed figures, 46.9% (ceiling 48%)
   * - power grid
     - 12
     - 1.2
     - every shape of VDD and VSS connected
   * - placement
     - 12
     - 11.6
     - 40 spare kits (480 spare cells and 80 ties, 560 instances) added
       after global placement; setup -0.56 ps, as in run 13
   * - clock tree
     - 12
     - 2.7
     - 1,063 hold buffers; port registers within 29.3 ps of their group's
       mean (placement estimate)
   * - global route
     - 12
     - 18.8
     - no overflow; setup +0.58 ps, hold +12.83 ps
   * - detailed route
     - 12
     - 54.4
     - 0 markers
   * - ECO
     - 12
     - 38
     - see below; 0 markers
   * - clock slew
     - 12
     - 1
     - one leaf driver swapped to SLVT (below); run 15's second ``make gds``
   * - final, GDS
     - 12
     - 6
     - fill, netlist, extraction, four timing sessions, stream

Run 15's first ``make gds`` took 2 hours 18 minutes from an empty build
folder.

Timing models and hand-off constraints
--------------------------------------

The models are written by ``flow/scripts/timing_model.tcl`` and
``flow/scripts/timing_model_lib.tcl`` from the routed block at one corner,
with the corner's functional hand-off SDC: the SS model holds the longest
paths and the setup checks, the FF model the shortest paths and the hold
checks, derates included. Each mode has a hand-off SDC for each corner.
``make handoff-checks`` ran at the end of run 14's ``make signoff``:

.. code-block:: text

   handoff_sdc_compare: func ss, 1551 port slacks compared, 0 off; largest difference setup req_op[1] (-0.001 ps)
   handoff_sdc_compare: func ff, 1551 port slacks compared, 0 off; largest difference hold ahb_hreadyout (-0.001 ps)
   handoff_sdc_compare: shift ss, 1551 port slacks compared, 0 off; largest difference hold ahb_hreadyout (-0.001 ps)
   handoff_sdc_compare: shift ff, 1551 port slacks compared, 0 off; largest difference hold ahb_hreadyout (-0.001 ps)
   handoff_sdc_compare: PASS
   timing_model: ss setup at 776 ports (1 untimed in both), 0 beyond 11 ps, 0 better in the model; largest difference req_op[1] (block 49.472370, model 49.134308, -0.338 ps)
   timing_model: ff hold at 775 ports (2 untimed in both), 0 beyond 11 ps, 0 better in the model; largest difference req_wdata[115] (block 40.520573, model 40.519531, -0.001 ps)
   timing_model: PASS
   handoff checks: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 views (new check, run 13's database)
     - Release 1.1 views (run 14's database)
   * - SS model, ports better than the block (setup)
     - 740 of 776
     - 0 of 776
   * - SS model, ports beyond 11 ps
     - 693
     - 0 (largest -0.338 ps)
   * - FF model, ports better than the block (hold)
     - 774 of 775
     - 0 of 775
   * - FF model, ports beyond 11 ps
     - 721 (``resp_data[114]`` 264 ps)
     - 0 (largest -0.001 ps)
   * - hand-off SDCs judged
     - setup at SS, hold at FF
     - setup and hold at SS and FF, both modes
   * - ``timing_model`` in ``signoff/pending``
     - yes
     - removed

The release 1.0 figures are those of the new check on run 13's database with
the release 1.0 views. Run 12's older check, which timed without derates and
with the one functional SDC, read 338 FF ports beyond 11 ps and
``resp_data[114]`` 251 ps better on the same views. The reset pins are covered
by the models under the hand-off SDC's max-delay bounds, and the shift mode
has no model: the integration notes tell a chip to time it on the netlist and
SPEF with the two shift SDCs. The check fails on a model with one wrong arc
(``make handoff-model-case``, ``tests/cases/timing_model_one_arc.tcl``).

Fixed outline
-------------

``flow/scripts/floorplan.tcl`` now holds the die, the core, the nine RAM
positions and orientations and the pin spans as numbers, derived in the plan
("Outline", "Macro row", "Pins"). The unit-area walk only reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - die
     - sized from the netlist's cell area at 47%, 4:1
     - 334.80 x 83.70 um, fixed
   * - RAM positions, pin spans
     - derived from the bands on every run
     - fixed numbers
   * - stop on an overfull netlist
     - none
     - above 48% of the core (seen on ``tests/cases/overfull_netlist.sed``,
       48.42%)
   * - floorplan and power-grid databases with the frozen netlist
     - run 13
     - equal to run 13's byte for byte
   * - committed LEF
     - release 1.0
     - unchanged (``rebuilt`` equal)

Flow timing against the sign-off timing
---------------------------------------

The ECO stage times each corner in a session of its own: setup and slew at
SS in ``func``, hold at FF with ``scan_en`` free, and hold at FF in
``shift``, in rounds until each step has seen its margin met, then the
incremental route and a judgement of each corner and mode on the new
parasitics. The final stage reports each corner and mode in its own session.
The margins (setup 12 ps, hold 8 ps) follow from the closure targets in the
plan ("Closure margins"). The ECO's lines in run 14 (equal in run 15):

.. code-block:: text

   eco: margins setup 12 ps at SS, hold 8 ps at FF, threads 12
   eco: 1_ss_func func at ss, setup 32.83 ps, 0 endpoints below 12 ps, 0 slew and 0 capacitance violations
   eco: 1_ff_flow flow at ff, hold 2.11 ps, 4 endpoints below 8 ps
   eco: 1_ff_flow after repair hold 8.11 ps, 0 endpoints below 8 ps, 4 nets to route
   eco: 1_ff_shift shift at ff, hold 6.68 ps, 1 endpoints below 8 ps
   eco: 1_ff_shift after repair hold 10.48 ps, 0 endpoints below 8 ps, 2 nets to route
   eco: 6 nets routed again
   eco: 0 violations in the router's last report
   eco: routed_ss_func func at ss, setup 32.67 ps, 0 endpoints below 12 ps, 0 slew and 0 capacitance violations
   eco: routed_ff_func func at ff, hold 8.36 ps, 0 endpoints below 8 ps
   eco: routed_ff_shift shift at ff, hold 10.48 ps, 0 endpoints below 8 ps

The final stage's four timing sessions first read the kit's clock-gate
Liberty, and in ``shift`` OpenSTA then passes no clock through a gate whose
SE is held at 1: on run 14's database the flow read shift hold at FF as
+10.46 ps and shift hold at SS as +33.70 ps, where the command read +8.37 and
+23.40 ps. The final stage now reads copies whose clock-gate fall arc has no
enable condition (``flow/scripts/timing_kit.sh``, commit 91794a9), as the
command times them. Run 15's clone at that commit rebuilt the final stage on
its database, which equals run 14's byte for byte, and its report
(``reports/final_tns.txt``) stands against the command's figures on run 14:

.. list-table::
   :header-rows: 1

   * - Check
     - Flow
     - Command
   * - setup at SS, ``func``
     - +30.31 ps
     - +30.313 ps
   * - setup at SS, ``shift``
     - +436.90 ps
     - +436.900 ps
   * - hold at FF, ``func``
     - +8.36 ps
     - +8.365 ps
   * - hold at FF, ``shift``
     - +8.36 ps
     - +8.365 ps
   * - hold at SS, both modes
     - +23.40 ps
     - +23.399 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 12)
     - Release 1.1 (run 14)
   * - flow's worst setup at SS against the command's
     - +23.18 against +11.9 ps
     - +30.31 against +30.313 ps
   * - ECO setup margin
     - 20 ps, from the observed gap
     - 12 ps, the +10 ps target and 2 ps for the incremental route
   * - ECO hold margin
     - 8 ps
     - 8 ps, 6 ps for hold in the chip and 2 ps for the route
   * - unrouted nets after the ECO
     - a printed line
     - the stage stops with an error

The ECO's own shift-mode hold session still reads the kit's clock-gate
Liberty (listed under "Unchecked").

Spare cells
-----------

``flow/scripts/spare_cells.tcl`` adds 40 kits after global placement and
scan stitching: 480 spare cells and 80 ties, 61.2 um2 (plan, "Spare cells").
The floorplan and scan check counts every group on the placed and on the
final database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - spare kits (north, south, west, east, four channels)
     - none
     - 14, 8, 5, 5 and 2 in each channel
   * - spare cells, ties
     - 0
     - 480, 80
   * - standard cells without the spares
     - 47,608
     - 47,634
   * - setup at placement, SS
     - -0.56 ps
     - -0.56 ps

The floorplan and scan check on the final database:

.. code-block:: text

   check: ok   spare_north            196 cells (196 planned, 14 kits)
   check: ok   spare_south            112 cells (112 planned, 8 kits)
   check: ok   spare_west             70 cells (70 planned, 5 kits)
   check: ok   spare_east             70 cells (70 planned, 5 kits)
   check: ok   spare_channel0         28 cells (28 planned, 2 kits)
   check: ok   spare_channel1         28 cells (28 planned, 2 kits)
   check: ok   spare_channel2         28 cells (28 planned, 2 kits)
   check: ok   spare_channel3         28 cells (28 planned, 2 kits)
   check: ok   spare_kits             560 cells, 0 faults

The check counts each kit's two ties with its cells, so its 560 are the 480
spare cells and 80 ties.

The check failed on ``spare_group_missing`` (bad-database case, channel 2's
kits deleted): ``check: MISS spare_channel2 0 cells (28 planned, 2 kits)``.
The logic checks of the command (``equiv``, ``rtl``, ``structure``,
``crossings``) passed on a copy of run 13's final database with the kits
added, before the flow took them in. The chain trace leaves the 40 spare
flops off the chains. The hand-off note ("Spare cells") lists each group's box.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on run 14's final database at commit
62da68b ran the command with 8 jobs in 20 minutes. The checkout also held
edits that commit 91794a9 recorded afterwards, among them the ``timing_model``
row taken out of ``signoff/pending`` and the renewed ``runs/signoff.csv``;
this record cannot say more exactly which files had changed when the command
ran. Run 17 (run record "Release 1.1 from a clean checkout") repeated the
whole sign-off from a clean clone of one commit. Its verdict, with the notes
and times taken out:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   PASS  rebuilt      7 of 7 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  macros       11 of 11 items passed
   PASS  rtl          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       31 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS andijan_lsu: 29 passed; not applicable: frozen, antenna, levels, faults, record

The first sign-off of run 14, at commit 337b221 before the clock-slew stage,
failed ``clocks`` alone:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 60.695 ps (at most 60), u_load_align.rotate_in[245]$_DFF_P_/CLK; 1 of 6027 pins over
           fail slew/shift/TT: 60.695 ps (at most 60), u_load_align.rotate_in[245]$_DFF_P_/CLK; 1 of 6027 pins over

The pin's leaf net, ``clknet_leaf_247_clk_regs``, is driven by one BUFx12 (LVT)
and carries both bank-3 RAM clock pins (25 fF each), eleven flops and a dummy
load, 62.5 fF in all. The tree builder hangs each RAM clock pin on the nearest
ungated leaf, and with the spare kits in place both bank-3 RAMs found the same
one. The clock-slew stage times the ECO's database at the typical corner, as
the command does (it read the same 60.69 ps), swaps that driver to its SLVT
twin, which has the same footprint and pins, and leaves the wires as they are:

.. code-block:: text

   clock_slew: 3 clock pins over 57 ps at tt (limit 60 ps)
   clock_slew: clkbuf_leaf_247_clk_regs BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL
   clock_slew: 1 drivers swapped, worst clock-pin slew 56.31 ps, 0 pins over the limit

The better fix is in the tree: give each RAM clock pin a leaf of its own. That
changes the database from the clock tree on, and it is left for the next full
run.

The command's notes are those of release 1.0: the RAM views are typical only,
so paths, power and IR drop through the RAMs are estimates; the drc check ran
on 62 of 306 windows and left 24,704 markers of 18 rules that stock blocks also
break unjudged; equiv and rtl compare with ``scan_en`` = 0, and rtl rests 9 of
18,968 compare points (``u_ahb.csr_word`` bits) on 20,000 random cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12 (release 1.0)
     - Run 14 (release 1.1)
   * - setup at SS, func
     - +11.9 ps
     - +30.3 ps
   * - setup at SS, shift
     - +440 ps
     - +437 ps
   * - hold at FF, func and shift
     - +8.9 ps
     - +8.4 ps
   * - port registers from their mean (``clk`` at SS)
     - 16.4 ps
     - 25.9 ps
   * - clock-pin slew at typical
     - 56 ps
     - 56.3 ps
   * - power, IR drop
     - 70.6 mW, 1.56%
     - 70.7 mW, 1.56% (10.9 mV)
   * - placed standard cells
     - 47,608
     - 48,194 (47,634, and 480 spare cells and 80 ties in the kits)
   * - wire length
     - 536,964 um
     - 538,015 um
   * - utilization (cells and macros over the core)
     - 48.7%
     - 48.5% (12,728.7 of 26,233.5 um2)

The instances are 48,194 standard cells, 3,844 taps and 9 macros, 52,047 in
all, with fill aside. The own checks of the same ``make signoff`` counted the
Vt mix with ``scripts/check_vt_mix.tcl``:

.. code-block:: text

   vt_mix: LVT    12049 cells  25.00%
   vt_mix: RVT    31654 cells  65.68%
   vt_mix: SLVT    4491 cells   9.32%
   vt_mix: 48194 standard cells, SLVT 9.32% against a limit of 25.0%
   vt_mix: PASS

Worst paths
-----------

``scripts/report_worst_paths.tcl`` times the final database with one corner
loaded, as the command does.

.. list-table::
   :header-rows: 1

   * - Check
     - Start
     - End
     - Slack
   * - setup, SS, ``func``
     - ``u_tags.u_tag_ram.u_macro``
     - ``u_data.g_bank[3].u_lo.u_macro/addr_in[4]``
     - +30.31 ps
   * - setup, SS, ``func``
     - ``u_tags.u_tag_ram.u_macro``
     - ``u_data.g_bank[2].u_hi.u_macro/addr_in[4]``
     - +32.67 ps
   * - setup, SS, ``func``
     - ``u_tags.u_tag_ram.u_macro``
     - ``u_data.g_bank[3].u_hi.u_macro/addr_in[4]``
     - +32.88 ps
   * - hold, FF, ``func``
     - ``u_agen.tc_entry[21]`` (scan path)
     - ``u_gather_buf.g_group[5].entries[31]/SI``
     - +8.36 ps
   * - hold, FF, ``func``
     - ``l2_rsp_data[100]``
     - ``u_miss.line_wdata[100]/D``
     - +8.99 ps
   * - hold, FF, ``func``
     - ``l2_rsp_data[100]``
     - ``u_miss.line_wdata[228]/D``
     - +9.22 ps
   * - hold, FF, ``shift``
     - ``u_agen.tc_entry[21]`` (scan path)
     - ``u_gather_buf.g_group[5].entries[31]/SI``
     - +8.36 ps

The shift row comes from the final stage's report
(``reports/final_paths_shift_ff.txt``), written when the main build's final
stage was rebuilt with the flow of commit 91794a9 and its freed clock-gate
libraries (the database came out equal). It lists the same three hold paths
as ``func``. The script's own shift report on run 14's database was taken
before that fix, with the kit's Liberty, and gave +10.46 ps at
``u_lcb.data[9]/SI``, because the registers behind the held clock gates, the
gather buffer's among them, went untimed.

Setup at SS in ``shift`` is +436.90 ps. The worst setup paths are now the TC
path, from the tag RAM to the bank addresses (design review finding R12),
which had +25.3 ps in run 12. Run 12's worst paths, from ``l2_rsp_valid`` into
the line buffer (+11.9 ps), are not among the three worst here. The routed
database read +32.83 ps at SS before any repair, so the change came with the
new placement and clock tree, and this run did not trace which difference
moved them. The clock-slew stage made bank 3's leaf
faster, which took 2.4 ps from the TC path into ``g_bank[3].u_lo``
(+32.7 ps to +30.3 ps). The hold paths end at a scan input and at refill
line-buffer registers, both repaired to the ECO's 8 ps margin.

Clock tree
----------

From ``scripts/report_clock_skew.tcl`` on the final database and its
extracted parasitics, late rising arrival at SS:

.. code-block:: text

   clock_skew: group clock flops    min_ps   mean_ps    max_ps  worst_ps verdict
   clock_skew: req   clk     844     374.0     389.7     401.9      15.8 ok
   clock_skew: resp  clk     137     373.0     389.7     401.9      16.7 ok
   clock_skew: l2    clk     680     375.7     396.1     411.6      20.4 ok
   clock_skew: ahb   hclk     80     100.8     103.6     106.4       2.9 ok
   clock_skew: clk registers 5947, mean insertion 384.8 ps, spread 53.5 ps
   clock_skew: PASS

The RAM clock pins arrive 16 to 29 ps after the register mean. The command's
figures: mean register arrival 360 ps for ``clk`` and 96 ps for ``hclk`` at
SS, clock skew 50.2 ps, port registers within 25.9 ps of their mean, clock-pin
slew 56.3 ps at typical.

Unchecked
---------

- No run went from a clean checkout to SIGNOFF PASS in one ``make
  signoff`` after the clock-slew stage was added. Run 15 rebuilt every
  database of run 14 byte for byte in a clean clone, in two invocations of
  ``make gds``, and ran no sign-off of its own.
- The ECO's shift-mode hold session reads the kit's clock-gate Liberty, so it
  does not see registers behind gates that the mode holds. Its hold repair
  with ``scan_en`` free covers those paths, and the worst shift hold is the
  same path as in ``func`` (+8.4 ps). The final stage's reports and
  ``scripts/report_worst_paths.tcl`` read copies without the gates' enable
  condition (``flow/scripts/timing_kit.sh``), as the command does.
- The ECO's DRT-1231 retry, its full-route fallback, its three-round bound
  and its stop on unrouted nets did not run; nothing triggered them.
- Clock tree and global route still load SS and FF in one session.
- The drc check judged 62 of the die's 306 windows, and the RAM views are
  typical only.
- The spare cells were not used in any simulation; the logic checks show
  only that they change nothing.
