Design review
=============

The plan was reviewed before any design work, by reviewers who had no part in
it and were given only the requirements and the plan. Each worked concrete
cases through it step by step, one looking at ordinary operation, one at
limits, errors and mode changes, and one at area, pin and timing budgets. Only
faults that could be shown with a failing case were reported. The plan was
then fixed, and :doc:`plan` and :doc:`interface` describe the fixed design.
No requirement was eased.

The table lists each finding with its failing case, its severity, the fix, and
the testbench run, protocol model or layout run that covers it. Bench runs are
named by their plusargs. The protocol models are run by ``make model`` and
described in :doc:`protocol_models`.

The last column names the run on the frozen RTL (commit 1c446f2) that covers
each finding. Run 14 is the whole sign-off of the release 1.1 database (run
record "Release 1.1 database" under ``runs/``). Its ``bench`` check ran the
twelve bench runs on the RTL, and its ``gatesim`` check ran them on the
synthesized and final netlists. The protocol models describe the
protocols, not the RTL, so they appear only in the column before.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 26 20 14

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Run on the frozen RTL
   * - R1
     - A LOAD misses on a dirty victim and a GATHER accepted in the next cycle
       is frozen behind it, so the gather answers after cycle 14 instead of
       cycle 4.
     - serious
     - Younger gathers and GB_WRITEs complete under a miss. The frozen
       latencies apply to accesses accepted with no older miss or command in
       progress. A replayed access counts its latency from the replay, and
       the bench reports its whole delay separately.
     - ``+test=hazards`` (gather and hit load right behind a dirty miss),
       ``+test=workload`` (``hit_latency_cycles``,
       ``gather_latency_cycles``)
     - run 14: ``bench`` (12 runs) and ``gatesim`` (24 items) pass
   * - R2
     - A STORE misses and a LOAD of the same bank, frozen in REQ, reads bank 0
       at the edge at which the replayed store writes it. Two misses in one
       set rewrite the tag word from a stale copy.
     - serious
     - Younger cache operations are squashed into a two-entry replay queue
       and re-enter through the issue stage, with their bubbles, tag reads
       and response reservations applied again.
     - ``model/pipeline.m``, ``+test=hazards``
     - run 14: ``bench`` and ``gatesim`` pass
   * - R3
     - A LOAD replayed straight into AG in cycle R answers in cycle R+5, and a
       GATHER accepted in cycle R+1 answers in the same cycle, so one response
       is lost.
     - serious
     - Replays re-enter through the issue stage and reserve their response
       cycle (as for R2).
     - ``model/pipeline.m`` (at most one response per cycle),
       ``+test=hazards`` and the bench's check of the response port
     - run 14: ``bench`` and ``gatesim`` pass
   * - R4
     - A GB_FILL of group 2 followed by a GB_WRITE of group 2 lets the older
       fill overwrite the younger write, or both write in one cycle.
     - serious
     - GB_WRITE writes at the end of cycle 1, and gathers and GB_WRITEs are
       held while a GB_FILL is in flight.
     - ``+test=gather`` (fill, write and gather on one group, and write then
       gather back to back)
     - run 14: ``bench`` and ``gatesim`` pass
   * - R5
     - A STORE at 0x3C writes bank 0 in pass B at the end of cycle 4, and a
       LOAD of 0x40 accepted in cycle 2 reads bank 0 at the same edge.
     - serious
     - A crossing store takes three issue cycles. ``store_cycles`` measures
       stores within a line.
     - ``+test=hazards`` (crossing store followed at once by a load of its
       bytes)
     - run 14: ``bench`` and ``gatesim`` pass
   * - R6
     - ``rst_n`` falls in mid-cycle while ``l2_req_valid`` is high, and
       forcing the L2 handshake low at once gives the L2 a runt pulse.
     - serious
     - Reset synchronizers assert and release on clock edges. Each port
       closes at the edge at which its logic enters reset, and clocks run
       during a reset.
     - ``+test=core_reset`` (core reset in mid write-back and mid refill, with
       the L2 model checking that valid falls only on a clock edge)
     - run 14: ``bench`` and ``gatesim`` pass
   * - R7
     - ``hresetn`` is released after edge E0, and the address phase at E1 falls
       inside the synchronizer delay. The transfer is lost and answered OKAY.
     - serious
     - The AHB-facing registers use ``hresetn`` directly as a synchronous
       reset, and ``ahb_hreadyout`` is high during the reset.
     - ``+test=fabric_reset`` (AHB write and read in the first cycle after
       ``hresetn`` is released)
     - run 14: ``bench`` and ``gatesim`` pass
   * - R8
     - A CTRL write in flight when ``rst_n`` pulses is executed and answered
       ERROR, or the fabric hangs during a long core reset.
     - serious
     - The ``clk`` half of the handshake is reset by the fabric reset, and
       while the core domain is in reset it acknowledges every request with
       an error bit.
     - ``+test=ahb`` (core reset during an AHB write, and a long core reset
       with repeated accesses, each answered within 16 ``hclk`` cycles)
     - run 14: ``bench`` and ``gatesim`` pass
   * - R9
     - A load of X misses, the core is reset, and X is loaded again. The old
       refill's beats enter the new refill with data from before another
       agent's write.
     - serious
     - An owed-beat count survives a core reset. Beats that arrive with no
       refill in progress are dropped, and no read is sent while beats are
       owed. ``l2_rsp_addr`` was removed.
     - ``model/l2_port.m`` (core reset at every point), ``+test=l2`` (core
       reset during a delayed refill, then the same line after its L2 data
       changed)
     - run 14: ``bench`` and ``gatesim`` pass
   * - R10
     - A GB_FILL of group 2 gets an L2 error beat, and the next gather of
       group 2 either hangs or returns old entries with no error.
     - serious
     - Each group of eight entries has a poison bit, and a gather that reads
       a poisoned entry returns ``resp_error`` = 1.
     - ``+test=l2`` (error on a GB_FILL, then gathers of that group and of
       another)
     - run 14: ``bench`` and ``gatesim`` pass
   * - R11
     - The band stack of 14 + 2 + 42 + 2 + 20 um needs at least 6,053 um2 of
       cells at 47% and 4:1. At GATHER_ENTRIES = 64 the core is about
       305 x 76 um and the north band only 16 um. The 14 um south band came
       from a tap rule of another kit.
     - serious
     - The south band is sized from its content (about 6 um) and the north
       band takes the rest. The tap rule on the short rows is checked at the
       first floorplan, and the macros go flush south if it fails.
     - run record "First floorplan" under ``runs/`` (tap check by
       ``signoff run --early``, band heights, entered in :doc:`plan`) and the
       placed layout picture
     - run 14: ``placement`` and ``grid`` pass (taps on every row), and the routed picture
   * - R12
     - The hold buffers on SRAM inputs were budgeted at their fast-corner
       delay of 50 ps. At SS the five buffers take 122 to 149 ps.
     - minor
     - The TC budget is about 810 ps, and every path into an SRAM input
       carries 135 ps for hold buffers.
     - run record "First placement of the real design" under ``runs/``
       (the TC path at SS has 125.5 ps of slack, under the 135 ps reserve,
       so the routed run must show it after hold repair)
     - run 14: the TC path at SS has +30.3 ps of slack after hold repair and
       ECO, the worst setup path of the block (+25.3 ps in run 12)

