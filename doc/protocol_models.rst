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
the owed-beat count and the L2 keep their state.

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

No error was found. The fabric reset is left out, so the case in which both
resets are asserted and ``l2_rsp_ready`` falls is not covered. Deadlock
detection in the ordinary sense is weak here, because the reset and the other
agent can always move. The two liveness properties take its place.

Cases found with the checks relaxed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two variants show what the checks catch. Each trace is a bench case. In the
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

Decisions
~~~~~~~~~

- A refill is in progress from the edge at which its read is accepted until
  its fourth beat. A beat outside that span is dropped. Because no read is
  sent while a beat is owed, every beat inside the span answers that read.
- A read accepted at the very edge at which the core reset asserts is a real
  handshake, so the owed-beat count takes it. The L2 will answer it. The
  count's logic must therefore use the handshake of that last cycle and must
  not be gated by the core reset.
- The miss unit raises ``l2_req_valid`` for the read only once the count is
  zero. It does not present the read and wait.
- The victim way stays valid while it is written back. It is made invalid
  when the read is sent, before any beat is written. A refill that fails on an
  L2 error then leaves the way invalid. The interface specification says the
  tag and data are unchanged after such a refill, which cannot hold for the
  data once a beat has been written into the victim's banks. The way must be
  invalid, or the victim would return the refill's beats as its own data.
