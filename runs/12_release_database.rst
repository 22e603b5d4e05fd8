Release database and its sign-off
=================================

The frozen RTL (commit 1c446f2) ran through the whole flow in the main
checkout, from an empty build folder, with the committed defaults and each
stage's pinned thread count, as ``make signoff SIGNOFF_FLAGS=--record``. The
stages through detailed routing ran at commit 4c12999. The ECO stage then
stopped on a Tcl error of its own, after its repairs and before it wrote
anything: ``tee`` takes its command as a list, and the router's call was
written inline. The fix (commit 1350ad1) changes only the ECO script, so when
``make signoff SIGNOFF_FLAGS=--record`` was started again at that commit,
every stage through detailed routing was up to date by content and make
redid ECO, final, GDS, the sign-off command and the own checks. This database
is the release database: ``make signoff`` from a clean checkout builds it.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Minutes
     - Result
   * - synthesis
     - 1
     - 1.3
     - 46,585 cells
   * - floorplan
     - 12
     - 1.6
     - die 334.80 x 83.70 um, 5,983 scan flops
   * - power grid
     - 12
     - 1.0
     - every shape of VDD and VSS connected
   * - placement
     - 12
     - 8.7
     -
   * - clock tree
     - 12
     - 2.0
     - 985 hold buffers; port registers within 26.3 ps of their group's mean
       (placement estimate)
   * - global route
     - 12
     - 10.6
     - no overflow; 32 slew buffers, 997 hold buffers to the new 15 ps
       margin; setup -0.35 ps, hold +15.01 ps
   * - detailed route
     - 12
     - 51.6
     - markers 16,068, 2,920, 2,128, 71, 4, 4, then 0
   * - ECO
     - 12
     - 29.4
     - see below; 0 markers
   * - final, GDS
     - 12
     - 1.4
     - fill, netlist, extraction, stream

The flow's own figures read both corners in one session and are not the
sign-off figures. The ECO stage extracted the routed wires and found:

.. code-block:: text

   eco: margins setup 20 ps at SS, hold 8 ps at FF
   eco: routed setup 16.64 ps (1 endpoints below margin), hold 1.44 ps (2 below margin), 36 slew and 0 capacitance violations
   eco: 21 new or resized cells
   eco: 39 nets to route again
   eco: 0 violations in the router's last report
   eco: after repair setup 23.18 ps (0 endpoints below margin), hold 8.93 ps (0 below margin), 0 slew and 0 capacitance violations

It inserted 14 slew buffers and resized 4 cells, swapped one cell's Vt for
setup, and added 2 hold buffers on RAM write-data inputs. The incremental
route of the 39 nets took 25 minutes and met no pin without access point.

Sign-off
--------

The command ran with 8 jobs in 15 minutes. Its verdict, with the notes and
times taken out:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  macros       11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  crossings    7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS andijan_lsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals include the outline, ``die_area_um2`` = 28,022.76 against at most
28,023. The command's notes are the same as in run 11: the RAM views are
typical only, so paths, power and IR drop through the RAMs are estimates; the
drc check ran on 62 of 306 windows and left 24,465 markers of 17 rules that
stock blocks also break unjudged; equiv and rtl compare with ``scan_en`` = 0,
and rtl rests 9 of 18,968 compare points (``u_ahb.csr_word`` bits) on 20,000
random cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 12
   * - setup at SS, func
     - +14.2 ps
     - +11.9 ps
   * - setup at SS, shift
     - +443 ps
     - +440 ps
   * - hold at FF, func and shift
     - +0.5 ps
     - +8.9 ps
   * - port registers from their mean (sign-off)
     - 16.4 ps
     - 16.4 ps
   * - power, IR drop
     - 70.6 mW, 1.56%
     - 70.6 mW, 1.56% (11.0 mV)
   * - placed standard cells
     - 46,740
     - 47,608
   * - wire length
     - 536,507 um
     - 536,964 um
   * - utilization (cells and macros over the core)
     - 48.4%
     - 48.7% (12,775 of 26,233.5 um2)

The instances are 47,608 standard cells, 3,844 taps and 9 macros, 51,461 in
all, with 395,018 fill cells aside.

Worst paths
-----------

``scripts/report_worst_paths.tcl`` times the final database on its extracted
parasitics with one corner loaded, as the command does, and gives the same
worst slacks (setup +11.91 ps at SS, hold +8.93 ps at FF).

