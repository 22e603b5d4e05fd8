Protocol models
===============

The refill port and the pipeline that feeds it are checked as Murphi models
before their RTL is written. Each model is kept at the smallest size at which
requests still collide, and each is explored exhaustively by rumur. You run
both with ``make model`` or ``scripts/run_models.sh``, which needs the Debian
package ``rumur`` and a C compiler. The script fails on any error, on a missing
tool and on a model that runs longer than five minutes. It is not part of CI.

A message that a state does not expect is an error in both models, and so is
the use of an undefined field. Fields of empty slots are undefined so that
they do not multiply the states.

L2 port model
-------------

``model/l2_port.m`` contains the miss unit, the request channel, the owed-beat
count, a core reset and the L2. The miss unit writes back a dirty victim as
four 16-byte write requests, sends one read, and writes the four beats that
answer it into banks 0 to 3. The L2 holds accepted requests in an in-order
queue of two, serves them after any delay, answers each read with four beats
after any delay, and can mark any beat as an error. Another agent can change
any 16-byte chunk of the L2 at any time. A core reset can assert between any
two events. It clears the miss unit, the cache way and ``l2_req_valid``, while
the owed-beat count and the L2 keep their state. Inside a core reset, a reset
of the L2 side (``l2_rst_n``) can drop every request the L2 holds and clear
the count.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
   * - lines
     - 2 (one cache way, so every miss evicts the other line)
   * - data
     - one bit per 16-byte chunk
   * - L2 request queue
     - 2
   * - states
     - 889,344
   * - run time
     - 9 s on 4 threads

The states and run time were measured when the model was written (commit
adfa617). The L2-side reset rule was added later (commit e71a26a), and they
were not measured again.

The model checks the following:

.. list-table::
   :header-rows: 1

   * - Check
     - Kind
   * - a beat enters a refill only if it answers that refill's read
     - assertion (ghost read number)
   * - beats enter banks 0 to 3 in order
     - assertion
   * - no read is accepted while a beat is owed, and the count never exceeds four
     - assertion and invariant
   * - no beat arrives while the count is zero
     - assertion
   * - every accepted write carries a whole chunk of the victim line
     - assertion
   * - a completed refill holds the L2's data as of the read, including the
       other agent's writes and this port's own write-back
     - assertion (ghost copy taken when the L2 serves the read)
   * - the port returns to idle, from every reachable state
     - liveness
   * - a refill completes after every reset
     - liveness

No error was found. The fabric reset and ``l2_rst_n`` are left out. The
owed-beat count is now cleared only by ``l2_rst_n``, which is asserted only
inside a core reset while the L2 drops its reads, so a core reset in the model
never clears it. The case in which the core and fabric resets overlap with
beats owed is a bench case instead. Deadlock
detection in the ordinary sense is weak here, because the reset and the other
agent can always move. The two liveness properties take its place.

Cases found with the checks relaxed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three variants show what the checks catch. Each trace is a bench case. In the
bench, the cycle numbers depend on the L2 model's delays, so a case gives the
order of events and the delays that produce it.

1. Read sent while beats are owed (the miss unit does not wait for the count).
   Load of line X misses and its read is accepted in cycle ``t``. The core
   reset asserts in cycle ``t+1`` before any beat, and releases. The load of X
   is sent again and misses. The new read is presented while four beats are
   still owed. The model stops at "second read outstanding". Bench: hold the
   first beat of the L2 model for at least 20 cycles after the read, and check
   that ``l2_req_valid`` stays low for the new read until the fourth old beat
   has been taken.
