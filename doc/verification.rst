Verification
============

The block is tested by one self-checking top-level testbench,
``tb/andijan_lsu_tb.sv``, written from :doc:`interface`. It drives the issue
port and the AHB-Lite slave, answers the L2 port with the model in
``tb/lsu_l2_model.sv``, and checks every response, every L2 request and every
register read against the reference model in ``model/lsu_ref_pkg.sv``. The
model predicts the cache contents, the victim of each miss, the write-backs
and refills, the gather-buffer entries with their poison bits, and the CSR
values. Besides data, the bench checks the exact latency of every gather and
of every load accepted with no older miss or command in progress, the idle
value of every output, and that ``req_ready`` falls only for a reason that
:doc:`interface` gives.

You run the bench, coverage and mutants with the sign-off command::

   signoff run signoff/andijan_lsu.toml --only bench,mutants,coverage -j 4

Bench runs
----------

The bench has twelve runs, named by their plusargs, which is as many as the
sign-off command takes. Together they simulate in about 2.2 s. R1 to R16 are
the findings in :doc:`design_review`.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Contents
   * - ``test=workload``
     - First aligned, unaligned and crossing hit loads, a stream of crossing
       hit stores, plain and strided gathers, and loads and gathers
       interleaved, each at its exact latency (also alone as
       ``+test=latency``). Then streams of hit loads, gathers, hit stores and
       crossing loads, and mixed traffic with misses. It prints the figures
       below and gives the activity for power.
   * - ``test=hazards``
     - Accesses behind a dirty miss (R1), store miss then load and two misses
       in one set (R2), replayed loads against gathers (R3), a crossing store
       then a load of its bytes (R5), load and store pairs at distances 1 to 6,
       and the counterexamples of both protocol models.
   * - ``test=gather``
     - Random and strided gathers, GB_WRITE then gather back to back, fill,
       write and gather on one group (R4), gathers held behind a fill.
   * - ``test=l2``
     - L2 back-pressure and slow beats, every set through both victim choices
       with write-backs, CLEAN_ALL and INVALIDATE_ALL, failed refills in every
       set, a refill beside an invalid way that keeps its old tag, L2 errors on
       GB_FILL (R10), LOAD, STORE and crossing accesses, and a core reset
       during a delayed refill (R9).
   * - ``test=core_reset``
     - Core reset in mid write-back and mid refill (R6), in mid traffic and
       during CLEAN_ALL, and a request in the first cycle after the reset ends.
   * - ``test=fabric_reset``
     - Fabric reset in mid AHB traffic with the core busy, during CLEAN_ALL, and
       alone with the core idle, each followed by an AHB write and read in the
       first cycle after the reset ends (R7).
   * - ``test=ahb``
     - Reset values, W1C and read-only bits, ERROR responses, pipelined
       transfers, counters against traffic and at wrap, both commands against
       traffic, both commands at once with dirty lines in the last set, a
       command whose last write-back the L2 holds off for 300 cycles while
       STATUS is polled, and core resets during AHB accesses (R8).
   * - ``test=random +seeds=1-3``
     - Seeds 1 to 3 in turn (each also alone as ``+seed=N``), six phases of
       random operations each, including reserved codes and the top of the
       address space, with random L2 delays, errors and commands. Seed 3 also
       applies a core or fabric reset in each phase.
   * - ``test=victim_error``
     - Refills that fail on beat 0, 1, 2 or 3 with a clean or dirty victim,
       then loads of the victim and of the missing line and a CLEAN_ALL (R13).
   * - ``test=reset_overlap``
     - A read outstanding while the core and fabric resets overlap in either
       order, each reset alone, and ``l2_rst_n`` inside a core reset with and
       without a fabric reset (R14). ``l2_rsp_ready`` is checked every cycle.
   * - ``test=crossing_error``
     - A 16-byte store at byte 60 of a line, with an L2 error on either line,
       clean and dirty, both lines hit and both miss (R15).
   * - ``test=fabric_reset_csr``
     - A counter or STATUS write cut by 107 fabric resets swept through the
       window in which the core domain samples it (R16).