Second review
-------------

A second reading of the plan against the requirements worked four more cases
by hand. Each was then written as a bench run and run on the design as it
stood. Only R14 failed, and only R14 changed the design.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 26 20 14

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Run on the frozen RTL
   * - R13
     - A refill that gets an error on a late beat, after its dirty victim was
       written back, must not leave the victim valid over the new line's
       bytes, or a later hit on the victim returns them and its next
       write-back sends them to the victim's address.
     - serious
     - None needed. The beats are collected in a line buffer and the banks
       and tag are written only after four good beats, so the victim keeps
       its tag, data and state, as the interface specification states.
     - ``+test=victim_error`` (errors on beats 0, 2 and 3, clean and dirty
       victims, reload of both lines, L2 image after CLEAN_ALL), passing
     - run 14: ``bench`` and ``gatesim`` pass
   * - R14
     - The L2 has accepted a read when the core reset asserts and the fabric
       reset asserts inside it. The overlap cleared the owed-beat count, so
       the first miss after the resets sent its read at once and the old
       line's four beats were written into the new line.
     - serious
     - The count is cleared only by the new input ``l2_rst_n``, which the
       cluster drives low when the L2 side of the port is reset and drops
       its reads, at power-up and only inside a core reset. The core and
       fabric resets leave the count alone.
     - ``+test=reset_overlap`` (both orders of overlap, each reset alone, and
       an L2-side reset with beats owed), failing before the fix; the L2
       port model's third relaxed variant
     - run 14: ``bench`` and ``gatesim`` pass
   * - R15
     - A 16-byte store across two lines, with line A a hit and line B a miss
       whose refill fails, must write no byte of line A.
     - serious
     - None needed. The miss of the second pass in TC cancels the first
       pass's bank write and dirty update in the same cycle, and the replay
       drops the store whole.
     - ``+test=crossing_error`` (error on either line, clean and dirty,
       both lines hit and both miss), passing
     - run 14: ``bench`` and ``gatesim`` pass
   * - R16
     - A fabric reset that asserts while the core domain samples a CSR write
       must not change the address or data on the way, or a partly cleared
       address can start a command.
     - serious
     - None needed. The address, write data and direction registers of the
       handshake have no reset and load only when a transfer is accepted.
       Only the request and state flops are reset.
     - ``+test=fabric_reset_csr`` (a write cut by 107 fabric resets swept
       through the sampling window), passing
     - run 14: ``bench`` and ``gatesim`` pass

