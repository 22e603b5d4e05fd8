Integration notes
=================

Andijan-LSU is one hardened block for each vision DSP core, placed in the strip
between the core's vector datapath to the north and the cluster L2 to the
south. It is built on ASAP7 with nine SRAM macros of the new memory release.
These notes give what you need to place it, connect it and close the chip
around it. The behaviour at the ports is specified in :doc:`interface`, and the
block's own design in :doc:`plan`.

Pins and edges
--------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Clock
     - Neighbour
   * - north
     - issue request (``req_*``) and register-file response (``resp_*``)
     - ``clk``
     - vector datapath
   * - south
     - L2 request and response (``l2_*``)
     - ``clk``
     - cluster L2
   * - west
     - AHB-Lite slave (``ahb_*``)
     - ``hclk``
     - fabric
   * - west
     - ``clk``, ``rst_n``, ``hclk``, ``hresetn``, ``scan_en``,
       ``scan_in[8:0]``, ``scan_out[8:0]``
     -
     - clock, reset and test control

The east edge has no pins, so a neighbouring block can abut it. The north data
pins follow the register file's bit order, with ``req_wdata[i]`` beside
``resp_data[i]`` and bit 0 at the west end, so the datapath can reach them
without crossing. The LEF gives the layer and position of every pin. Signals
inside the block use M1 to M7, and M8 and M9 carry power.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Requirement
   * - ``clk``
     - core clock, 900 MHz, 100 MHz in scan shift
   * - ``hclk``
     - fabric clock, 300 MHz, asynchronous to ``clk``, 100 MHz in scan shift
   * - ``rst_n``
     - active low, may change at any time, synchronized inside the block
   * - ``hresetn``
     - active low, released synchronously to ``hclk`` as AHB-Lite requires
   * - ``l2_rst_n``
     - active low, synchronous to ``clk``, low while the L2 side of the port is
       reset, and only inside a core reset
   * - ``scan_en``
     - 0 in functional mode, 1 to shift

Both clocks must keep running while either reset is asserted, for at least
four cycles of each. Each reset may be asserted alone while the other domain
runs. At power-up both resets must be asserted together for that time, with
``l2_rst_n`` low inside them. A core reset alone
invalidates the cache and loses dirty data, so clean the cache through CTRL
first if its contents matter.

Timing at the ports
-------------------

The block is closed against the budgets below, each against its own clock in
the functional mode. Inputs are assumed driven by a BUFx2 and outputs loaded
with 5 fF (10 fF on the AHB-Lite, clock, reset and scan pins).

.. list-table::
   :header-rows: 1

   * - Ports
     - Time left outside the block
   * - ``req_*``, ``resp_*``
     - 390 ps
   * - ``l2_*``
     - 555 ps
   * - ``ahb_*``
     - 1.5 ns

One path runs through the block, from ``req_op`` to ``req_ready``, because a
gather is refused in a cycle whose response slot is taken. Your issue logic
must therefore not make ``req_op`` depend on ``req_ready`` in the same cycle.

AHB-Lite window
---------------

The slave decodes a 4 KB window (``ahb_haddr[11:0]``), selected by the fabric
decoder through ``ahb_hsel``. Only 32-bit accesses to the registers listed in
the interface specification are answered OKAY. Other sizes, unaligned addresses
and unmapped words get an ERROR response. Each access crosses to ``clk`` and
takes wait states, at most 16 ``hclk`` cycles while both clocks run at speed.
HBURST, HPROT and HMASTLOCK are not ports, so leave them unconnected at the
block. While the core domain is in reset every access is answered ERROR.

L2 port rules
-------------

The L2 must keep these rules for this port:

* Serve the port's requests in order.
* Answer every read that it accepts with exactly four beats, bytes 0 to 15 of
  the line first.
* Treat a write as a whole 16-byte write. There is no byte mask.
* Accept that ``l2_req_valid`` can fall without a handshake at the edge where
  the core domain enters reset, and treat that request as never sent.
