Andijan-LSU interface
=====================

Andijan-LSU is the vector load/store unit of one vision DSP core. The core's
issue stage sends it decoded memory operations, and it answers loads and
gathers with 128-bit data and the destination tag of the vector register file.
This document gives everything that can be seen at the ports and registers. You
can verify the block from it alone.

Bytes are little-endian everywhere. Byte ``i`` of a 128-bit value is bits
``8i+7:8i``, and element ``k`` of a gather result is bits ``16k+15:16k``.
Cycles are ``clk`` cycles unless stated otherwise.

Ports
-----

All ports are synchronous to the clock named in the table. There are no other
ports.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - any
     - core reset, active low, may change at any time
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 300 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - fabric reset, active low, released synchronously to ``hclk``
   * - ``req_valid``
     - in
     - 1
     - ``clk``
     - request valid
   * - ``req_ready``
     - out
     - 1
     - ``clk``
     - request accepted when both are high at a rising edge
   * - ``req_op``
     - in
     - 3
     - ``clk``
     - operation code, see `Operations`_
   * - ``req_addr``
     - in
     - 32
     - ``clk``
     - byte address, or the gather base in bits 7:1
   * - ``req_wstrb``
     - in
     - 16
     - ``clk``
     - byte enables of a STORE
   * - ``req_wdata``
     - in
     - 128
     - ``clk``
     - store data, or eight entries for GB_WRITE
   * - ``req_index``
     - in
     - 56
     - ``clk``
     - eight 7-bit indices, index ``k`` in bits ``7k+6:7k``
   * - ``req_tag``
     - in
     - 6
     - ``clk``
     - destination tag, returned with the response
   * - ``resp_valid``
     - out
     - 1
     - ``clk``
     - response valid for one cycle, no back-pressure
   * - ``resp_tag``
     - out
     - 6
     - ``clk``
     - tag of the request being answered
   * - ``resp_data``
     - out
     - 128
     - ``clk``
     - load data or gather elements
   * - ``resp_error``
     - out
     - 1
     - ``clk``
     - the access failed (L2 error or poisoned gather entry)
   * - ``l2_req_valid``
     - out
     - 1
     - ``clk``
     - L2 request valid
   * - ``l2_req_ready``
     - in
     - 1
     - ``clk``
     - L2 request accepted when both are high at a rising edge
   * - ``l2_req_write``
     - out
     - 1
     - ``clk``
     - 1 for a 16-byte write, 0 for a line read
   * - ``l2_req_addr``
     - out
     - 28
     - ``clk``
     - address bits 31:4
   * - ``l2_req_data``
     - out
     - 128
     - ``clk``
     - write data
   * - ``l2_rsp_valid``
     - in
     - 1
     - ``clk``
     - read beat valid
   * - ``l2_rsp_ready``
     - out
     - 1
     - ``clk``
     - read beat accepted when both are high at a rising edge
   * - ``l2_rsp_data``
     - in
     - 128
     - ``clk``
     - read beat data
   * - ``l2_rsp_error``
     - in
     - 1
     - ``clk``
     - the beat carries an error
   * - ``l2_rst_n``
     - in
     - 1
     - ``clk``
     - the L2 side of the port is in reset, active low
   * - ``ahb_hsel`` ... ``ahb_hresp``
     - 
     - 
     - ``hclk``
     - AHB-Lite slave, see `Control and status registers`_
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 9
     - 
     - scan chain inputs, chains 0 to 7 on ``clk``, chain 8 on ``hclk``
   * - ``scan_out``
     - out
     - 9
     - 
     - scan chain outputs

The AHB-Lite ports are ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready`` (inputs)
and ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp`` (outputs).

In the RTL the scan outputs are tied low. The chains are stitched after
placement, so a scan test needs the routed netlist.

Outputs in idle cycles
~~~~~~~~~~~~~~~~~~~~~~

Every data output is zero while its valid is low, so you can check it in every
cycle:

- ``resp_tag``, ``resp_data`` and ``resp_error`` are zero while ``resp_valid``
  is low.
- ``l2_req_write``, ``l2_req_addr`` and ``l2_req_data`` are zero while
  ``l2_req_valid`` is low, and ``l2_req_data`` is zero on a read request.
- ``ahb_hrdata`` is zero except in the last cycle of a read data phase that
  ends with an OKAY response, and ``ahb_hresp`` is low except during an ERROR
  response.

