Release 1.1 from a clean checkout
=================================

Run 17 is the release run of release 1.1. Commit 3609315 was cloned into a
fresh checkout, its ``build`` folder linked to an empty cache folder, and one
``make signoff SIGNOFF_FLAGS=--record`` was started there. It ran synthesis,
the whole flow to GDS, the hand-off views, the sign-off command, the project's
own checks and the hand-off checks, and exited 0 after 2 hours 29 minutes.
``signoff run --release`` then ran on the same build. The RTL is the frozen
one (commit 1c446f2), and the targets and locked limits are unchanged.

The database is the one that run 14 built stage by stage in the main build
folder (run record "Release 1.1 database"), so that record's before-and-after
tables for the timing models, the fixed outline, the one-corner ECO and the
spare cells stand for this run too. This record adds the shift-mode hand-off
constraints, which changed before the run, and the figures of the run itself.

Shift-mode hand-off constraints
-------------------------------

The hand-off constraints give each port delay from the mean clock arrival at
the registers, measured on the routed block at each mode and corner. The
measurement and the hand-off checks read the kit's Liberty, in which a clock
gate carries its fall arc only when ``ENA + !ENA*SE`` holds. OpenSTA passes no
clock through a gate whose SE is held at 1, so in the shift mode the 2,177
registers behind the gates had no arrival and were left out of the mean. The
sign-off command reads the gates without that condition and counts them. A
probe on run 14's final database showed the gap:

.. code-block:: text

   clock_arrival: shift ss clk mean 365.662 ps over 3761 registers (2186 left out)    kit Liberty
   clock_arrival: shift ss clk mean 360.167 ps over 5938 registers (9 left out)       gates freed

The hand-off comparison did not see it, because it timed both the sign-off
and the hand-off constraints with the same kit Liberty. Commit dc6fea2 made the
arrival measurement, the model sessions and the three hand-off checks read the
libraries of ``flow/scripts/timing_kit.sh``, which the final timing sessions
already used. The two shift files were rewritten from run 14's database, and
the LEF, both models and the two functional files rebuilt equal to the
committed ones.

.. list-table::
   :header-rows: 1

   * - Shift constraints at SS (at FF)
     - Before (d79939b)
     - After (dc6fea2, run 17)
   * - mean ``clk`` arrival
     - 365.7 ps (224.6 ps) over 3,761 registers
     - 360.2 ps (220.3 ps) over 5,938 registers
   * - output setup against the sign-off constraints
     - 6.19 ps (4.75 ps) better
     - within 0.001 ps
   * - input hold against the sign-off constraints
     - 4.83 ps (3.91 ps) better
     - within 0.001 ps
   * - port slacks off, each corner
     - 1,371 of 1,551
     - 0 of 1,551

The "before" column is ``scripts/compare_handoff_sdc.sh`` run with the freed
libraries on run 14's views with the earlier shift files put back, which it
failed. The "after" column is this run's hand-off checks. The command's own
figure for the shift-mode ``clk`` arrival at SS in this run's report is
0.360167 ns, the mean that the new shift file carries.

Flow
----

Stage times are from the databases' write times. A global-route trial at 3
threads, outside the release, ran beside the run until 02:50, so placement,
global route and detailed route shared the machine with it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Minutes
     - Result
   * - kit and synthesis
     - 1
     - 1.9
     - 46,585 cells
   * - floorplan
     - 12
     - 1.9
     - fixed die, 46.9% (ceiling 48%)
   * - power grid
     - 12
     - 1.2
     -
   * - placement
     - 12
     - 10.5
     - 40 spare kits
   * - clock tree
     - 12
     - 1.7
     - setup +1.99 ps, hold +8.79 ps (placement estimate)
   * - global route
     - 12
     - 11.8
     - setup +0.58 ps, hold +12.83 ps
   * - detailed route
     - 12
     - 40.5
     - 0 markers
   * - ECO
     - 12
     - 24.4
     - 3 cells, 6 nets routed again, 0 markers
   * - clock slew
     - 12
     - 3.5
     - ``clkbuf_leaf_247_clk_regs`` to SLVT, worst pin 56.31 ps
   * - final and GDS
     - 12
     - 3.7
     - four timing sessions
   * - hand-off views
     - 4
     - 18.3
     - 7 of 7 small views equal to the committed ones
   * - sign-off command
     - 8 jobs
     - 16.6
     - SIGNOFF PASS
   * - own checks, hand-off checks
     - 2 to 4
     - 12.8
     - PASS, PASS

The flow took 1 hour 41 minutes from the clone to the GDS. The final stage's
timing, each corner and mode in its own session:

.. code-block:: text

   final: func at ss, setup 30.31 ps, hold 23.40 ps, tns 0.00 ps, 0 slew, 0 capacitance and 0 fanout violations
   final: shift at ss, setup 436.90 ps, hold 23.40 ps, tns 0.00 ps, 0 slew, 0 capacitance and 0 fanout violations
   final: func at ff, setup 134.60 ps, hold 8.36 ps, tns 0.00 ps, 0 slew, 0 capacitance and 0 fanout violations
   final: shift at ff, setup 762.44 ps, hold 8.36 ps, tns 0.00 ps, 0 slew, 0 capacitance and 0 fanout violations

