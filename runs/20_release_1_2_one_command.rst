Release 1.2 from one command
============================

Run 20 is the clean run that commit 10a82d0's fix had not had. Commit 9881fd1,
the last commit of release 1.2, was cloned into a fresh checkout under the
cache folder, with its ``build`` folder linked to an empty folder and no
copy of the lead's lock folder beside it. One ``make signoff``
was started there at 12:55:59 UTC, with no step by hand. It built release 1.1
from synthesis to GDS and its views, release 1.2's patched sources and
reference netlist (``eco-synth``, now a dependency of the target), the ECO on
release 1.1's final database and its views, and ran both configurations of
the sign-off command side by side, then the own and hand-off checks of both.
``signoff run --release`` then ran on both configurations in the same build.

The lock now holds release 2.0's bench, so the lock check had nothing to
compare there (the command reported ``lock`` as not applicable, since no lock
folder lay beside the clone), as in run 13.

Results
-------

.. code-block:: text

   SIGNOFF PASS andijan_lsu: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS andijan_lsu_eco1: 30 passed; not applicable: lock, antenna, levels, faults
   own checks: PASS
   handoff checks: PASS
   eco-spare-case: PASS, the ECO stopped for want of a free kit
   eco own checks: PASS
   eco handoff checks: PASS
   make signoff exit 0

``make signoff`` exited 0 at 16:29:34 UTC, after 3 hours 34 minutes. Run 19
took 2 hours 51 minutes. Run 20 shared the machine with release 2.0's first
layout (run 21) and its probes, so its stage times are not comparable.
``signoff run --release`` then gave **SIGNOFF PASS** for both configurations
(release 1.1: 29 checks; release 1.2: 30), ending at 16:58:55 UTC. Each
passed one check fewer than in run 19, where the lock check had a lock to
compare.

Every database equals run 19's by md5: release 1.1's floorplan, placement,
clock tree, route and final database and DEF, and release 1.2's final
database and DEF. Release 1.2's reference netlist differs from run 19's only in
the build folder's path inside its source attributes. The seven small views of
each release rebuilt equal to the committed ones (``rebuilt`` 7 of 7 in both),
and ``record`` compared 33 of 33 figures in both.

.. list-table::
   :header-rows: 1

   * - Database
     - md5, runs 19 and 20
   * - release 1.1 ``6_final.odb``
     - 5ddab1b8ba46e28860705bfd0e97a9d0
   * - release 1.1 ``6_final.def``
     - 01dae8d1c9e50f9e786692f8abd7e099
   * - release 1.2 ``6_final.odb``
     - f4203cbd8f23b3421fd1b10cc5d394ba
   * - release 1.2 ``6_final.def``
     - d3ea9f1fd338edeae94f7072844eb0de

Excepted endpoints
------------------

The ``exceptions`` check counts 1,323 excepted endpoints at release 1.1 and
1,451 at release 1.2, with the same constraint files. The command's audit
tables (``timing/MODE/SS/audit.tsv`` of each configuration) give the number
of endpoints that each exception covers:

.. list-table::
   :header-rows: 1

   * - Exception (``func.sdc`` line; ``shift.sdc`` line)
     - func, 1.1 and 1.2
     - shift, 1.1 and 1.2
   * - ``set_max_delay`` and ``set_false_path -hold`` from ``rst_n`` (80, 81; 52, 53)
     - 1 + 1, 1 + 1
     - 1 + 1, 1 + 1
   * - ``set_max_delay`` ``hclk`` to ``clk`` (86; 58)
     - 295, 327
     - 294, 326
   * - ``set_false_path -hold`` ``hclk`` to ``clk`` (88; 60)
     - 295, 327
     - 295, 327
   * - ``set_max_delay`` and ``set_false_path -hold`` ``clk`` to ``hclk`` (87, 89; 59, 61)
     - 35 + 35, 35 + 35
     - 35 + 35, 35 + 35
   * - sum
     - 662, 726
     - 661, 725

The difference is 32 endpoints under each of the two ``hclk`` to ``clk``
exceptions in each mode, 4 x 32 = 128. They are the 32 ERROR_ADDR registers.
Release 1.2's enable of ERROR_ADDR contains the clearing STATUS write
(``l2_clear``), which is decoded from the AHB request's held word, write flag
and write data (``u_ahb.csr_word``, ``u_ahb.csr_write``, ``u_ahb.csr_wdata``
on ``hclk``). The audit lists each of them with an ``hclk`` start, for example
``u_csr.error_addr[3]`` from ``u_ahb.csr_write``. Those paths are the
qualified AHB crossing that the constraints already bound to one ``clk``
period, as for the other status bits, so the constraints need no change.

What was not checked
--------------------

The run covers what ``make signoff`` covers at 9881fd1. The drc check sampled
62 of the die's 306 windows in both configurations, as before.