Operations
----------

.. list-table::
   :header-rows: 1

   * - ``req_op``
     - Name
     - Action
     - Response
   * - 0
     - LOAD
     - the 16 bytes at ``req_addr``, any byte alignment
     - data in cycle 6, or 7 when the bytes cross a 64-byte line
   * - 1
     - STORE
     - byte ``i`` of ``req_wdata`` is written to ``req_addr + i`` where
       ``req_wstrb[i]`` is 1, any byte alignment
     - none
   * - 2
     - GATHER
     - element ``k`` is entry ``(req_addr[7:1] + index k) mod ENTRIES``
     - elements in cycle 4
   * - 3
     - GATHER_STRIDE
     - element ``k`` is entry ``(req_addr[7:1] + k * index 0) mod ENTRIES``
     - elements in cycle 4
   * - 4
     - GB_WRITE
     - entry ``8g + k`` takes element ``k`` of ``req_wdata``, with
       ``g = (index 0 / 8) mod (ENTRIES / 8)``
     - none
   * - 5
     - GB_FILL
     - entry ``8g + k`` takes element ``k`` of the 16 bytes at
       ``req_addr`` with bits 3:0 taken as zero, ``g`` as for GB_WRITE
     - none
   * - 6, 7
     - reserved
     - accepted and dropped, STATUS.RSVD_OP is set
     - none

ENTRIES is the number of 16-bit gather-buffer entries, read from the ID
register. Its value is 128. Index ``k`` is ``req_index[7k+6:7k]``. The
product ``k * index 0`` is taken modulo ENTRIES. A request field that an
operation does not use is ignored.

Address addition wraps at 2^32, so a LOAD at ``0xFFFFFFF8`` reads bytes
``0xFFFFFFF8`` to ``0x00000007``.

Cycle numbering and latency
---------------------------

A request is accepted in the cycle in which ``req_valid`` and ``req_ready`` are
both high. That is cycle 0, and the request is registered at its closing edge.
The latency of an access is the number of the cycle in which ``resp_valid`` is
high with its tag.

.. list-table::
   :header-rows: 1

   * - Access
     - Latency
   * - LOAD, cache hit, the 16 bytes within one line
     - 6
   * - LOAD, cache hit, the 16 bytes crossing a line
     - 7
   * - GATHER, GATHER_STRIDE
     - 4

These latencies hold for every access accepted while no older miss or
CSR command is in progress. A LOAD that misses, and every younger LOAD, STORE
and GB_FILL that was accepted while the miss was detected, is replayed after
the refill (see `Misses and replay`_). A replayed LOAD answers 6 (or 7) cycles
after its replay enters the pipeline. Its total delay from acceptance is not
bounded by this document, because it includes the L2's own latency.

Issue cycles
~~~~~~~~~~~~

``req_ready`` is low in the cycles that an accepted operation occupies:

.. list-table::
   :header-rows: 1

   * - Operation
     - Issue cycles
   * - LOAD within a line, GATHER, GATHER_STRIDE, GB_WRITE, GB_FILL, reserved
     - 1
   * - LOAD crossing a line
     - 2 (``req_ready`` low in cycle 1)
   * - STORE within a line
     - 2 (``req_ready`` low in cycle 1)
   * - STORE crossing a line
     - 3 (``req_ready`` low in cycles 1 and 2)

The 16 bytes at address ``A`` cross a line when ``A[5:0] > 48``. A STORE is
counted as crossing by its address alone, whatever its byte enables.

``req_ready`` is also low:

- in a cycle in which a GATHER or GATHER_STRIDE would answer in the same cycle
  as an accepted LOAD. For example, a GATHER is not accepted two cycles after a
  LOAD within a line, nor three cycles after a crossing LOAD. A LOAD or STORE
  is accepted in such a cycle.
- for GATHER, GATHER_STRIDE and GB_WRITE while an older GB_FILL has not written
  the gather buffer (the three cycles after a hitting GB_FILL, and until its
  replay writes after a miss). Other operations are accepted meanwhile.
- from the cycle after a miss is detected until the missing operation and the
  replay queue have re-entered the pipeline;
- while a CSR command is waiting or running;
- while the core domain is in reset.

