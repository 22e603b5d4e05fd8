Andijan-LSU implementation plan
===============================

Andijan-LSU is the vector load/store unit of one vision DSP core. It accepts one
decoded memory operation per cycle from the issue stage, serves it from a 16 KB
two-way L1 data cache or from a small gather buffer, and returns 128-bit data
with the destination tag of the vector register file. Misses are refilled from
the cluster L2 over a blocking 128-bit port. Control and status registers are
reached over AHB-Lite on the fabric clock. What you can see at the ports and
registers is specified in the interface specification (:doc:`interface`). This
document describes how the block is built to meet it.

Data flow
---------

A load enters the address generator, which splits the address into tag, set,
bank and byte offset, and detects whether the 16 bytes cross a 64-byte line.
The tag RAM read is launched in that cycle. The tag compare, the way select and
the bank address all fall in the next cycle, so that each column bank reads
only the hit way. A load within a line reads one or two adjacent 16-byte banks
(256 bits), and the load align network selects the window and rotates it to 128
bits. A load that crosses a line runs two passes. The first half waits in the
line-crossing buffer and is merged with the second. This is the split line
buffer of the split line buffer paper, section 3, which stores one line's part
while the next line is read, at the cost of one extra cycle for a crossing.

A store runs the mirror path. The store align network rotates data and byte
enables into the 256-bit window of the two banks, and because the SRAMs have no
write mask the bank read in TC is merged with the new bytes and written back at
the end of DR.

Gathers never touch the cache. The gather buffer is a flip-flop array of
GATHER_ENTRIES 16-bit entries with eight read ports, addressed by a base and
eight indices or by a stride. It is the packing buffer of the split line buffer
paper, section 4, used as an on-chip memory with its own address space, so it
needs no coherence with the cache. Software fills it with GB_WRITE from the
register file or with GB_FILL from the cache.

Units
-----

Every unit is one module in its own file under ``rtl/``. SRAMs, clock gates and
synchronizers are reached only through their wrappers.

.. list-table::
   :header-rows: 1
   :widths: 18 12 52 18

   * - Module
     - Instance
     - Function
     - Estimate (cells)
   * - ``lsu_issue``
     - ``u_issue``
     - acceptance, store and crossing bubbles, response-slot reservation,
       gather-after-fill interlock, squash and two-entry replay queue on a miss
     - 600
   * - ``lsu_agen``
     - ``u_agen``
     - tag, set, bank selects, rotate amount, byte enables, line-crossing
       detection and second-line address, gather entry addresses
     - 1,500
   * - ``lsu_tags``
     - ``u_tags``
     - tag RAM, valid, dirty and LRU flip-flops, way compare, victim choice
     - 2,500
   * - ``lsu_data``
     - ``u_data``
     - four column banks of two 256x64 RAMs each, read enables for the needed
       banks and the hit way, read-modify-write merge, refill and write-back
     - 4,000
   * - ``lsu_lcb``
     - ``u_lcb``
     - line-crossing buffer for the first half of a crossing load
     - 300
   * - ``lsu_load_align``
     - ``u_load_align``
     - bank window select (256 bits), byte rotate to 128 bits, crossing merge
     - 4,000
   * - ``lsu_store_align``
     - ``u_store_align``
     - rotate of store data and byte enables into the 256-bit window
     - 4,000
   * - ``lsu_gather_buf``
     - ``u_gather_buf``
     - entry storage, eight read ports, group write, one poison bit per group
     - 14,000 at 128 entries
   * - ``lsu_miss``
     - ``u_miss``
     - victim write-back, refill, tag write, replay, INVALIDATE_ALL and
       CLEAN_ALL
     - 1,000
   * - ``lsu_l2_port``
     - ``u_l2_port``
     - L2 request and response channels, owed-beat count, stale-beat drop
     - 1,500
   * - ``lsu_ahb``
     - ``u_ahb``
     - AHB-Lite slave on ``hclk``, request and acknowledge handshake
     - 1,000
   * - ``lsu_csr``
     - ``u_csr``
     - ID, CTRL, STATUS, ERROR_ADDR and eight event counters on ``clk``
     - 2,500
   * - ``lsu_resp``
     - ``u_resp``
     - response select and output register
     - 500

The wrappers are ``lsu_sram_256x64`` and ``lsu_sram_128x64`` (one macro each,
instance ``u_macro``, behind its own ``lsu_ram_clock_gate`` from release 2.0),
``lsu_clock_gate`` (ICGx1 with SE on ``scan_en``),
``lsu_sync`` (two flip-flops) and ``lsu_reset_sync``. The macros are
``u_data/g_bank[k].u_lo/u_macro`` and ``u_data/g_bank[k].u_hi/u_macro``
(fakeram_256x64, k = 0 to 3) and ``u_tags/u_tag_ram/u_macro``
(fakeram7_128x64).

The unit estimates add up to about 37,000 cells. Placement adds taps and
endcaps (about 3,900), hold buffers (about five on each of the 665 SRAM
inputs, or 3,300, and more on scan-shift paths), the clock tree and timing
repair. That brings the placed count near the 48,000 of the requirements.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.111 ns (900 MHz)
     - pipeline, cache, gather buffer, L2 port, miss unit, CSRs, ``clk`` half
       of the AHB handshake
   * - ``hclk``
     - 3.333 ns (300 MHz), asynchronous to ``clk``
     - AHB-Lite slave

The two domains meet only in the AHB handshake. A request and its acknowledge
each cross through a two-flop ``lsu_sync``, and the address, write data and
read data are held stable while the request is up, so that no data bit is
synchronized. The constraints bound each crossing by a maximum delay of one
``clk`` period.

Each domain is reset alone, and the other keeps running.