Release 1.2 bench
~~~~~~~~~~~~~~~~~

Release 1.2 changes ERROR_ADDR and ID, and its bench and reference model are
a patch on the frozen ones (``eco/release_1_2_bench.patch`` at commit 9881fd1), applied with the
RTL patch to a copy under ``build/eco1/src`` by ``make eco-src``. The model
loads ERROR_ADDR only while L2_ERR is clear, and takes the address of an error
that meets the clearing write. ``+test`` takes a comma-separated list, so the
release 1.2 configuration keeps twelve runs: ``test=victim_error,crossing_error``
runs those two in one simulation, and ``test=release_1_2`` runs the seven new
tests below in order. Each also runs alone by its name.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Test
     - Contents
   * - ``first_error_kept``
     - Two failing loads back to back, then a failing STORE, GB_FILL, crossing
       LOAD and a failing refill behind a dirty victim's write-back, none of
       which is captured. Writes that miss one term of the clear (STATUS with
       0x5, or 0x2 to ERROR_ADDR, ID or LOADS) leave L2_ERR set.
   * - ``first_error_after_clear``
     - After a clear, ERROR_ADDR keeps the old address until the next error,
       which is captured, and the one after it is not.
   * - ``first_error_meets_clear``
     - The failing beat swept across a STATUS access one ``clk`` cycle at a
       time. Reads find the step at which the error lands in the access's
       cycle, and clearing writes at every step must give the old address
       before it and the new address with L2_ERR set from it on (R17).
   * - ``first_error_crossing``
     - A crossing LOAD that fails in both lines reports its ``req_addr``, and
       one that fails only in line B after a clear reports ``req_addr`` too.
   * - ``first_error_core_reset``
     - A core reset clears both registers, in mid traffic too, and the error
       of the first operation after it ends is captured.
   * - ``first_error_fabric_reset``
     - A fabric reset alone with L2_ERR set changes neither register, and an
       error during it is captured only while L2_ERR is clear.
   * - ``id_version``
     - ID reads 0x4C53_0280 after writes and both resets.

All seven failed on the release 1.1 RTL with the patched bench, on the
kept address or on ID 0x01. The naive "error and not L2_ERR" enable passed
the twelve release 1.1 runs, and it and five other hand-made wrong enables
and clears in ``lsu_csr`` failed ``test=release_1_2``. Write-backs
carry no error on the L2 port, so an error on a write-back can't be tested.

Release 2.0 RAM clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 runs release 1.2's bench, which is locked, unchanged on the RTL
with the RAM clock gates. Each RAM wrapper asserts that its RAM is never
enabled while its gate is closed. The bench was run on copies of the RTL with
a faulty gate enable, once with the assertion and once without it, to see
whether its own data checks catch each fault:

.. list-table::
   :header-rows: 1

   * - Fault
     - With the assertion
     - Without it
   * - tag RAM gate opened by the AG lookup only
     - 12 of 12 runs fail
     - 12 of 12 fail
   * - bank gate without the miss unit's line access
     - 12 of 12
     - 12 of 12
   * - bank gate without the store held in DR
     - 11 of 12
     - 11 of 12
   * - hi RAM gate opened by TC lookups only
     - 12 of 12
     - 12 of 12
   * - tag RAM gate without the clean-all's tag read
     - 7 of 12
     - 5 of 12
   * - each half of a pair gated by its own need (review case 2.1)
     - 11 of 12
     - 8 of 12
   * - gates whose SE pin ignores ``scan_en``
     - 0 of 12
     - 0 of 12

The bench holds ``scan_en`` low, so the last fault passes it.
``scripts/ram_gate_scan.sh`` (``tests/ram_gate_scan_tb.sv``) covers it: it
counts the RAM clock edges with the gate enable low and high and with
``scan_en`` alone, and writes and reads a word during shift. ``make
ci-ram-gates`` runs it on the RTL and on a copy with the fault, which must
fail.

Figures
-------