* Keep sending the beats owed for a read even when the core or the fabric is
  reset. The block accepts and drops them.
* Drive ``l2_rst_n`` low whenever the L2 side of the port is reset and drops
  the reads it has accepted, always at power-up. Assert it only while the
  core domain is in reset, which starts two ``clk`` edges after ``rst_n`` is
  sampled low. While it is low, accept no request and send no beat.

The L2 may delay a request or a beat for any number of cycles. ``l2_rsp_ready``
is ``l2_rst_n`` delayed by one cycle, and at most one read is outstanding. An
error beat (``l2_rsp_error``) fails the access that caused the
refill.

The L1 cache has no snoop port, so it is not coherent with other caches or
with DMA. Software must clean or invalidate it through CTRL before another
agent reads or writes data that the core has cached.

Power
-----

The supply pins are on M9. The static IR drop inside the block is held to 3%
of the supply on each rail, measured from those pins. The chip grid's own drop
down to the M9 pins adds to it, so leave room for both in the chip budget. The
block's power is estimated at 50 mW, of which the SRAMs take 35 mW (4 mW for
each 256x64 RAM and 3 mW for the tag RAM). The power check on the final
netlist gives the measured figure.

Hand-off views
--------------

``make handoff`` builds every view from the final routed database
(``build/andijan_lsu/6_final.odb``) and writes it to ``build/handoff/``. It
runs the flow to GDS first if the database is out of date. None of the views is
committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - routed database
     - ``andijan_lsu.odb``
   * - layout
     - ``andijan_lsu.gds``
   * - abstract
     - ``andijan_lsu.lef``
   * - netlist, for timing and simulation
     - ``andijan_lsu.v``
   * - netlist with supply pins, taps and endcaps, for LVS
     - ``andijan_lsu_pg.v``
   * - parasitics, slow and fast corners
     - ``andijan_lsu_ss.spef``, ``andijan_lsu_ff.spef``
   * - timing model, slow and fast corners
     - ``andijan_lsu_ss.lib``, ``andijan_lsu_ff.lib``
   * - constraints, by mode
     - ``andijan_lsu_func.sdc``, ``andijan_lsu_shift.sdc``
   * - kit set-up script
     - ``kit_setup.sh``

The abstract blocks M1 to M9 over the block's area, so the chip routes only to
the pins.

Each parasitics file is extracted with the kit's OpenRCX rules in the session
of its corner. The kit has one set of rules, so both files hold the same wire
RC. Each timing model is written in a session with only that corner's libraries
loaded, on its own extracted parasitics and the functional constraints. The
input drivers are left out, so an arc holds no delay of the driving cell. The
arcs include the clock tree (propagated from ``clk`` and ``hclk``), so do not
add the block's insertion delay again at the top. They hold no on-chip
variation derate. A model written without the constraints' derates is
identical, so apply the chip's own derate to them.

The constraint files are the block's own. Their port delays refer to the mean
clock arrival at the block's registers through ``at_mean_arrival``, a procedure
of the sign-off tool that each file sources, so read them where that tool is
installed.

Build the chip against the same kit copy that the block used, which
``kit_setup.sh`` makes from the installed ASAP7 platform. It removes every
view of the withdrawn fakeram_256x128, so any use of that macro fails at build.
Run it from the repository as ``scripts/kit_setup.sh``, or set ``KIT_DIR`` to
the folder it should fill when you run the copy from ``build/handoff/``.

The kit provides no layout for its SRAM macros. The GDS therefore holds empty
cells named fakeram_256x64 and fakeram7_128x64, and their layout must be merged
at the chip level. The kit also has only one timing view of each macro, at a
typical corner, so the SRAM arcs in the timing model are estimates.

Status
------

The block is not signed off until the README says so. The README's table holds
the current status of every target, with the measured figure of each, and
signoff/pending lists what is still open.