* ``rst_n`` passes through ``u_core_reset_sync`` to a synchronous active-high
  reset of the core domain, asserted and released on ``clk`` edges. At the edge
  where it asserts, ``req_ready``, ``resp_valid`` and ``l2_req_valid`` fall.
  Valid, dirty and LRU bits, the poison bits, STATUS, ERROR_ADDR and the
  counters are cleared in that cycle. Datapath registers, the tag RAM and the
  gather-buffer entries are not reset.
* ``hresetn`` is used directly as the synchronous reset of the AHB slave, so
  the transfer in the first ``hclk`` cycle after its release is served.
  ``u_fabric_reset_sync`` carries it to ``clk`` for the ``clk`` half of the
  handshake, which must keep working through a core reset.
* ``l2_rst_n`` comes from the cluster, synchronous to ``clk``, and clears the
  L2 port's owed-beat count. Neither of the other resets clears it, because the
  L2 is not reset with the core or the fabric and still answers the reads it
  has taken.

No flip-flop has an asynchronous reset, so every one can become a scan flop.
Clocks must run during a reset, as the interface specification requires.

There are two modes. In ``func`` (``scan_en`` = 0) both clocks run at full
speed. In ``shift`` (``scan_en`` = 1) both run at 100 MHz, every clock gate is
forced open through its SE pin, and the chains shift. The constraints are
``flow/sdc/func.sdc`` and ``flow/sdc/shift.sdc``.

Pipeline
--------

Cycle 0 is the cycle in which the request is accepted, and the request is
registered at its closing edge.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Load, store, GB_FILL
     - Gather
   * - 0
     - REQ
     - request registered
     - request registered
   * - 1
     - AG
     - address generation, tag RAM read launched
     - entry addresses computed and registered, GB_WRITE writes its group
   * - 2
     - TC
     - tag compare and way select, bank address for the hit way, bank read
       launched
     - eight read ports, registered
   * - 3
     - DR
     - bank data out, window select to 256 bits, a store merges and writes the
       banks at the end of the cycle
     - response select, output register
   * - 4
     - RO
     - byte rotate, crossing merge, GB_FILL writes its group
     - ``resp_valid`` high
   * - 5
     - RS
     - response select, output register
     -
   * - 6
     -
     - ``resp_valid`` high
     -

A hit load therefore answers in cycle 6 and a gather in cycle 4.

Stores and crossing passes
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank has one port, and a store reads it in TC and writes it at the end of
DR. The next operation must not launch its bank read at that same edge, so
``u_issue`` holds ``req_ready`` low for one cycle after a store. The next
operation is accepted in cycle 2 at the earliest and reads the banks in
cycle 4.

A crossing access runs pass A on line A (bank 3) and pass B on line B
(bank 0), one cycle apart, and takes two issue cycles. The line-crossing
buffer holds the bytes of pass A until pass B reaches RO, and the load
answers in cycle 7. A crossing store writes line B at the end of cycle 4, so
it takes a third issue cycle for the same reason as a store within a line.

Response-slot reservation
~~~~~~~~~~~~~~~~~~~~~~~~~

``resp_data`` carries one response per cycle. ``u_issue`` keeps a shift
register of the next seven response cycles. An accepted load reserves cycle 6
(or 7 when it crosses), and a gather needs cycle 4 free. When cycle 4 is taken,
``req_ready`` is held low for a gather or strided gather only, which is the one
case in which ``req_ready`` depends on ``req_op``. A gather is therefore never
accepted two cycles after a load within a line or three cycles after a
crossing load. A replayed load reserves its slot again when it re-enters.

Gather-after-fill interlock
~~~~~~~~~~~~~~~~~~~~~~~~~~~

GB_WRITE writes its group at the end of cycle 1, and GB_FILL at the end of
cycle 4. To keep the gather buffer written and read in request order, a gather,
strided gather or GB_WRITE is held while a GB_FILL is in flight. For a GB_FILL
that hits, this is the three cycles after it. For one that misses, the hold
lasts until its replay has written. Loads and stores are accepted meanwhile.

Miss and replay
~~~~~~~~~~~~~~~

The cache is blocking. A miss found in TC stops acceptance from the next
cycle, and the sequence below follows. The example is a LOAD A accepted in
cycle 0 that misses, with a LOAD B accepted in cycle 1 and a STORE C in
cycle 2.

#. Cycle 2: A misses in TC. B is in AG and C in REQ, and both are squashed into
   the two-entry replay queue. A younger gather or GB_WRITE would instead
   complete at its own latency, since it never uses the cache.
#. From cycle 3, ``req_ready`` is low. Older operations drain, so no bank write
   and no LRU update is pending when the miss unit starts.
#. A valid and dirty victim is written to the L2 as four 16-byte writes, banks
   0 to 3 in order.
#. One read request for line A is sent. The four beats are collected in a
   512-bit line buffer in ``u_miss``, and all eight RAMs of the victim way are
   written in one cycle after the fourth beat.
#. The tag word that A read is written back with the new tag in the victim
   way. Valid is set and dirty is cleared.
#. A re-enters through the issue stage in cycle R, B in cycle R+1 and C in
   cycles R+2 and R+3. New requests are accepted from cycle R+4. A answers in
   cycle R+6.

Because the replays re-enter through the issue stage, they get their store
and crossing bubbles, their response-slot reservations and a fresh tag read.
A replay can never meet a stale tag word or a response cycle that another
operation holds. A crossing access that misses in either line is replayed
whole, and its two lines are always in different sets, so the second refill
cannot evict the first.

The same path serves INVALIDATE_ALL and CLEAN_ALL. The command waits until the
pipeline has drained, holds ``req_ready`` low, and runs in ``u_miss``. It ends
only when the L2 port's request register is empty, so that the L2 has
accepted its last write-back before BUSY clears.