The workload run prints these figures. Latency is counted as :doc:`interface`
defines it, from the cycle in which a request is accepted to the cycle in
which its response is valid. A load latency figure takes every load accepted
with no older miss or command in progress, over the whole run. A gather
latency figure takes every gather, because a miss does not delay gathers.
Stores have no
response, so their figures are issue cycles per store, taken from a
back-to-back stream in which every gap between acceptances must be exactly
that long. The load bandwidth is taken at 900 MHz.

.. list-table::
   :header-rows: 1
   :widths: 28 42 14 16

   * - Figure
     - Measured over
     - Limit
     - Measured
   * - ``load_gbps``
     - 96 back-to-back hit loads, 16 bytes each
     - at least 14.4
     - 14.4
   * - ``gathers_per_cycle``
     - 96 back-to-back gathers, one in three strided
     - at least 1.0
     - 1.0
   * - ``hit_latency_cycles``
     - every hit load that is not a crossing one, largest value
     - at most 6
     - 6
   * - ``gather_latency_cycles``
     - every gather, largest value
     - at most 4
     - 4

Cycles by access class
~~~~~~~~~~~~~~~~~~~~~~

Each class with a fixed latency prints its largest value under the name in
the table and its smallest under the same name with ``_min`` before
``_cycles`` (for example ``aligned_hit_latency_min_cycles``). The bench checks
every access of these classes against its exact latency, so the two agree
whenever the run passes. If no access of a class is answered, or no load is
replayed, the run fails before it prints any figure. Note that
``crossing_load_cycles`` counts issue cycles, and the latency of a crossing
load is ``crossing_load_latency_cycles``.

.. list-table::
   :header-rows: 1
   :widths: 26 32 10 16 16

   * - Class
     - Figure
     - Cycles
     - Limit
     - Accesses
   * - LOAD hit, aligned
     - ``aligned_hit_latency_cycles``
     - 6
     - 6
     - 56
   * - LOAD hit, unaligned within a line
     - ``unaligned_hit_latency_cycles``
     - 6
     - 6
     - 274
   * - LOAD hit, crossing a line
     - ``crossing_load_latency_cycles``
     - 7
     - 7
     - 93
   * - LOAD crossing a line, issue
     - ``crossing_load_cycles``
     - 2
     - at most 2
     - 48
   * - GATHER
     - ``index_gather_latency_cycles``
     - 4
     - 4
     - 198
   * - GATHER_STRIDE
     - ``stride_gather_latency_cycles``
     - 4
     - 4
     - 116
   * - STORE within a line, issue
     - ``store_cycles``
     - 2
     - at most 2
     - 48
   * - STORE crossing a line, issue
     - ``crossing_store_cycles``
     - 3
     - 3
     - 15
   * - LOAD that missed or was replayed, largest delay from acceptance
     - ``replay_delay_max_cycles``
     - 86
     - none
     - 231

The limits of ``hit_latency_cycles``, ``gather_latency_cycles``,
``load_gbps``, ``gathers_per_cycle``, ``store_cycles`` and
``crossing_load_cycles`` are goals of the sign-off configuration. The other
limits are the specification's and are checked by the bench alone. The
figures above come from the ``test=workload`` run of the ``bench`` check in
run 14's sign-off (``make signoff`` at commit 62da68b, frozen RTL). You can
repeat the bench alone with::

   signoff run signoff/andijan_lsu.toml --only bench -j 2

The replay delay depends on the random L2 delays and on the order of the
mixed traffic, so it moves whenever the workload changes (it was 96 before the
crossing-store stream was added). The bench rows of ``runs/signoff.csv``
were renewed by the same run with ``--record``.

``tests/cases/bench_no_stride_gather.patch`` shows the class check failing.
It makes the bench issue every strided gather as a plain one. With the patch
applied to a copy of the project, the workload run ends with::

   BENCH FAIL stride_gather_latency: only 0 seen, expected at least 1 (cycle 7176, 7973000)

Coverage
--------