.. list-table::
   :header-rows: 1

   * - Check
     - Start
     - End
     - Slack
   * - setup, SS
     - ``l2_rsp_valid``
     - ``u_miss.line_wdata[168]``
     - +11.9 ps
   * - setup, SS
     - ``l2_rsp_valid``
     - ``u_miss.line_wdata[124]``
     - +17.2 ps
   * - setup, SS
     - ``l2_rsp_valid``
     - ``u_miss.line_wdata[169]``
     - +19.9 ps
   * - hold, FF
     - ``u_miss.line_wdata[64]``
     - ``u_data.g_bank[0].u_hi.u_macro/wd_in[0]``
     - +8.9 ps
   * - hold, FF
     - ``u_miss.line_wdata``
     - ``u_data.g_bank[2].u_hi.u_macro/wd_in[39]``
     - +10.0 ps
   * - hold, FF
     - scan chain
     - ``u_issue.ev_store/SI``
     - +10.5 ps

The three setup paths share one cause. ``l2_rsp_valid`` arrives 555 ps after
the mean register clock (370 ps at SS), and qualifies the refill beat into
all 512 bits of the line buffer through a 26-load buffer tree. The line buffer
sits in the south band, whose clock arrives at 310 to 316 ps, 55 to 61 ps
before the mean that the input budget follows, so the path has 61 ps less than
its 526 ps budget inside the block.

The hold paths end at RAM write-data pins and a scan input. The RAMs need
50 ps of hold (with the 10% derate of their typical-only view) against a
2-cell path from the refill line buffer, and the ECO stage added buffers to
8 ps. The ECO stage's hold margin was 8 ps, so nothing lies below it.

The TC path, from the tag RAM to the eight bank RAMs, has +25.3 ps at SS
(``u_data.g_bank[2].u_hi.u_macro/addr_in[6]``) with its hold buffers in place
(design review finding R12).

Flow and sign-off figures differ for setup: the flow's session, with both
corners loaded, read +23.18 ps where the command read +11.9 ps. The worst paths
start at input ports whose delays follow a reference register's clock
arrival, and with two corners loaded the flow mixes the corners' arrivals.
The ECO stage's setup margin of 20 ps was chosen from run 11's gap of 10 ps.

Clock tree
----------

From ``scripts/report_clock_skew.tcl`` on the final database and its
extracted parasitics, late rising arrival at SS:

.. code-block:: text

   clock_skew: group clock flops    min_ps   mean_ps    max_ps  worst_ps verdict
   clock_skew: req   clk     844     354.8     364.7     379.5      14.7 ok
   clock_skew: resp  clk     137     352.2     368.6     379.9      16.4 ok
   clock_skew: l2    clk     680     352.4     366.3     385.6      19.3 ok
   clock_skew: ahb   hclk     80      90.1      91.1      92.3       1.3 ok
   clock_skew: clk registers 5912, mean insertion 370.3 ps, spread 46.9 ps
   clock_skew: PASS

The RAM clock pins arrive 0 to 24 ps after the register mean. The command's
figures: mean register arrival 347 ps for ``clk`` and 84 ps for ``hclk`` at
SS, clock skew 42.7 ps, clock slew 56 ps.

Own checks
----------

All passed on the same database:

.. code-block:: text

   scan_shift: PASS
   four_state: 6_final: PASS
   vt_mix: 47608 standard cells, SLVT 9.49% against a limit of 25.0%
   macro_shapes: only shapes of the new release
   clock_skew: PASS
   check: all passed
   withdrawn: PASS
   own checks: PASS

After the run, the netlist simulations gained their LVT and SLVT models and
the survivor-92 proof joined the own checks. On the same final database,
``scripts/scan_shift_sim.sh`` and ``scripts/four_state_sim.sh`` passed with
the per-Vt models (84 LVT and SLVT masters matched to their RVT twins), and
``scripts/prove_mutant_92.sh`` passed.

At the release commit
---------------------

The hand-off views were then built from this database, committed under
``handoff/`` with the access-class bench figures and the renewed bench and
power rows of ``runs/signoff.csv`` (release commit a035776). On the same
build folder, where every stage was up to date by content, ``make signoff``
gave:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed
   PASS  record       33 of 33 items passed
   SIGNOFF PASS andijan_lsu: 30 passed; not applicable: frozen, antenna, levels, faults
   prove_mutant_92: PASS
   own checks: PASS
   handoff_sdc_compare: PASS
   timing_model: ss 776 ports compared, 46 beyond 11 ps; largest difference rst_n (block 284.980103, model 592.724915, +307.745 ps)
   timing_model: ff 775 ports compared, 338 beyond 11 ps; largest difference resp_data[114] (block 67.013718, model 318.349457, +251.336 ps)
   timing_model: FAIL
   handoff checks: FAIL

The timing model check fails because the model's clock-to-output arcs hold
only the longest path, at FF as well; the integration notes give every
difference. It is listed in ``signoff/pending``. ``signoff run
signoff/andijan_lsu.toml --release -j 8`` then ran on the same build in 24
minutes, beside a place-and-route run:

.. code-block:: text

   SIGNOFF PASS andijan_lsu: 30 passed; not applicable: frozen, antenna, levels, faults