Memories
--------

The cache holds 128 sets of two ways with 64-byte lines. An address splits as
tag [31:13], set [12:6], bank [5:4] and byte [3:0].

The tag RAM (fakeram7_128x64) holds one 64-bit word per set:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 18:0
     - way 0 tag (address bits 31:13)
   * - 31:19
     - unused, written as zero
   * - 50:32
     - way 1 tag
   * - 63:51
     - unused, written as zero

The RAM has no write mask, so a tag write rewrites both ways from the word
that the missing operation read. This is safe because only
one miss is served at a time and the pipeline is drained. Valid (256), dirty
(256) and LRU (128) bits are flip-flops, so a core reset invalidates the cache
in one cycle.

Column bank k holds bytes 16k to 16k+15 of every line at address
{set, way}, which fills the 256 words. Each bank is two fakeram_256x64 side by
side: ``u_lo`` holds bits 63:0 and ``u_hi`` bits 127:64, and both receive the
same address, chip enable and write enable. A load within a line enables at
most two adjacent banks, and only in the hit way.

The rebank keeps the load latency because the two 256x64 macros behave as the
withdrawn 256x128 did. Their clock-to-output (218 ps in the kit's Liberty, 240
ps with the 10% SRAM derate) and their setup (50 ps, 55 ps derated) are the
same, so a bank read launched in TC is still captured in DR. Each pair covers
the same area as the withdrawn macro (16.72 x 84 um) at half its height
(42 um), which suits the shallow strip. The cost is in wires and pins. The
address and enables fan out to eight macros instead of four, which
is the 200 ps address term of the TC budget, and the row has twice the halos
and pin edges.

The kit ships only one timing view of each macro, at a typical corner. Every
figure in this document that depends on SRAM timing or power is an estimate
for that reason. SRAM outputs are undefined in a cycle after the RAM was not
enabled, so every use of ``rd_out`` is qualified by a registered read-valid.
The project's own behavioural models of both RAMs are used in simulation,
because the kit's models combine writes with an OR or are empty.

The gather-buffer entries are flip-flops, clock-gated in groups of eight. From
release 2.0 each RAM's clock is gated as well (see "Power").

L2 port
-------

A refill is one read request (``l2_req_write`` = 0) with the line address,
answered by four beats in bank order. A write-back is four independent 16-byte
write requests, so a write-back cut short by a core reset leaves only whole
16-byte writes in the L2. The request and response registers sit in the south
band next to the pins.

``u_l2_port`` keeps the count of read beats still owed. It is three bits wide,
rises by four when a read is accepted and falls by one for each beat accepted.
Only ``l2_rst_n`` clears it, so it survives the core and fabric resets, alone
or together.
``u_miss`` sends no read while the count is not zero, so at most one read is
outstanding. A beat that arrives while no refill is in progress, including
beats owed to a refill that a core reset abandoned, is accepted and dropped.
``l2_req_valid`` falls without a handshake only at the edge where the core
reset asserts.

A beat with ``l2_rsp_error`` set fails the refill. The remaining beats are
still taken, the line is not allocated, and the operation completes without a
second miss as the interface specification states. Because the beats wait
in the line buffer until the fourth one, a failed refill writes nothing into
the banks, and the victim way keeps its tag, data and state. The Murphi model
of the L2 port showed that writing beats into the victim's banks as they
arrive would need the victim invalidated first (see :doc:`protocol_models`).
The line buffer avoids that, and it also serves as the write-back buffer.

Floorplan
---------

The die has a 4:1 width-to-height ratio, with the vector datapath to the north
and the cluster L2 to the south. The floorplan follows the data flow. The L2
logic sits in a south band, the macros in one row above it, and the request,
tag compare, align and response logic in a north band under the north pins.
The gather buffer fills the east end at full height, and the AHB slave, CSRs
and synchronizers fill the west end.

Outline
~~~~~~~

The core area is the standard-cell area of the scan netlist plus the macro
area, divided by the starting utilization of 47%. The macros take

* eight fakeram_256x64 at 16.72 x 42.0 um, or 5,618 um2, and
* one fakeram7_128x64 at 16.72 x 21.6 um, or 361 um2,

so 5,979 um2 in all. With the estimate of 6,000 um2 of cells, the core is
(6,000 + 5,979) / 0.47 = 25,490 um2. At 4:1 its height is the square root of
25,490 / 4, or 79.8 um, and its width 319 um. The die adds a margin of
2.16 um (eight rows) on each side for pins and endcaps. Its height is rounded
up to an even number of rows (0.54 um) and its width is four times the height.

The outline was computed this way up to the RTL freeze and is fixed since.
The frozen scan netlist has 6,337.4 um2 of standard cells, so the core must
hold (6,337.4 + 5,979.1) / 0.47 = 26,205 um2. That gives a die height of
83.66 um, which rounds up to 155 row pairs. The fixed figures are therefore:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 334.80 x 83.70 um, lower left at the origin
   * - core
     - 330.48 x 79.38 um, from (2.16, 2.16) to (332.64, 81.54) um, 294 rows
   * - utilization of the frozen scan netlist
     - 46.95% (12,316.5 um2 of cells and macros)

``flow/scripts/floorplan.tcl`` holds these figures, the macro locations and
the pin spans as numbers, so a netlist change (spare cells, an ECO) moves
neither the outline, the macros nor the pins. With the frozen netlist it
builds the same floorplan and power-grid databases as run 13, bit for bit.

Utilization ceiling
~~~~~~~~~~~~~~~~~~~

The floorplan stops with an error when the standard-cell and macro area of
the scan netlist exceeds 48% of the fixed core (12,592 um2). The ceiling is
chosen as follows.

