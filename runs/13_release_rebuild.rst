Release commit rebuilt from an empty build folder
=================================================

The release commit a035776 was cloned into a fresh checkout, with its build
folder linked to a new, empty cache folder, and ``make signoff`` ran there in
one go with the committed defaults. The sign-off command then ran again with
``--release`` on the same build (``--out build/signoff/release``, so that the
first run's report stayed), once the first run's verdict was printed and
while the own checks went on. For part of the time other jobs ran beside it
on the machine: ``make ci`` from another clone, and a sign-off and a release
run on the main checkout's build.

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Minutes
   * - synthesis
     - 1
     - 1.6
   * - floorplan
     - 12
     - 1.5
   * - power grid
     - 12
     - 0.9
   * - placement
     - 12
     - 11.5
   * - clock tree
     - 12
     - 1.8
   * - global route
     - 12
     - 10.8
   * - detailed route
     - 12
     - 59.8
   * - ECO (extraction, repair, incremental route)
     - 12
     - 36.2
   * - final, GDS
     - 12
     - 2.6

The flow took 2 hours 8 minutes. Every database from placement on equals run
12's byte for byte (``md5sum`` of ``4_place.odb``, ``5_cts.odb``,
``5_2_route.odb`` and ``6_final.odb``), so the stages repeat exactly at the
pinned thread counts. The synthesized netlist differs only in the source paths
that Yosys writes into it, and the GDS only in its header.

Results
-------

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed
   PASS  record       33 of 33 items passed
   SIGNOFF PASS andijan_lsu: 30 passed; not applicable: frozen, antenna, levels, faults
   own checks: PASS
   timing_model: FAIL
   handoff checks: FAIL

The own checks passed (scan shift, four-state, Vt mix, macro shapes, clock
skew, floorplan and chains, withdrawn macro, survivor-92 proof). The hand-off
checks failed on the timing model, as on run 12's database (the model's
clock-to-output arcs hold only the longest path), so ``make signoff`` ended
with a non-zero status for that listed miss alone. The committed hand-off
views rebuilt equal, and the figures lay within the record's bounds.

The release run, ``signoff run signoff/andijan_lsu.toml --release -j 8``, took
18 minutes on the same build:

.. code-block:: text

   SIGNOFF PASS andijan_lsu: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.0 (commit a035776) therefore stands on a build from an empty folder
in a clean checkout at that commit, and the same figures as run 12.