All runs together reach 98.9% of the RTL's lines (538 of 544) and 98.4% of its
branches (250 of 254) on the frozen RTL, in the ``coverage`` check of run 14's
sign-off. No exclusion is used. The branches not reached are the ``default``
arms of the AHB and miss-unit state machines, which no legal state code
reaches, a pending command with neither CTRL bit set, which the CSR never
starts, and the miss unit waiting in ``DONE_WAIT`` for the command flag to
fall, which it already has when that state is entered. When the random seeds
were merged into one run, a combined CLEAN_ALL and INVALIDATE_ALL whose last
set holds a dirty line was no longer reached (98.5% and 98.0% in run 11's
sign-off of the frozen RTL). ``test=ahb`` now runs that case directly, in
three variants.

Mutants
-------

In run 14's sign-off, with the default draw, the bench catches 30 of 30
mutants over all modules (one more was set aside by the tool as an address bit
inverted at every access of the tag RAM) and 19 of 20 in control logic (four
more were proved equivalent). Two control mutants survived earlier versions of
the bench and are now caught in ``test=l2``:

- a missing lookup that moves the LRU bit of its set (``tc_hit`` stuck at 1
  in ``hit_here``) shows once the refill fails, because the next miss in that
  set then evicts the wrong way and a later load of the kept line misses;
- a fill of way 0 that also sets the valid bit of way 1 (the way condition
  in the valid update stuck at 1) shows once way 1 holds an old tag with data
  that differs from the L2. Each set is filled in both ways, way 1 by a
  store, then invalidated, and way 0 is refilled. A load of the old way 1
  line must miss and return the L2 data.

One control mutant survives in the tool, because the tool's own proof of it
does not finish within its limit. It changes no port value under any inputs,
for the reasons below, and a proof of the project's own shows it equivalent.

Survivor 92, the AG index register loaded in every cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tool describes the mutant as ``u_issue.issue stuck at 1 as the condition
of 'if (issue) begin', in the logic of u_issue.ag_index`` (line 288 of
``rtl/lsu_issue.sv``). It makes ``ag_index`` load the issue-port index in
every cycle instead of only when an operation issues. The register feeds only
``lsu_agen``, and there only two things:

- the eight gather entry addresses, registered into ``tc_entry``. They reach
  the gather-buffer read register, whose clock is enabled by ``tc_gather`` (a
  gather valid in TC) or by ``scan_en``. The response takes that register
  only for a gather valid in DR;
- the group ``ag_group``. It is used as the gather-buffer write group when a
  GB_WRITE is valid in AG, and after three register stages when a GB_FILL is
  valid in RO. The write group is read only with the write enable.

A gather, GB_WRITE or GB_FILL is valid in AG for exactly one cycle, the cycle
after the edge at which it issued, because none of them crosses a line and the
pipeline never stalls. A replayed GB_FILL also issues again, with ``issue``
high. At that edge the register loads in the design and in the mutant alike,
so in every cycle in which its value is used the two agree. The only
operations valid in AG without an issue edge are the second passes of
crossing loads and stores, which use neither the entry addresses nor the
group. The enable therefore only saves power, and the mutant is equivalent.
The AG write-data register under the same enable (mutant 91) was proved
equivalent by the tool.

Proof of survivor 92
~~~~~~~~~~~~~~~~~~~~

You prove the mutant equivalent with::

   scripts/prove_mutant_92.sh

The script copies ``rtl/lsu_issue.sv`` to ``build/formal/mutant_92/`` and
applies ``formal/mutant_92/mutant_92.sed``, which moves the ``ag_index`` load
out of ``if (issue)`` into a register of its own. This is the tool's change
written in the source, since with the condition stuck at 1 the register loads
``issue_index`` in every cycle. SymbiYosys then reads
``formal/mutant_92/mutant_92.sby``, which builds two copies of the path in
``formal/mutant_92/gather_path.sv``, one with the original issue stage and one
with the mutant, and joins them into a miter whose assertion fails when any
output differs. ABC proves the miter in two steps. Signal correspondence with
six frames of induction merges the registers that both copies hold alike
(6,677 latches of the AIG down to 3,438), and PDR proves the rest. The script
ends with PASS only when the prover reports PASS, and fails on anything else,
including a time-out after 1,200 s.