* The outline was planned and reviewed at a starting utilization of 47%, and
  the floorplan check holds the floorplan to 47% within one point. A netlist
  above 48% is no longer the design that the outline was sized for, and it
  needs a new outline and a new review instead of a quiet squeeze.
* Up to the ceiling the frozen netlist can grow by 275 um2, or 4.3% of its
  standard-cell area, which leaves room for a small RTL fix.
* The ceiling still leaves room for what is added after the floorplan. Spare
  cells (see `Spare cells`_) are 480 cells and 80 ties, or 61.2 um2 and
  0.2 point of the core. Repair, the clock tree and hold buffers
  added a net 347 um2 in run 13 (6,337.4 um2 at the floorplan, 6,684.2 um2 in
  the final database), or 5.5% of the cell area. A netlist at the ceiling
  that grew the same way would reach about 49.7% of the core. With the taps
  (112 um2) its cells would fill 40% of the 18,028 um2 of rows outside the
  macro keep-outs, against 37.7% in run 13 and the 60% target density of
  global placement.

A lower ceiling would stop the flow on a change that fits with room to spare,
and a higher one would let the design drift from its planned utilization
without a review. The stop was seen once, on run 13's netlist edited by
``tests/cases/overfull_netlist.sed``, which widens every SLVT BUFx2 to a
BUFx6f (386 um2 more). The floorplan script, with ``SYNTH_NETLIST`` pointing
at the edited copy, ended with "utilization 48.42% is above the 48.0% ceiling
of the fixed core".

The floorplan and scan check also holds each band to 60% of its rows, the
target density of global placement: the south and north bands, the two ends
beside the macro row and the four bank channels. Cells and taps count where
their centre lies. In run 14 the fullest were bank 1's channel (42.9% after
global placement, 47.7% in the final database) and the north band (40.1% and
43.4%). A band above the limit no longer holds its logic at the density that
the floorplan was planned for, even while the total stays under the ceiling.

Macro row
~~~~~~~~~

The row runs west to east: bank 0, bank 1, tag RAM, bank 2, bank 3. The
macros have their pins on the west edge. In each bank the ``lo`` RAM is placed
west of the ``hi`` RAM and mirrored (MY), and the ``hi`` RAM is not, so both pin
edges face one common channel of 10 um. The channel holds the bank's
read-modify-write merge, its hold buffers and its read select. Every macro has
a 2 um halo.

The row's width is four banks of 16.72 + 10 + 16.72 = 43.44 um, the tag RAM
with its 10 um channel, and 4 um between neighbouring banks and between the
tag RAM and bank 2, or 212.48 um. With the 2 um halos at its ends it spans
216.48 um. Its height is 42 um plus the two halos, 46 um. With the tag RAM in
the middle, the tag-to-bank address paths are equal in length and under about
110 um. The tag RAM is aligned to the north side of the row, close to the tag
compare in the north band, and standard cells use the space under it.

The macro locations follow from the bands below. Bank 0's ``lo`` RAM starts
at x = 2.16 + 25.164 + 2 = 29.324 um (core edge, west end, halo). The step to
the next RAM is 26.72 um (16.72 + a 10 um channel) after a ``lo`` RAM and from
bank 1's ``hi`` RAM to the tag RAM. It is 20.72 um (16.72 + 4) after any other
``hi`` RAM and after the tag RAM. The row's bottom would be at
2.16 + 6.21 + 2 = 10.37 um. It is raised to 10.416 um, the next multiple of
the 48 nm M4 pitch, so the RAMs' M4 pins lie on tracks. The tag RAM's bottom
is 42 - 21.6 = 20.4 um higher, at 30.816 um. :doc:`handoff` lists the nine
locations and orientations.

Bands
~~~~~

The core height is the south band, the macro row (46 um) and the north band.
The south band is sized from its content and the north band takes the rest.

* The south band holds the L2 port, the miss unit and the refill and
  write-back registers, about 330 um2 of cells. At 47% over the row's 210 um
  they need 3.3 um. The band is made at least 6 um, which rounds up to 23 rows
  (6.21 um), to leave room for the two 128-bit buses that run along it to the
  four bank channels.
* The north band holds the request registers, address generator, tag compare,
  store align, load align and response registers, about 2,000 um2 of cells
  after hold buffers and repair. At 47% over 210 um they need 20 um. The align
  networks are placed above the middle of the row.

The north band is then 79.8 - 6 - 46 = 27.8 um at the estimate. It stays above
20 um as long as the core is at least 72 um high, which is as long as the cells
take more than 0.47 x 4 x 72 x 72 - 5,979 = 3,770 um2. If a smaller
GATHER_ENTRIES brings the cells under that, the north-band logic that does not
fit is placed beside the macro row at its ends, and this document says so.
Since the freeze the bands are fixed, and the floorplan log prints what the
logic of the south band and of each end needs at 47% beside its size.

The ends of the core take the rest of the width, about 110 um at the estimate.
The gather buffer (14,000 cells, about 1,900 um2 at the average of 0.136 um2
per cell) needs about 50 um at 47%, and the west end (3,500 cells) about
13 um. The space left over goes to the gather buffer's read crossbars, which
are bound by wiring.

At the freeze, the walk back from the south band's registers finds 849.1 um2
of logic, which needs 5.47 um over the core width. That is under the 6 um
floor, so the band is 6.21 um, and the north band is
79.38 - 6.21 - 46 = 27.17 um. The ends share 330.48 - 216.48 = 114.0 um. Over
the core height at 47%, the AHB and CSR logic (351.2 um2) needs 9.41 um and the
gather buffer (2,730.4 um2) 73.18 um. Each end gets its need and half of the
31.41 um left over, and the west end is rounded up to whole sites (54 nm), so
the west end is 25.164 um and the east end 88.836 um.