Every database equals run 14's: the md5 sums of ``2_floorplan.odb``,
``3_pdn.odb``, ``4_gpl.odb``, ``4_place.odb``, ``5_cts.odb``, ``5_1_grt.odb``,
``5_2_route.odb``, ``5_3_eco.odb``, ``5_4_clock.odb``, ``6_final.odb``,
``6_final.v`` and ``6_final.def`` agree. The synthesized netlist differs only
in its source paths, the SPEF files only in their date line, and the GDS only
in the dates of its 164 library and structure headers. The hand-off SPEF and
netlists are equal too.

Sign-off
--------

The command ran with 8 jobs. Its verdict, with the notes and times taken out:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   PASS  rebuilt      7 of 7 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       31 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS andijan_lsu: 29 passed; not applicable: frozen, antenna, levels, faults, record

The renewed ``runs/signoff.csv`` equals the committed one. ``signoff run
--release -j 8 --out build/signoff/release`` started on the same build once
the verdict above was printed, beside the own checks, and took 14.6 minutes:

.. code-block:: text

   PASS  record       33 of 33 items passed
   SIGNOFF PASS andijan_lsu: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks passed: scan chains (nine chains, 5,983 flops, the 40 spare
flops off the chains), scan shift simulation, four-state simulation of the
RTL and the final netlist, Vt twins, Vt mix (SLVT 9.32%), macro shapes, clock
skew, the floorplan and scan check, the withdrawn-macro test and the proof of
mutant 92. The hand-off checks passed:

.. code-block:: text

   handoff_sdc_compare: func ss, 1551 port slacks compared, 0 off; largest difference setup req_op[1] (-0.001 ps)
   handoff_sdc_compare: func ff, 1551 port slacks compared, 0 off; largest difference hold ahb_hreadyout (-0.001 ps)
   handoff_sdc_compare: shift ss, 1551 port slacks compared, 0 off; largest difference hold req_ready (-0.001 ps)
   handoff_sdc_compare: shift ff, 1551 port slacks compared, 0 off; largest difference hold ahb_hreadyout (-0.001 ps)
   timing_model: ss setup at 776 ports (1 untimed in both), 0 beyond 11 ps, 0 better in the model; largest difference req_op[1] (block 49.472370, model 49.134308, -0.338 ps)
   timing_model: ff hold at 775 ports (2 untimed in both), 0 beyond 11 ps, 0 better in the model; largest difference req_wdata[115] (block 40.520573, model 40.519531, -0.001 ps)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17
   * - setup at SS
     - +30.3 ps (func), +436.9 ps (shift)
   * - hold at FF, func and shift
     - +8.4 ps
   * - port registers from their mean (``clk`` at SS)
     - 25.9 ps
   * - clock-pin slew at typical
     - 56.3 ps
   * - power, IR drop
     - 70.7 mW, 1.56% (10.9 mV)
   * - instances
     - 52,047: 47,634 standard cells, 480 spare cells and 80 ties, 3,844
       taps, 9 macros (fill aside)
   * - utilization (cells and macros over the core)
     - 48.5% (12,728.7 of 26,233.5 um2)
   * - wire length
     - 538,015 um
   * - router markers, drc violations
     - 0, 0

Worst paths
-----------

From the final stage's reports, one corner loaded in each session:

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

Clock tree
----------

From ``scripts/report_clock_skew.tcl`` in the own checks, on the final
database and its extracted parasitics, late rising arrival at SS:

.. code-block:: text

   clock_skew: req   clk     844     374.0     389.7     401.9      15.8 ok
   clock_skew: resp  clk     137     373.0     389.7     401.9      16.7 ok
   clock_skew: l2    clk     680     375.7     396.1     411.6      20.4 ok
   clock_skew: ahb   hclk     80     100.8     103.6     106.4       2.9 ok
   clock_skew: clk registers 5947, mean insertion 384.8 ps, spread 53.5 ps

Unchecked
---------

- The ECO's shift-mode hold session still reads the kit's clock-gate
  Liberty. It read the routed shift hold as +10.48 ps, where the final stage
  and the command read +8.36 ps with the gates freed. Its hold repair with
  ``scan_en`` free covers the paths behind the gates.
- The bank-3 RAMs still share one clock leaf, mended by the clock-slew stage.
- The ECO's DRT-1231 retry, full-route fallback, three-round bound and stop
  on unrouted nets did not run; nothing triggered them.
- Clock tree and global route still load SS and FF in one session.
- The drc check judged 62 of the die's 306 windows, and the RAM views are
  typical only, so paths, power and IR drop through the RAMs are estimates.
- The spare cells were not used in any simulation.
- The band-fill check of the floorplan and scan check came after commit
  3609315, so the run's own checks did not include it. It passed on this
  run's placed and final databases afterwards.