2. No owed-beat count at all (the design before review finding R9). Same
   sequence as case 1, and the L2 serves the first read only after the second
   is accepted. The first old beat is written into the new refill ("stale beat
   enters a refill"). Bench: as case 1, with another write of line X to the L2
   model between the two reads. The second load must return the new data.
3. Count cleared by overlapping core and fabric resets (the design before the
   ``l2_rst_n`` input). A rule clears the count inside a core reset, while the
   L2 still holds the read it accepted, and a beat that arrives with nothing
   owed is dropped as in the RTL. A load of line 1 misses and its read is
   accepted. The core reset asserts, the count is cleared, and the reset
   releases. A load of line 0 misses and its read is sent at once, because
   nothing appears owed. The L2 then answers line 1's read, and its first beat
   is written into line 0's refill ("stale beat enters a refill", 68k states).
   Bench: ``+test=reset_overlap``.

Decisions in the L2 port model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A refill is in progress from the edge at which its read is accepted until
  its fourth beat. A beat outside that span is dropped. Because no read is
  sent while a beat is owed, every beat inside the span answers that read.
- A read accepted at the very edge at which the core reset asserts is a real
  handshake, so the owed-beat count takes it. The L2 will answer it. The
  count's logic must therefore use the handshake of that last cycle and must
  not be gated by the core reset.
- The miss unit raises ``l2_req_valid`` for the read only once the count is
  zero. It does not present the read and wait.
- In the model, beats are written into the victim's banks as they arrive, so
  the victim way must be made invalid when the read is sent, or a failed
  refill would leave the victim returning the refill's beats as its own data.
  The RTL takes the other way out: it collects the four beats in a line buffer
  and writes the banks only after the fourth, so a failed refill leaves the
  victim's tag, data and state unchanged, as the interface specification
  states. The model's invariant holds for both.

Pipeline model
--------------

``model/pipeline.m`` steps the whole pipeline one ``clk`` cycle per rule. In
each cycle the source offers one request or none, and the rule carries out the
stages in the order of the pipeline table: the response check, the handshake
(REQ), the tag word read (AG), the compare, LRU update and bank read of the hit
way (TC), the gather read ports, the miss unit, the store merge and bank write
(DR), and the gather-buffer writes (GB_WRITE at the end of cycle 1, GB_FILL at
the end of RO). All reads use the state at the start of the cycle, so two uses
of one resource at one edge can be seen.

The model contains the tag word, the valid, dirty and LRU flops, the banks,
the gather buffer, the issue stage with the store bubble, the response-cycle
reservations, the GB_FILL interlock, the two-entry replay queue and the miss
unit (write-back, read, beats, tag write, replay). A miss in TC squashes the
younger cache operation in AG and the one accepted in the same cycle, and
blocks acceptance from the next cycle. Younger gathers and GB_WRITEs go on.
The missing operation and then the queue re-enter through the issue stage
with new tag reads, bubbles and reservations. Expected results are taken from
a reference memory at first acceptance, in program order.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
   * - cache
     - one set, two ways, three lines (symmetric), two banks of one bit
   * - gather buffer
     - one group of one bit
   * - program
     - two LOADs, two STOREs, one GATHER, one GB_WRITE, one GB_FILL, in any
       order, on any line and bank, with any gaps
   * - states
     - 12,760,806
   * - run time
     - 180 s to 184 s on 4 threads

The states and run time were measured when the model was written (commit
1e69226), and the model has not changed since.

The model checks the following. The checks run in every cycle.

.. list-table::
   :header-rows: 1

   * - Check
     - Kind
   * - a LOAD returns the latest older STORE to its bytes, and a GATHER the
       latest older GB_WRITE or GB_FILL
     - data
   * - loads answer in order
     - order
   * - at most one response in a cycle (review finding R3)
     - ownership
   * - a bank is read or written at most once in a cycle
     - ownership
   * - a gather group is written at most once in a cycle (review finding R4)
     - ownership
   * - the tag word is written back from a copy equal to the tag RAM (review
       finding R2), and no undefined tag or data is read
     - data
   * - the replay queue never holds more than two operations, no operation is
       replayed more than three times, and no miss starts while one is served
     - assertion
   * - every state that repeats itself has drained the whole program
     - deadlock (stuttering)

No error was found at this size. The run takes most of the five-minute limit,
so the program cannot grow without a cut elsewhere.

What the pipeline model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Line-crossing accesses. The two lines of a crossing access lie in different
  sets, and a second set did not fit in the time limit. The crossing bubbles
  (review finding R5) are left to the testbench.
- L2 errors and the poison bits, CSR commands and the core reset.
- L2 delays. Each write-back chunk, the read and each beat take one cycle.
- GATHER_STRIDE, which has the timing of GATHER, and a second gather, so the
  order among gathers is not checked. Gathers have one fixed latency.
- Partial words. A bank word is one bit and a STORE either writes it or, with
  its strobe low, rewrites the value that it read.

Cases found with the rules removed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model found no error with the rules as specified. Four variants with one
rule removed fail, and each trace is a bench case. Cycle 0 is the first
cycle, and line X is empty at the start.

1. Replay without the store bubble (review finding R2). LOAD X bank 1 in
   cycle 0, STORE X bank 1 in cycle 1, LOAD X bank 1 in cycle 2. The first
   load misses in cycle 2 and the other two are squashed. The replays enter in
   cycles 7, 8 and 9, and in cycle 11 the store writes bank 1 while the load
   reads it ("bank port used twice in one cycle"). Bench: the same three
   requests with a refill of minimum latency. The second load must return the
   stored byte.
2. Replay without a response reservation (review finding R3). LOAD X bank 1 in
   cycles 0 and 1, GATHER in cycle 9. The loads replay in cycles 7 and 8, and
   the first answers in cycle 13 together with the gather ("two responses in
   one cycle"). Bench: the same requests, with ``req_valid`` held for the
   gather from cycle 7 on. The gather must not be accepted in cycle 9.
3. No GB_FILL interlock (review finding R4). LOAD X in cycles 0 and 1 to
   bring line X in, GB_FILL X into group 0 in cycle 9, GB_WRITE to group 0 in
   cycle 12. Both write the group at the end of cycle 13 ("two gather-buffer
   writes to one group"). Bench: GB_FILL then GB_WRITE on one group offered
   back to back. The GB_WRITE must wait until cycle 13 and its data must
   remain.
4. AG does not read the tag word again for a replayed operation (review
   finding R2). LOAD X bank 1 in cycle 0 and LOAD X bank 0 in cycle 1. The
   second keeps the tag copy it read before the refill and compares against
   an undefined tag ("read of undefined value"). Bench: two loads of one line
   back to back from an empty cache. The second must hit after its replay and
   return the line's data.

Decisions in the pipeline model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- LRU is updated in TC on every hit (LOAD, STORE and GB_FILL), and the tag
  write makes the refilled way the most recent.
- The dirty bit is set at the store's bank write at the end of DR. The victim
  is chosen in the TC cycle of the miss from the valid and LRU flops.
- The operation accepted in the cycle in which the miss is detected is
  accepted and then squashed, since ``req_ready`` falls only in the next
  cycle.
- A squashed LOAD keeps its old response reservation. It expires before
  acceptance opens again, because a refill takes at least five cycles.
- The GB_FILL interlock covers a fill in AG to RO, in the miss unit and in the
  replay queue.
- A replayed operation keeps the results fixed at its first acceptance, so a
  replay gives the result that it would have given without the miss.

Running the models
------------------

``scripts/run_models.sh`` generates each verifier with four threads, compiles
it with ``cc -O2 -mcx16`` and runs it for at most 300 s. It prints one line per
step and a PASS or FAIL line per model, and exits non-zero on any failure. It
was seen to fail on a copy of the L2 port model with the owed-count wait
removed ("second read outstanding"), and on the four pipeline variants above.
You can pass your own model files as arguments. The work files go to
``build/model/`` unless ``MODEL_BUILD_DIR`` is set.
