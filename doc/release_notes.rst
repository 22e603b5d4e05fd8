Release notes
=============

Release 2.0 (in progress)
-------------------------

Release 2.0 is a new base-layer release that recovers power, with the
function of release 1.2 and the same outline, pins, clocks, latencies and
margins. It is not signed off yet: run 22 rebuilt it from a clean checkout
and gave SIGNOFF PASS, its own checks failed on one spare kit, and the
release run is still to come.

What changes
~~~~~~~~~~~~

- Release 1.2's RTL change is folded into ``rtl/``, and release 1.2's bench,
  L2 model and reference model are locked. ID reads version 0x02. The ECO
  level leaves main's ``make`` and CI. Release 1.1 rebuilds from commit
  3609315 and release 1.2 from commit 9881fd1 (run 20).
- A CSR command ends only once the L2 has accepted its last write-back.
  STATUS.BUSY reads 1 and ``req_ready`` stays low until then, so software
  that polls BUSY never hands a line to another agent before it is written.
- Each RAM's clock passes its own ICGx8DC at its clock pin. A bank pair opens
  for a TC lookup of the bank, a store held in DR or a miss unit line access,
  and the tag RAM on its own enable. ``scan_en`` opens every gate. The RAM
  enables are unchanged. :doc:`plan` ("Power") gives the reasons and the
  estimates, and :doc:`design_review` the four review cases.
- Placement puts each gate at its RAM pin, and the clock-tree stage taps it
  from the tree net that brings its RAM pin nearest the registers beside it.
- A leakage-recovery stage after routing swaps cells with slack above the
  margins to a slower Vt of the same footprint (run 22: 8,293 swaps, SLVT
  from 8.48% to 3.46% of the cells).
- The clock-slew stage and the leakage verification judge the registers'
  clock pins, as the sign-off command does.
- The spare kits stay in the new base, placed by the same script, which
  keeps a kit's rows inside its band, on whole rows, when its anchor register
  sits at the band's edge.

Figures of run 22
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 19)
     - Release 2.0 (run 22)
   * - power at the workload, typical corner
     - 70.68 mW
     - 51.98 mW (goal at most 55.0 mW)
   * - leakage, SLVT share
     - 1.237 mW, 9.32%
     - 1.197 mW, 3.46%
   * - setup at SS, hold at FF
     - +30.3 ps, +8.4 ps
     - +19.3 ps, +12.1 ps
   * - static IR drop, clock-pin slew
     - 1.56%, 56.3 ps
     - 1.07%, 32.1 ps
   * - port registers from their mean
     - 25.9 ps
     - 32.6 ps by the command (limit 55.5 ps); the l2 group 20.9 ps against
       the targets' 30 ps

Run 22 gave SIGNOFF PASS from a clean checkout. Its own checks failed on
spare kit south 04, six of whose cells lay 0.11 um into the macro row. Commit
920969d mends the spare script, and the release run is still to come.

Release 1.2
-----------

Release 1.2 rebuilds from commit 9881fd1, whose ``make signoff`` builds release
1.1 and the ECO on it (run 20). The text below describes the repository at
that commit.

Release 1.2 is the first change after tape-out, made in metal only on the
release 1.1 database. ERROR_ADDR now keeps the first L2 error: it loads the
address of a failing operation only while STATUS.L2_ERR is clear, or in the
``clk`` cycle in which a STATUS write clears L2_ERR, and ID reads version
0x02. :doc:`interface` ("Control and status registers") gives the outcomes
where an error meets a clear, a second error or a reset. Parts built from
release 1.1 and earlier keep the latest error and read version 0x01.

How it is built
~~~~~~~~~~~~~~~

- The RTL, flow scripts and release 1.1 configuration stay as they are, and
  ``make`` still rebuilds release 1.1. The RTL change and the bench and model
  change are patches in ``eco/``, which ``make eco-src`` applies to a copy
  under ``build/eco1/src``. That copy, synthesised with the frozen settings,
  is the reference netlist of the release 1.2 configuration
  (``signoff/andijan_lsu_eco1.toml``).
- The ECO is a script on the release 1.1 final database
  (``eco/eco1_patch.tcl``). It traces the changed logic from named registers,
  takes the nearest free kit of the west group by query, disconnects the ties,
  reconnects the pins, and stops when a spare is missing or taken. Six cells of
  two kits are used (see :doc:`handoff`, "Spare cells").