The path holds the four modules that ``ag_index`` reaches (``lsu_issue``,
``lsu_agen``, ``lsu_gather_buf`` and ``lsu_resp``), connected as in
``andijan_lsu``. Its outputs are every net by which these modules drive the
rest of the top, the response port included. ``ag_index``, the gather entry
addresses, the write group and the gather-buffer contents are therefore
compared only through what the rest of the design sees. Its inputs are every
net that enters these modules, free in every cycle and equal in both copies.
The result holds for the whole design, because as long as the outputs agree,
the rest of the design returns the same values to both copies.

The proof rests on these conditions:

- Both copies start with every register at zero, as the sign-off command's own
  proofs do. ``rst`` is a free input, so every reset sequence is covered,
  including none.
- ``scan_en`` is free as well, so the proof also covers the clock gates held
  open for scan. The RTL has no scan chains, because they are stitched after
  placement.
- The kit's clock gate cell is modelled in ``formal/mutant_92/icg_model.sv``
  by its Liberty function (``latch_posedge_precontrol``). Yosys
  (``formalff -declockgate``) turns each gated register into a register of
  ``clk`` with the gate's enable, which keeps its behaviour, and the setup
  stops if a latch or another clock remains.
- No input is constrained, apart from the single-clock model of ``clk``
  itself.

A run with ``tests/cases/ag_index_constant.sed``, which loads ``ag_index``
with zero at every issue, must fail, and it does. The prover finds a
counterexample in which a gather with non-zero indices issues in the first
cycle and the mutant reads other entries, so ``resp_data`` differs four cycles
later.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Mutation
     - Result
     - Time (one process)
   * - ``formal/mutant_92/mutant_92.sed``
     - PASS, property proved
     - 108 to 198 s in four runs when the script was written (commit
       46d17b6), 105 s in run 14's own checks
   * - ``tests/cases/ag_index_constant.sed``
     - FAIL, counterexample at step 4 (``resp_data``)
     - 84 and 122 s in two runs when the script was written

The times at commit 46d17b6 were taken while a place-and-route run used 12 of
the machine's 15 cores. Signal correspondence takes most of the time, and PDR
about 12 s. CI does not run the proof. Plain PDR gave no result in two earlier
attempts. On a first version, which modelled the clock gates as latches on a
free clock (9,470 latches), it ran for 15 minutes, and on the final miter it
was stopped undecided after about four minutes. The sign-off command still
counts the mutant as a survivor, because its own proof stays undecided, and
the bars allow for it (19 of 20 control mutants caught).

Netlists
--------

The twelve runs pass on netlists through the sign-off command's gate-level
simulation, which starts every register and RAM word at random values or at
all ones. On the synthesized and final netlists of the frozen RTL (run record
"Routed design of the frozen RTL and the whole sign-off") all 24 items
passed. ``equiv`` proved the final netlist equal to the synthesized one, and
``rtl`` matched it to the RTL with ``scan_en`` low, by proof except for 9 of
18,968 compare points (``u_ahb.csr_word`` bits), which rest on 20,000 random
cycles.

Two checks of the project's own cover what the bench cannot see, and the
note "Own sign-off scripts" says how each was shown to fail:

- ``scripts/four_state_sim.sh`` runs a short four-state simulation in Icarus
  and fails if a control output is unknown after reset. It failed on the first
  placed netlist, because the miss unit's victim way register had no reset and
  synthesis had merged its two uses into one gate. The register now has a
  synchronous reset, and the final netlist of run 14 passes.
- ``scripts/scan_shift_sim.sh`` traces the nine scan chains in a database and
  shifts a pattern through all of them at once. It passes on run 14's final
  database, with 737 or 738 flops on each ``clk`` chain and 84 on the ``hclk``
  chain, and leaves the 40 spare flops off the chains.

Cell models
~~~~~~~~~~~