Taps are checked at the first floorplan on every short row: the rows in the
bank channels, in the gaps between banks, and under the tag RAM. Every cell
must lie within 30 um of a tap along both wells. The short rows of the south
band beside the macros met the rule at the first floorplan, so the row stands
on the south band and not flush with the south core edge.

Pins
~~~~

Each edge is divided into spans that follow the west end and the macro row
with its end halos. The span is split into equal steps, one per pin, and each
pin is placed at the centre of its step, moved to the nearest track (48 nm
pitch, 12 nm offset). The north and south pins are on M5 and the west pins on
M4. The counts are those of run 13's floorplan.

.. list-table::
   :header-rows: 1

   * - Edge
     - Span (um)
     - Pins, in order
     - Count
   * - north
     - x 2.16 to 27.324
     - ``req_valid``, ``req_ready``, ``req_op``, ``req_tag``,
       ``resp_valid``, ``resp_error``, ``resp_tag``, ``req_addr``,
       ``req_wstrb``
     - 67
   * - north
     - x 27.324 to 243.804
     - ``req_wdata[i]`` and ``resp_data[i]`` in turn, from bit 0
     - 256
   * - north
     - x 243.804 to 332.64
     - ``req_index``
     - 56
   * - south
     - x 2.16 to 27.324
     - ``l2_rst_n``, ``l2_req_valid``, ``l2_req_ready``, ``l2_req_write``,
       ``l2_rsp_valid``, ``l2_rsp_ready``, ``l2_rsp_error``, ``l2_req_addr``
     - 35
   * - south
     - x 27.324 to 243.804
     - ``l2_rsp_data[i]`` and ``l2_req_data[i]`` in turn, from bit 0
     - 256
   * - west
     - y 2.16 to 81.54
     - ``scan_en``, ``scan_in[i]`` and ``scan_out[i]`` in turn, ``rst_n``,
       ``clk``, ``hclk``, ``hresetn``, the AHB-Lite control and address pins,
       ``ahb_hwdata[i]`` and ``ahb_hrdata[i]`` in turn
     - 109

The north data pins follow the register file's bit order over the width of
the macro row, and the other north pins sit beside them. ``req_op`` and ``req_ready``
are placed next to each other because of the path between them (see
`Timing budgets`_). The east edge has no pins.

Power grid
~~~~~~~~~~

Signals may use M1 to M7. The router is given M2 to M7 for signals and M4 to
M7 for the clock, and reaches M1 only for pin access, because M1 holds the
rails and the cell pins. Global route, detailed route and the ECO's route set
these layers, and the final stage sets M1 to M7 back on the database, where
the floorplan check reads them. The grid uses M1 and M2 rails along the rows,
M5 and M6 straps across the core and over the macros, where M5 meets the
macros' M4 supply stripes, and M8 and M9 straps. The block's supply pins are
on M9. M7 is left to signals, and the grid crosses it only with via stacks
from M6 to M8.

The static IR drop is judged at the typical corner (0.7 V), where 3% per rail
is 21 mV. The current is estimated as follows.

.. list-table::
   :header-rows: 1

   * - Load
     - Power
     - Current at 0.7 V
   * - eight 256x64 RAMs at 4 mW
     - 32 mW
     - 46 mA
   * - tag RAM
     - 3 mW
     - 4 mA
   * - logic (estimate)
     - 15 mW
     - 21 mA
   * - total
     - 50 mW
     - 71 mA

The logic figure is a rough estimate, not a tool result. About 3,500 of the
roughly 5,500 flip-flops are clocked every cycle at about 1 fJ each, and the
clock tree and data switching take about as much again. The power check on
the final netlist, with the workload's activity, replaces it.

Seventy percent of the current is drawn by the macro row, in 210 x 46 um. The
budget of 21 mV per rail is therefore divided so that the macros, which take
their supply from M5 and never from the rails, get most of it on the upper
layers.

.. list-table::
   :header-rows: 1

   * - Part of the grid
     - Share of the drop
   * - M9 and M8 straps, from the block pins
     - 6 mV
   * - M7 via stacks and M6 and M5 straps, down to the macro pins and the
       rails
     - 8 mV
   * - M2 and M1 rails, to the cell pins
     - 7 mV

A macro therefore sees at most 14 mV and a standard cell at most 21 mV. This
3% is the block's own share. The chip grid's drop down to the M9 pins adds to
it, and the chip's budget must leave room for both.

Spare cells
~~~~~~~~~~~

Spare cells are placed in the base layers, so that a later logic change can be
made in metal only. They are added after global placement, next to the logic
that a change is most likely to touch, and legalized with the rest.

The spares are about 1% of the standard cells. The release 1.0 database had
47,608 standard cells, so 480 spares are planned, in 40 kits of 12 cells. One
kit can build a small piece of logic and hold one register.

.. list-table::
   :header-rows: 1

   * - Cell
     - Per kit
     - Use
   * - ``INVx2``
     - 2
     - inversion, mux select
   * - ``BUFx2``
     - 1
     - buffering, delay
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - gating and decoding
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - complex gates
   * - ``XOR2x1``
     - 1
     - parity and compare
   * - ``AO22x1``
     - 1
     - 2:1 mux, with one inverter on the select
   * - ``SDFHx1``
     - 1
     - register

The kit has no 2:1 mux cell, so the AO22 with one of the kit's inverters
stands in for it. All spares are RVT, to keep their leakage low.