- The 16 touched nets are routed in a scratch copy of the design in which
  every other net is held as special wiring, so no other wire moves. The
  router checks the corner-to-corner rule only between its own wires, so a
  guard holds the new wires' corners to 20 nm against the start layout, and
  four small routing blockages keep the route off the places it found.
- Seven masks change (M1 to M4 and V1 to V3). V4 to M9 and all base layers are
  reused, and the sign-off configuration holds them in ``[frozen]``. The
  implementation plan ("Release 1.2 metal ECO") derives the nets and masks.
- The hand-off views are rebuilt from the ECO database by the release 1.1
  rules and committed under ``handoff/release_1_2/``. The LEF is unchanged.

Sign-off
~~~~~~~~

Run 19 cloned commit 63ccc82 into a fresh checkout with an empty build folder
and ran one ``make signoff ECO_SIGNOFF_FLAGS=--record``. Both configurations
gave SIGNOFF PASS with 30 checks each, and the own and hand-off checks of both
passed. Release 1.1 rebuilt equal to runs 14 and 17, and release 1.2 equal to
run 18. ``signoff run --release`` then gave SIGNOFF PASS for both, with
release 1.2's record of 33 figures compared. The release 1.2 patched sources and reference netlist were
made by hand in that checkout before the command started, because the
``signoff`` target of that commit did not build them (run record 19).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 19)
   * - setup at SS, ``func`` and ``shift``
     - +30.3 ps, +421.5 ps
   * - hold at FF, both modes
     - +8.4 ps
   * - static IR drop, power
     - 1.56% at 70.7 mW
   * - drc violations, router markers
     - 0, 0
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets rerouted, masks changed
     - 16, seven (M1 to M4, V1 to V3)

Known weaknesses are listed in the README. The drc check samples 62 of the
die's 306 windows, and the ECO's corner guard covers only the corner rule of
M1 to M3 around the touched nets.

Release 1.1
-----------

Release 1.1 is the tape-out database. The RTL is unchanged (commit 1c446f2),
and so are the targets and the locked limits. What changed since release 1.0
is the implementation around it and the views that you receive.

What changed
~~~~~~~~~~~~

- Timing models. The Liberty models at SS and FF are written by the
  project's own generator from the routed block's timing at that corner, one
  corner to a session, with the block's derates in the arcs. The SS model
  carries the longest paths and the setup checks, the FF model the shortest
  paths and the hold checks. ``write_timing_model`` is no longer used, since it
  carries only the longest clock-to-output path and no derate.
- Hand-off constraints. Each mode has a file for each corner
  (``andijan_lsu_func_ss.sdc``, ``andijan_lsu_func_ff.sdc`` and the two shift
  files), with the clock arrival of that corner written out. The comparison
  with the sign-off constraints judges setup and hold at both corners. The
  arrival and the comparison read the clock gates without the enable
  condition on their fall arc, as the sign-off command does, so the shift
  files count the 2,177 registers behind the gates as well.
- Outline. The die (334.80 x 83.70 um), the core, the nine RAM positions and
  orientations and the pin spans are fixed numbers in the floorplan script,
  and the floorplan stops when the netlist exceeds 48% of the core. The
  abstract is unchanged from release 1.0.
- Flow timing. The ECO stage judges and repairs setup with SS alone and hold
  with FF alone, as the sign-off command times them, and the final stage
  reports each corner and mode in a session of its own. Its margins (setup
  12 ps, hold 8 ps) follow from the closure targets, and the stage stops when a
  net is left unrouted.
- Spare cells. 40 kits of 12 spare cells (480 cells and 80 ties) stand in the
  north and south bands, at both ends and in the four bank channels, for a
  metal-only change.
- Flow stages depend on the content of their inputs only, so a stage that
  rebuilds to an equal database no longer reruns the stages after it.
- A clock-slew stage after the ECO swaps the driver of any clock pin over
  57 ps at the typical corner to its SLVT twin, and the final timing reports
  read clock-gate libraries that pass the clock in the shift mode, as the
  sign-off command does.

Sign-off
~~~~~~~~

The release run is run 17 (run record "Release 1.1 from a clean checkout"
under ``runs/``). A clean clone of commit 3609315 with an empty build folder
ran one ``make signoff SIGNOFF_FLAGS=--record``, which gave SIGNOFF PASS,
passed the project's own checks and the hand-off checks and exited 0 after
2 hours 29 minutes, and ``signoff run --release`` on that build gave SIGNOFF
PASS. Every database equals that of run 14, which first built the release
stage by stage in the main build folder, byte for byte.

Figures
~~~~~~~