A source may hold ``req_valid`` high with any request and change the request
while ``req_ready`` is low. Only the request in the accepting cycle counts.
Because ``req_ready`` depends on ``req_op`` in the two cases above, the source
must not make ``req_valid`` or ``req_op`` depend on ``req_ready`` in that
cycle.

Response order
~~~~~~~~~~~~~~

Loads answer in their order of acceptance among loads, and gathers in theirs
among gathers. The order between a load and a gather is free, since each
response carries its tag. At most one response is given in a cycle.

Requests that meet
------------------

Operations take effect in their order of acceptance, with the results below.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - LOAD after STORE, overlapping bytes, any distance
     - the LOAD returns the stored bytes
   * - STORE after LOAD, overlapping bytes
     - the LOAD returns the bytes from before the STORE
   * - STORE after STORE, overlapping bytes
     - the younger bytes remain
   * - GATHER after GB_WRITE, any distance
     - the GATHER reads the written entries
   * - GB_WRITE or GATHER after GB_FILL
     - held until the fill has written, then as in program order
   * - GB_FILL after STORE
     - the fill takes the stored bytes
   * - GB_FILL and GB_WRITE of one group, either order
     - the younger values remain
   * - cache operation accepted behind a miss
     - replayed after the refill, with the same result as if no miss had
       occurred
   * - GATHER or GB_WRITE accepted behind a LOAD miss
     - completes at its own latency, ahead of the replayed load
   * - LOAD response and GATHER response due in one cycle
     - cannot occur, the GATHER is held (see `Issue cycles`_)
   * - CSR command while operations are in the pipeline
     - acceptance stops, the operations complete, then the command runs
   * - CTRL write while STATUS.BUSY is set
     - ignored, answered OKAY
   * - AHB access while the core domain is in reset
     - answered ERROR, nothing is changed
   * - L2 beat while no refill is in progress, during a core reset or after it
     - accepted and dropped
   * - reserved ``req_op``
     - accepted, dropped, STATUS.RSVD_OP set, no response

Cache
-----

The L1 data cache holds 16 KB in 128 sets of two ways with 64-byte lines. An
address splits as tag [31:13], set [12:6], bank [5:4] and byte [3:0]. The cache
is write-back and write-allocate. Each way is replaced by a least recently
used choice, with an invalid way taken first (way 0 when both are invalid).
Every hit of a LOAD, STORE or GB_FILL and every refill counts as a use of its
way.
A reset of the core domain invalidates every line at once. Dirty data is then
lost. The cache has no snoop port and is not kept coherent with other agents of
the L2. Software cleans or invalidates it with the CSR commands.

A STORE hit reads the two banks in its window and writes back the merged
bytes, so a STORE whose byte enables are all zero still marks its line dirty.

Misses and replay
~~~~~~~~~~~~~~~~~

A cache operation (LOAD, STORE, GB_FILL) that misses in either of its lines
stops acceptance. Older operations complete. Younger cache operations that were
already accepted (at most two) are moved to a replay queue. Younger gathers and
GB_WRITEs complete normally. The miss is then served:

1. If the victim way is valid and dirty, its line is written to the L2 as four
   16-byte write requests, banks 0 to 3 in order.
2. One read request for the missing line is sent, and the four beats that
   answer it are written into banks 0 to 3.
3. The tag is written, the line becomes valid and clean.
4. The missing operation re-enters the pipeline, followed by the replay queue in
   order, then new requests are accepted.

A crossing operation that misses in one line is replayed whole, so it may miss
again in the other line. Its two lines always lie in different sets.

L2 errors
~~~~~~~~~

A read beat with ``l2_rsp_error`` high fails the refill. The four beats are
still taken. The line is not allocated, because the beats are collected and
written into the banks only after the fourth one. The victim way keeps its tag,
data, valid and dirty bits, and the set's replacement order is unchanged. A
dirty victim has already been written back, so it will be written back once
more when it is next evicted or cleaned. The failing operation still re-enters
the pipeline as in step 4, and completes there without a second miss:

- a LOAD returns ``resp_error`` = 1 with ``resp_data`` zero, in its place
  among loads;
- a STORE is dropped whole. A crossing STORE writes neither line, because
  its first-line write is cancelled when the second line misses;
- a GB_FILL writes nothing and sets the poison bit of its group.