Each kit has two ``TIELOx1`` cells, which hold every input low (11 and 15 pins).
The outputs are left open. The gates and ties are kept by ``dont_touch``, so
repair never resizes or removes them. The flops are left free, because a
``dont_touch`` flop stops the clock tree builder. Each spare flop is clocked by
its domain's clock (``hclk`` at the west end, ``clk`` elsewhere), so that a change
can use it without a new clock connection. The flops are not stitched into the
scan chains. ``global_connect`` skips ``dont_touch`` cells, so the spare script
ties their supply pins itself.

The kits are divided among the groups by where changes are likely and how
much logic is there.

.. list-table::
   :header-rows: 1

   * - Group
     - Logic it serves
     - Kits
   * - north
     - issue, tag compare, store and load align, response
     - 14
   * - south
     - L2 port, miss unit
     - 8
   * - west
     - AHB slave and CSRs
     - 5
   * - east
     - gather buffer
     - 5
   * - channel0 to channel3
     - each bank's merge, hold buffers and read select
     - 2 each

In the north and south bands and at the two ends, the kits are spread along x
over the group's own registers in that band or end. Each kit starts at the
middle register of its share. In each bank channel the two kits sit at a third
and at two thirds of the RAM height. The floorplan and scan check counts the
cells of every group and fails when a group is missing or a kit is incomplete.
It also checks that every spare input is tied low, every gate output is open,
and every cell lies inside its group's band, end or channel.

Release 1.2 metal ECO
~~~~~~~~~~~~~~~~~~~~~

Release 1.2 (ERROR_ADDR keeps the first L2 error, ID version 0x02) was made
on the release 1.1 final database in metal only. Its ECO scripts, patches and
configuration stand at commit 9881fd1, from which it rebuilds; release 2.0
folds its RTL change into ``rtl/``. The ECO was made with six cells of two west
kits. The 32 ERROR_ADDR muxes take their load enable from two buffers on the
error event register (``u_miss.ev_l2_error``, whose QN gives the event
inverted). The hold term of L2_ERR (L2_ERR and no clearing write) already
exists at the input of its next-state gate, so the new enable is the event
and not that term. The buffers also set L2_ERR, which is unchanged, because
(event and not hold) or hold equals event or hold. ID bits 8 and 9 are forced
at the D pins of ``ahb_rdata[8]`` and ``ahb_rdata[9]``, with the ID word decoded
from word bit 2 and the existing decode of the other nine bits.

.. list-table::
   :header-rows: 1

   * - Change
     - Logic
     - Spare cells
   * - ERROR_ADDR enable
     - buffers' input = NOT NOR(event_n, hold)
     - west 04: NOR2, INV
   * - ID decode
     - id = NOR(other bits nonzero, word bit 2)
     - west 01: NOR2
   * - ID bit 9
     - D9 = AO22(D9, D9, accept, id)
     - west 01: AO22
   * - ID bit 8
     - D8 = AOI21(accept, id, NOT D8)
     - west 01: INV, AOI21

The script takes the kit nearest to the cells that each change connects, so
the enable goes to west 04 (32 um away) and the ID logic to west 01 (12 um).

Nets
^^^^

Sixteen nets change, and no other may be rerouted:

- seven existing nets whose pins change: the event (loses both buffers, gains
  the NOR2), the hold term, accept, word bit 2 and the other-bits decode
  (each gains inputs), and the old D nets of the two ID bits (each loses its
  register and gains the new gate);
- six new nets, the outputs of the six spare cells;
- three tie nets, which lose the inputs of the used cells (the first tie of
  west 04, both ties of west 01).

Masks
^^^^^

A metal fix pays for every mask that it changes. The ECO route holds every
other net as special wiring, so no other wire moves. The changed nets lose
their old wires, and three of them (the event, accept and a tie net) had
segments on M4 and V3, so M4 and V3 change whatever layers the new wires use.
The new wires are therefore routed on M2 to M4, and the pins need V1 and the
M1 pads of its vias. Release 1.2 changes seven masks, M1 to M4 and V1 to V3,
and reuses V4 to M9 and all base layers. The sign-off configuration holds V4,
M5, V5, M6, V6, M7, V7, M8, V8 and M9 in ``[frozen]``. A route on M2 and M3
alone also closed, but it changes the same seven masks, because the old M4
segments are removed either way.

Figures from the first synthesis and floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis and floorplan (the run records of the first synthesis,
the first floorplan and the first placement under ``runs/``) gave these
figures. The north band stays above 20 um, so no north-band logic moves beside
the row, and the tap rule holds on the short rows beside the macros, so the
macros stay on the south band.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan estimate
     - First synthesis and floorplan
   * - standard-cell area of the scan netlist
     - 6,000 um2
     - 6,342 um2
   * - die (width x height)
     -
     - 334.80 x 83.70 um
   * - core (width x height)
     - 319 x 79.8 um
     - 330.48 x 79.38 um
   * - south band height
     - 6 um
     - 6.21 um
   * - north band height
     - 27.8 um
     - 27.17 um
   * - west end and east end widths
     -
     - 25.06 um and 88.94 um
   * - placed standard cells, taps and fill aside
     - 48,000
     - 44,554
   * - GATHER_ENTRIES
     - 128
     - 128

GATHER_ENTRIES stays at 128, the top of the accepted range. At 128 entries the
placed design has 44,554 standard cells besides taps, below the 48,000 of the
estimate, and every smaller value would move it further away. The clock tree
and hold buffers will add to the count.

Timing budgets
--------------

Budgets are taken at the slow corner (SS, 0.63 V, 100 C) with a period of
1,111 ps and a setup uncertainty of 30 ps, which leaves 1,081 ps. The SRAM
figures carry a 10% derate (clock-to-output 240 ps, setup 55 ps). A scan flop
(SDFHx1) takes about 110 ps from clock to output and 35 ps of setup. Every path
into an SRAM input carries 135 ps for its hold buffers, which is five buffers
at their slow-corner delay of 122 to 149 ps (design review finding R12, see
:doc:`design_review`). The buffers are needed because the 50 ps hold time of
the RAMs is not met at the fast corner without them.