From run 17, the sign-off command on the release database: setup +30.3 ps
at SS, hold +8.4 ps at FF, port registers within 25.9 ps of their mean clock
arrival, clock-pin slew 56.3 ps at typical, 70.7 mW with 1.56% static IR
drop, 0 router markers and 0 drc violations, 52,047 instances (47,634
standard cells, 480 spare cells and 80 ties, 3,844 taps, 9 RAMs) on the fixed
334.80 x 83.70 um die. The timing models lie within 0.338 ps of the block at
every port and are never better; the hand-off SDCs are within 0.001 ps of the
sign-off SDCs at every port, mode and corner. The bench figures are those of
release 1.0.

Open in this release
~~~~~~~~~~~~~~~~~~~~

- Each timing model carries one side (SS setup, FF hold), and the shift mode
  has no model: time those on the netlist and SPEF (:doc:`integration`).
- Two RAM clock pins can share one clock leaf; the clock-slew stage mends the
  one such leaf, and the tree itself is unchanged.
- The ECO's shift-mode session does not time registers behind held clock
  gates; its hold repair with ``scan_en`` free covers those paths.
- The RAM views are typical only, the drc check judged 62 of the die's 306
  windows, and the equivalence and RTL checks compare with ``scan_en`` = 0
  only.

Release 1.0
-----------

Release 1.0 is commit a035776. It holds the frozen RTL of Andijan-LSU
(commit 1c446f2), its testbench and reference model, the flow that builds the
routed database and GDS from it, the sign-off configuration with the locked
limits, and the small hand-off views of the release database.

On the release database (run 12, run record "Release database and its
sign-off" under ``runs/``) the sign-off command gave SIGNOFF PASS at this
commit, both in a normal run and with ``--release``, and the hand-off views
rebuilt equal to the committed ones. The project's own checks passed. The
hand-off checks failed on the timing model, which was open in release 1.0 and
is closed in release 1.1.
A clean clone of this commit then rebuilt the same database from an empty
build folder (run 13, run record "Release commit rebuilt from an empty build
folder" under ``runs/``), and the whole sign-off with ``--release`` passed on
it.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, top ``andijan_lsu``
     - ``rtl/``
   * - testbench (twelve runs), L2 model, RAM models, reference model
     - ``tb/``, ``model/``
   * - Murphi models of the L2 port and the pipeline
     - ``model/``
   * - flow: synthesis settings, constraints by mode, stages to GDS, the
       scripted ECO stage, pinned thread counts
     - ``flow/``
   * - the project's own checks and their failing cases
     - ``scripts/``, ``formal/``, ``tests/cases/``
   * - sign-off configuration and locked limits
     - ``signoff/``
   * - hand-off views: abstract, timing models at SS and FF, plain SDC of the
       ``func`` and ``shift`` modes
     - ``handoff/``
   * - plan, interface, design review, protocol models, verification,
       integration notes, hand-off note
     - ``doc/``
   * - run table, run records, sign-off record, layout pictures
     - ``runs/``

``make signoff`` builds the routed database, GDS, netlists and SPEF, which are
not committed, and ``make handoff`` writes all the views into
``build/handoff/``.

Figures
~~~~~~~

From run 12, the sign-off command on the release database: setup +11.9 ps at
SS, hold +8.9 ps at FF, port registers within 16.4 ps of their mean clock
arrival, 70.6 mW with 1.56% static IR drop, 0 router markers and 0 drc
violations, 51,461 instances (47,608 standard cells, 3,844 taps, 9 RAMs) on a
334.80 x 83.70 um die. The bench meets every frozen latency and throughput
(hit load 6 cycles, gather 4, 14.4 GB/s, one gather a cycle, stores 2 issue
cycles, crossing loads 2). :doc:`handoff` gives the latency of each access
class.

Open in this release
~~~~~~~~~~~~~~~~~~~~

- The fast timing model holds only the longest clock-to-output paths, so it
  reads hold at the outputs up to 251 ps better than the routed netlist (run
  12's timing-model check on the release database). Time hold at the outputs
  on the netlist and SPEF. This was listed in ``signoff/pending`` and is
  closed in release 1.1.
- Each hand-off SDC is exact for setup at SS and hold at FF only. Release 1.1
  has one file for each mode and corner.
- The RAM views are typical only, so timing, power and IR drop through the
  RAMs are estimates, and the GDS holds the RAMs as empty cells.
- The drc check judged 62 of the die's 306 windows.
- The equivalence and RTL checks compare with ``scan_en`` = 0 only.