In each case STATUS.L2_ERR is set, and ERROR_ADDR takes the operation's
``req_addr`` unless it already holds an earlier error (see `Control and status
registers`_). A later access to the same line misses again.

Gather buffer
-------------

The gather buffer holds ENTRIES entries of 16 bits in groups of eight. Each
group has a poison bit. GB_WRITE, and a GB_FILL that succeeds, clears the
group's poison bit. A GB_FILL that fails on an L2 error sets it. A GATHER or
GATHER_STRIDE that reads an entry of a poisoned group returns
``resp_error`` = 1. Its ``resp_data`` still carries the entries as stored.

A GB_WRITE writes at the end of cycle 1, and a GB_FILL at the end of its cycle 4.
Entries hold their values across a core reset. After power-up they are
undefined until written. Poison bits are cleared by a core reset.

L2 port
-------

A refill is one read request (``l2_req_write`` = 0) with the line address
(``l2_req_addr[5:4]`` = 0). The L2 answers with four beats in bank order,
bytes 0 to 15 of the line first. A write-back is four write requests of 16 bytes
each. The L2 must serve this port's requests in order and answer every read
that it accepts.

``l2_req_valid`` stays high with the same request until it is accepted, except
at the clock edge at which the core domain enters reset, where it falls with no
handshake. A write that was accepted is complete, so a write-back cut short by
a core reset leaves only whole 16-byte writes in the L2.

The port counts the read beats still owed, four for each accepted read. The
count survives a core reset. No read is sent while any beat is owed, so at most
one read is outstanding. A beat that arrives while no refill is in progress
is accepted and dropped, so beats owed to a refill that a core reset abandoned
never enter a later line.

Neither the core reset nor the fabric reset clears the count, alone or
together, because the L2 keeps serving the cluster and still answers the reads
that it has taken. The count is cleared only by ``l2_rst_n``, which the cluster
asserts, synchronously to ``clk``, whenever the L2 side of this port is reset
and drops the reads it has accepted from it. It must be asserted at power-up,
and otherwise only while the core domain is in reset (see `Core reset`_), so
``l2_req_valid`` is low whenever ``l2_rst_n`` is. While ``l2_rst_n`` is low
the L2 must neither accept a request nor send a beat. ``l2_rsp_ready`` is ``l2_rst_n``
delayed by one ``clk`` cycle, so it is high except in the cycles that follow
an edge at which ``l2_rst_n`` is sampled low.

Control and status registers
----------------------------

The registers sit behind an AHB-Lite slave on ``hclk`` in a 4 KB window. Only
32-bit accesses (``ahb_hsize`` = 2) to a word address in the table are
answered OKAY. Any other size, an unaligned address or an address outside the
table gets a two-cycle ERROR response, and nothing is changed. IDLE and BUSY
transfers get a zero-wait OKAY. A write to a read-only register is ignored and
answered OKAY.

Each access crosses to ``clk``, so the slave inserts wait states. While both
clocks run at their periods, every access ends within 16 ``hclk`` cycles of its
address phase, counted from the end of the previous access.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - [31:16] 0x4C53, [15:8] version 0x02, [7:0] ENTRIES
   * - 0x004
     - CTRL
     - WO, reads 0
     - [0] INVALIDATE_ALL, [1] CLEAN_ALL
   * - 0x008
     - STATUS
     - RO, W1C
     - [0] BUSY (RO), [1] L2_ERR, [2] RSVD_OP
   * - 0x00C
     - ERROR_ADDR
     - RO
     - ``req_addr`` of the first operation that failed on an L2 error since L2_ERR last read 0
   * - 0x010
     - LOADS
     - RW
     - LOADs accepted
   * - 0x014
     - LOAD_MISSES
     - RW
     - refills started for a LOAD
   * - 0x018
     - CROSSING_LOADS
     - RW
     - LOADs accepted that cross a line
   * - 0x01C
     - STORES
     - RW
     - STOREs accepted
   * - 0x020
     - STORE_MISSES
     - RW
     - refills started for a STORE
   * - 0x024
     - GATHERS
     - RW
     - GATHERs and GATHER_STRIDEs accepted
   * - 0x028
     - WRITEBACKS
     - RW
     - dirty lines written back, by a miss or by CLEAN_ALL
   * - 0x02C
     - STALL_CYCLES
     - RW
     - cycles with ``req_valid`` high and ``req_ready`` low