Both scripts simulate the netlist with the kit's behavioural Verilog models of
the standard cells. The platform ships these for RVT only
(``platforms/asap7/verilog/stdcell``). Neither ``$FLOW_HOME`` nor the ASAP7
PDK installation holds LVT or SLVT Verilog models, although both hold Liberty,
LEF, GDS and CDL views of all three Vts. Each script therefore writes an LVT
and an SLVT copy of the five RVT model files under its work folder, with every
module renamed from the ``_R`` suffix to ``_L`` or ``_SL``. The netlist is
simulated as written, and each cell binds to a model named for its own Vt.

The copies are written only after ``scripts/check_vt_twins.py`` has matched
every LVT and SLVT master of the netlist with its RVT twin, the RVT master of
the same name. Both scripts run the check on the netlist they are about to
simulate, and they fail when it fails. You can also run it on its own, on a
netlist or a database::

   scripts/check_vt_twins.py build/andijan_lsu/1_synth.v

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Source
     - What must match
   * - Every LVT, RVT and SLVT NLDM Liberty file of the kit, at FF, SS and TT
     - Pins and directions, power pins, the ``function`` of each output
       (compared as a truth table, so the operand order may differ),
       ``three_state``, ``state_function`` and ``internal_node``, the ``ff``,
       ``latch`` and ``statetable`` groups with all their attributes
       (``clocked_on``, ``next_state``, ``clear``, ``preset`` and the like),
       the clock gating attributes, and ``test_cell`` where present
   * - RVT behavioural models
     - A module for the twin, whose ports are the twin's Liberty pins less
       the internal ones
   * - CDL netlists of the PDK, one for each Vt
     - The same ports and the same devices with the same fin counts, where
       only the device model (``nmos_lvt`` against ``nmos_rvt``) may differ

Timing, power, capacitance, voltage and area attributes are not compared. Any
other attribute or group in a cell fails the check as unclassified, so a
Liberty file with new content cannot pass unread. An unreadable file, a missing
view or a netlist without standard cells also fails it.

One difference in the kit is accepted. The RVT FF library leaves
``driver_type`` off the outputs of ``TIEHIx1`` and ``TIELOx1``, where every
other library gives ``open_drain`` and ``open_source``. The check prints the
acceptance on every run whose netlist uses those cells.

On a netlist that instantiates every LVT and SLVT cell name of the kit's
Liberty files, 404 of the 422 masters match their twins. The other 18 are the
multi-bit flops of the kit's ``FAKE`` Liberty files (``DFFHQNV2X``,
``DFFHQNV4X`` and ``DFFHQNH2V2X``, sizes x1 to x3), which have neither a
behavioural model nor a CDL netlist at any Vt. A netlist that uses them fails
the check. The flow does not read those libraries, which belong to the
platform's flop clustering, and that is off.

With these models both scripts were first run on the flow of commit 4c12999
before its routing. ``make own-checks`` now runs both on the final database,
and the last row is from the own checks of run 14's ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Input
     - LVT and SLVT cells
     - Result
   * - Synthesized netlist
     - 6,918 and 9,573 of 61 masters
     - ``four_state_sim.sh`` PASS, 3,062 samples, none unknown
   * - Placed database
     - 11,248 and 4,230 of 68 masters
     - ``four_state_sim.sh`` PASS, 3,062 samples, none unknown.
       ``scan_shift_sim.sh`` PASS, nine chains, no wrong bit
   * - Final database, run 14
     - 12,049 and 4,491 of 136 masters
     - ``four_state_sim.sh`` PASS, 3,062 samples, none unknown.
       ``scan_shift_sim.sh`` PASS, nine chains, no wrong bit

The models are behavioural. Icarus ignores their ``specify`` blocks, because
the scripts do not pass ``-gspecify``, and no SDF is annotated. These
simulations are therefore timing-free and check function only. The Vt flavours of a cell differ only in timing and power,
which these simulations do not use, so the renamed models test nothing about
the Vt itself. Timing at every Vt is left to the static timing analysis of the
sign-off command. That the RVT models implement the RVT Liberty functions is
taken from the kit, and the check compares only their port names.