.. list-table::
   :header-rows: 1
   :widths: 16 54 15 15

   * - Path
     - Parts (ps)
     - Total with uncertainty
     - Left of 1,111 ps
   * - TC
     - tag RAM out 240, compare and way select 150, address to eight RAMs
       200, hold buffers 135, RAM setup 55
     - 810
     - 301
   * - DR
     - bank out 240, window select and wire 250, setup 35
     - 555
     - 556
   * - store merge
     - bank out 240, merge 100, wire 150, hold buffers 135, RAM setup 55
     - 710
     - 401
   * - refill write
     - beat register 110, beat select 100, wire 150, hold buffers 135, RAM
       setup 55
     - 580
     - 531
   * - RO
     - register 110, 16:1 byte rotate and crossing merge 200, wire to lanes
       200, setup 35
     - 575
     - 536
   * - gather read
     - register 110, decode 80, 128:1 mux 200, wire 150, setup 35
     - 605
     - 506

TC is the critical path. It starts at the tag RAM, ends at eight RAMs that are
up to 110 um away, and carries the hold buffers, so its 301 ps of slack must
cover the 5% derate on its logic and wires (about 25 ps) and the clock skew
between the tag RAM and the banks. Before routing starts, the placed timing
at SS, with scan flops, clock gates, derates and uncertainty, must be no worse
than -55 ps (5% of the period).

The ports are budgeted against their own clocks in ``func``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside
     - Inside
   * - ``req_*`` in, ``resp_*`` out
     - 390 ps
     - 691 ps to the first register, or from the last
   * - ``req_op`` to ``req_ready``
     - 390 ps in, 390 ps out
     - 301 ps through the block
   * - ``l2_*``
     - 555 ps
     - 526 ps
   * - ``ahb_*``
     - 1,500 ps of 3,333 ps
     - 1,803 ps

The path from ``req_op`` to ``req_ready`` is the only one through the block.
It compares the operation with one bit of the response-slot register and
gates the ready, which fits in 301 ps when the pins are adjacent.

SLVT cells are limited to 25% of the cell count and go first to the TC and
store-merge paths. LVT and RVT cells are unrestricted.

Closure margins
~~~~~~~~~~~~~~~

The block is closed with setup at least +10 ps at SS and hold at least +5 ps
at FF, in ``func`` and ``shift``, as the sign-off command reads them. The ECO
stage times each corner in a session of its own and reads the mode's
constraints after the extracted parasitics, as the command does, so its
figures are the command's and its margins cover no difference between the two.
They cover only what the ECO's own reading cannot see:

* Hold in the chip. The sign-off command's guide "Tool traps between a stock
  flow and sign-off" (``signoff help closing``, section "asap7, at 20,000
  cells and more") reports hold inside a block 4 to 6 ps worse in flat timing
  of a chip than in the block alone. This project has not measured it, since
  no chip holds the block yet, so the block keeps the guide's upper figure of
  6 ps, which is more than the +5 ps target.
* The incremental route. A repair is judged on the parasitics of the routed
  wires, and the nets that it creates have none until they are routed. In run
  14 the ECO's route of six nets moved the worst setup at SS by 0.16 ps
  (+32.83 to +32.67 ps) and left the worst shift hold at FF at +10.48 ps. The
  stage allows 2 ps at each corner, because a larger repair leaves more nets
  unrouted.

The setup margin (``ECO_SETUP_MARGIN_PS``) is therefore 10 + 2 = 12 ps, and
the hold margin (``ECO_HOLD_MARGIN_PS``) is 6 + 2 = 8 ps.

Power
-----