A counter counts an event within two cycles of it, and an AHB write takes
effect in the ``clk`` cycle in which the request has crossed, so read counters
while the unit is idle when you need exact values.
Counters count in ``clk`` cycles, wrap at 2^32 and are not affected by replays:
a LOAD that is replayed counts once in LOADS. A write loads the counter with
the written value. An event in the cycle of the write is lost. A crossing LOAD
that misses in both lines counts two LOAD_MISSES.

Writing CTRL with bit 0 or bit 1 set starts a command and sets STATUS.BUSY.
``req_ready`` falls, the operations in the pipeline complete, then:

- CLEAN_ALL writes back every valid dirty line and marks it clean, set 0 to
  set 127 and way 0 before way 1, each line as four writes in bank order;
- INVALIDATE_ALL marks every line invalid, discarding dirty data;
- with both bits set, the clean runs first.

BUSY clears once the L2 has accepted the command's last write, and requests
are accepted again. A write to STATUS with bit 1 or 2 set clears that bit.

ERROR_ADDR keeps the first L2 error. It loads the ``req_addr`` of a failing
operation while L2_ERR is clear, or in the ``clk`` cycle in which a STATUS
write clears L2_ERR. So whenever L2_ERR reads 1, ERROR_ADDR holds the first L2
error since L2_ERR last read 0, and you can read the two in either order. To
take the next error, read ERROR_ADDR and then write STATUS with bit 1 set. The
outcomes in the cases that meet:

.. list-table::
   :header-rows: 1

   * - Case
     - L2_ERR
     - ERROR_ADDR
   * - an error while L2_ERR is 0
     - 1
     - the failing operation's ``req_addr``
   * - a second error with no clear between
     - 1
     - unchanged, the first error's address
   * - an error in the cycle of the write that clears L2_ERR
     - 1, since the set wins
     - the new error's address
   * - a crossing LOAD whose two lines would both fail
     - 1
     - its ``req_addr``; line A's failed refill ends the access, so line B
       is not read
   * - a miss that writes back a dirty victim and then fails its refill
     - 1
     - the operation's ``req_addr`` (write-backs carry no error)
   * - a core reset
     - 0
     - 0
   * - a fabric reset alone
     - unchanged
     - unchanged

Parts built from release 1.1 and earlier report version 0x01 in ID, and their
ERROR_ADDR keeps the latest L2 error, overwritten by each later one.

Resets
------

Each domain has its own reset, and either can be asserted while the other
domain runs. Both clocks must run for at least four cycles of each while a reset
is asserted, so a core reset lasts at least 12 ``clk`` cycles at the nominal
periods.

Core reset
~~~~~~~~~~

``rst_n`` passes through a two-flop synchronizer. The core domain enters reset
at the second rising edge of ``clk`` at which ``rst_n`` is sampled low, and
leaves it at the second edge at which it is sampled high. The ports close at
that same edge: ``req_ready``, ``resp_valid`` and ``l2_req_valid`` are low
from it on. Operations accepted before it, including one accepted in the
cycle that ends at that edge, are discarded and get no response. A GB_WRITE
or GB_FILL whose gather-buffer write falls at the first ``clk`` edge after
that one still writes. The cache is invalidated, the poison bits, STATUS and ERROR_ADDR are
cleared, and a running CSR command is abandoned. The counters are cleared and
count nothing until the domain leaves reset.

While the core domain is in reset, the AHB slave still answers: every access
gets an ERROR response and changes nothing. An access that meets the edge at
which the domain enters or leaves reset gets either response, OKAY when it
took effect and ERROR when it changed nothing. The L2 port still accepts read
beats and drops them. A request presented in the first cycle after the core
domain leaves reset is accepted and served normally.

Fabric reset
~~~~~~~~~~~~

``hresetn`` resets the AHB slave directly, so the transfer whose address phase
is sampled at the first rising edge of ``hclk`` at which ``hresetn`` is high is
served. ``ahb_hreadyout`` is high and ``ahb_hresp`` low during the reset. The
``clk`` half of the register handshake is reset through a synchronized copy
of ``hresetn``.

A fabric reset alone does not disturb loads, stores, gathers, the cache, the
counters or the L2 port. A command that a CTRL write started keeps running.
A register write that a fabric reset cuts short takes effect whole, with the
address and data of its transfer, or not at all. It never reaches another
register.