Release 1.2 change
------------------

Release 1.2 makes ERROR_ADDR keep the first L2 error (see :doc:`interface`,
"Control and status registers"). The change was worked through the frozen
logic before the patch was written, and the case below shaped it. It is run
on the patched copy of the sources that the release 1.2 configuration reads.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 26 20 14

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Run on the patched RTL
   * - R17
     - An L2 error and the STATUS write that clears L2_ERR meet in one
       ``clk`` cycle. The set of L2_ERR wins, so an ERROR_ADDR enable of
       "error and not L2_ERR" keeps the old, cleared address beside a set
       L2_ERR, and software reads an address that belongs to an error it has
       already handled.
     - serious
     - The enable takes the clear into account: ERROR_ADDR loads on an error
       while L2_ERR is clear or in the cycle of the clearing write.
     - ``+test=first_error_meets_clear``, inside the ``+test=release_1_2``
       run. It sweeps the refill's failing beat across the STATUS access one
       ``clk`` cycle at a time, finds by reads the step at which the error
       lands in the access's own cycle, and checks the clearing write at
       each step. The naive enable passes every other run and fails this one.
     - runs 18 and 19: ``bench`` and ``gatesim`` pass

The random run (``+test=random +seeds=1-3``) mixes every
operation in a small address window with random L2 delays, errors and resets.
It meets many of the cases above by chance, but no finding relies on it.

A later change to the architecture gets the same kind of review, and its
findings are added to this table.

Release 2.0 power recovery
--------------------------

The plan's power changes for release 2.0 (:doc:`plan`, "Power") were reviewed
the same way, by a reviewer who read the requirements, the plan and, for
facts, the RTL and the RAM views. Each case below fixed the plan before the
RTL changed. The tests named here were run on the release 2.0 RTL. Run 21 is
the first layout of release 2.0 (run record "Release 2.0, first layout").

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 26 20 14

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Run
   * - 2.1
     - Reading only the 64-bit RAMs that a load window needs corrupts
       read-modify-write stores. A 16-byte store at line offset 0x08 reads
       bank 0 ``hi`` and bank 1 ``lo`` only, and each bank then writes 128
       bits whose unmasked bytes come from a RAM that was not read.
     - serious
     - Every RAM of a bank is read whenever the bank is read. The two RAMs of
       a pair share one gate enable.
     - The locked bench's stores: ``+test=random +seeds=1-3`` stores at all 64
       line offsets (at least 11 times each) with partial byte enables, and
       ``+test=workload`` sweeps the crossing offsets 49 to 63. A fault run
       that gave each half its own gate fails 8 of 12 runs by data alone.
     - run 21: ``bench`` on the RTL, ``gatesim`` on the synthesized and final
       netlists
   * - 2.2
     - A CTRL clean-all reads a set's tag word in the miss unit's clean state
       with no lookup, store or line access. A gate opened only by those
       stays closed, the old word of another set is taken as the victim's
       tag, and the write-back goes to the wrong L2 line.
     - serious
     - The tag RAM's gate enable is its own enable (the AG lookup or the miss
       unit's tag access), which comes from registers.
     - ``+test=l2``, ``+test=ahb``, ``+test=fabric_reset``,
       ``+test=fabric_reset_csr`` and ``+test=random`` clean and invalidate
       with dirty lines in several sets after unrelated lookups. With the
       clean's tag read left out of the gate they fail by data alone (5 of
       12 runs), and the wrappers' assertion that no RAM is enabled while
       its gate is closed fails 7 of 12.
     - run 21: ``bench``, ``gatesim``
   * - 2.3
     - The store write of DR waits for the tag compare of a crossing store's
       second pass. As a gate enable it would be captured at the gate's
       earlier clock and fail.
     - moderate
     - The bank gate uses the registered store in DR (``dr_store_valid``), so
       a cancelled store clocks its bank once.
     - Placed and routed timing at SS with the gate enable paths listed.
     - run 21: the gate enable paths in the SS timing report
   * - 2.4
     - ICGx1 cannot drive RAM clock pins: two pins of 25 fF each exceed its
       46 fF limit, and one gives about 245 ps of slew at typical against the
       60 ps clock-pin limit.
     - moderate
     - Each RAM has its own ICGx8DC at its clock pin, tapped from the tree so
       that the RAM clock arrives near the registers beside it.
     - Clock-pin slew and electrical checks of the sign-off run, and the
       clock skew report with the RAM pins listed.
     - run 21: ``clocks``, ``electrical``, ``scripts/report_clock_skew.tcl``

No check in the project caught a gate whose SE pin had lost ``scan_en``, since
the bench holds ``scan_en`` low and the RAMs are in no scan chain.
``scripts/ram_gate_scan.sh`` now counts the RAM clock edges with ``scan_en``
alone and writes a RAM during shift. It runs in CI and in the own checks, with
a copy of the RTL whose gates ignore ``scan_en``, which must fail.