The requirements give the chip's power roll-up 55 mW for each load/store unit
at the sustained workload (the locked bench's ``workload`` run). The sign-off
command's power check measured release 1.1 at 70.7 mW (run 19, typical corner,
the workload's activity on the final netlist). ``scripts/power_table.py``
splits the command's instance table by group and checks that the groups add up
to the command's total within 0.1 mW. On run 19's database they add up to
70.681 mW.

.. list-table:: Release 1.1 by group (run 19, mW)
   :header-rows: 1

   * - Group
     - mW
     - Notes
   * - RAMs, fixed figure of the specification
     - 35.000
     - 4 mW for each fakeram_256x64, 3 mW for the tag RAM
   * - RAMs, clock pins
     - 21.791
     - 1.345 pJ on each clock edge with no enable condition, 2.421 mW a RAM
   * - RAMs, other pins and leakage
     - 1.318
     - leakage 1.160 of it
   * - clock tree
     - 4.047
     - ``clk`` 3.997, behind the gather-buffer gates 0.015, ``hclk`` 0.034
   * - registers
     - 4.556
     - clock pins 4.078 of it
   * - combinational logic
     - 1.688
     - gather buffer 0.630, load align 0.280, data banks 0.245
   * - repair, port and hold buffers
     - 2.235
     - 
   * - spares, ties, clock gates
     - 0.045
     - 
   * - total
     - 70.681
     - the command's figure: 70.681

Leakage is 1.237 mW, of which the RAM views take 1.160 mW and the standard
cells 0.077 mW (SLVT 0.046, LVT 0.028, RVT 0.003). 4,491 of the 48,194
standard cells (9.32%) are SLVT.

Most of what can be recovered is the clock of RAMs that are idle in a cycle.
The registers' clock pins come next: ``u_issue.history`` (576 flops, 0.60 mW),
``u_miss.line_wdata`` (512, 0.53 mW), ``u_tags.valid`` and ``u_tags.dirty``
(256 each, 0.57 mW together), ``u_csr.counter`` (256, 0.28 mW) and
``u_store_align.window_data`` (248, 0.26 mW) are clocked every cycle while
their outputs change in at most 2.5% of the cycles.

Release 2.0 changes and estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimates were made from the release 1.1 table before the changes were
built. A RAM's clock-pin power scales with the share of cycles in which its
gate is open, which ``scripts/gate_duty.sh`` counts on the RTL in the
workload run: 25.1% for the tag RAM and 13.8% to 14.8% for the bank pairs.

.. list-table::
   :header-rows: 1

   * - Change
     - Estimate
     - Basis
   * - RAM clock gates
     - 21.79 to 3.39 mW, saving 18.4 mW
     - 2.421 mW x (0.251 + 2 x (0.142 + 0.148 + 0.147 + 0.138))
   * - their nine gates
     - about +0.05 mW
     - ICGx8DC clock pin 5.9 fF at 900 MHz, and its internal power
   * - clock-slew Vt swap no longer needed
     - none
     - each RAM has a gate of its own at its pin
   * - leakage recovery after routing
     - at most 0.06 mW
     - the standard cells' 0.077 mW of leakage
   * - release 2.0
     - about 52.3 mW
     - 70.7 - 18.4 + 0.05

The estimate leaves 2.7 mW below the 55 mW target. Release 2.0's first
layout measured 51.87 mW (run 21) and its rebuild 51.98 mW (run 22), with the
RAMs at 39.64 mW in both. The register groups above would add up to about 2.3
mW at their clock pins, and gating them is the next cause if the measured
figure falls short.

RAM clock gates
~~~~~~~~~~~~~~~

Each RAM wrapper gates its macro's clock through ``lsu_ram_clock_gate``, an
ICGx8DC with SE on ``scan_en``. The wrapper's read-valid register stays on the
free clock, because it must clear in the cycle after a read whether or not
the gate is open. One RAM clock pin is 25 fF, past ICGx1's 46 fF maximum load
with two of them and at 245 ps of slew with one, so each RAM has a gate of
its own at its clock pin, and every gated RAM clock is a leaf by itself. The
two RAMs of a bank share their enable.

The gate enables come from registers, because the tag compare ends the worst
path (tag RAM to bank address) and a gate's clock pin is earlier than its
RAM's.

.. list-table::
   :header-rows: 1

   * - RAM
     - Gate enable
   * - tag RAM
     - its own enable: the AG lookup or the miss unit's tag access
   * - bank k pair
     - the TC lookup with bank k among its banks, a store held in DR
       (before the compare of a crossing store's second pass) with bank k
       among its banks, or a miss unit line access

A lookup that misses or a cancelled store clocks its banks once. The RAM
enables are unchanged, so a RAM is never enabled while its gate is closed,
and an assertion in each wrapper holds this in simulation. Every RAM of a
bank is read whenever the bank is read, because a store's read-modify-write
needs the whole bank (design review case 2.1).

Placement puts each gate against its RAM's clock pin. The tree builder does
not see the gates. After the tree is built, each gate's clock is taken from
the tree net near it that brings its RAM pin closest to the arrival of the
registers on the nearest leaf, which the RAM pins had in release 1.1. The
gate adds about 50 ps at SS, so the tap is one or two levels above the
leaves. Hold repair then sees the RAM inputs against the RAM's own clock.

Test
----

Full scan is inserted by the project's own OpenROAD script after synthesis,
because ``scan_replace`` fails on ASAP7. Every flip-flop becomes an SDFHx1,
which has only a QN output, so each chain inverts data at every stage. The
flops are stitched by placement into eight chains on ``clk`` and one on
``hclk``, with ``scan_in[i]`` and ``scan_out[i]`` on the west edge. At about
5,500 flip-flops, a ``clk`` chain is about 680 long. The reset-synchronizer
flops stay off the chains, and no chain ends on the first stage of a
synchronizer.

Every clock gate has its SE pin on ``scan_en`` (ICGx1 in the gather buffer,
ICGx8DC at the RAMs), so all gated flops shift and the RAMs are clocked in
shift. ``scripts/ram_gate_scan.sh`` checks the RAM gates in simulation. The scan ports stand in the RTL with ``scan_out`` tied low
until the chains are stitched. A scan shift simulation through every chain is
run on the stitched netlist.

Gather-buffer size
------------------

GATHER_ENTRIES in ``lsu_pkg`` may take any multiple of 8 from 64 to 128, and
it is the only parameter that moves the area much. Each group of eight entries
costs about 900 cells, most of them in the eight read multiplexers. The value
is chosen once, at the first synthesis. The gather buffer is synthesized at 64
and at 128 entries, its count is taken as linear between the two, and the
placed standard-cell count (taps and fill aside) is predicted from the rest of
the synthesized design plus the buffers that placement adds. The value whose
prediction is nearest to 48,000 is taken. When 128 entries still give fewer
than 48,000, the value stays at 128. The ID register reports it, and the
floorplan bands were sized from it.

RTL freeze
----------

The RTL is frozen at commit 1c446f2, the first with the ``l2_rst_n`` input
of review finding R14. At that commit:

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen value
   * - die
     - 334.80 x 83.70 um (core 330.48 x 79.38 um, 4:1)
   * - GATHER_ENTRIES
     - 128
   * - RTL files
     - ``rtl/*.sv`` as listed in ``design.json``

A later change to the RTL needs a reason from a report, a review finding or a
failing test, named in its commit message and in :doc:`design_review` or the
run record that found it. The outline and the macro row do not change after
the freeze.
