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
runs the flow to GDS first if the database is out of date. The small views
(abstract, timing models and constraints) are also committed under
``handoff/``, so you can read them without a build. Each begins with a line
that names its generator, and holds nothing that changes from one build of
the same database to the next. ``make handoff-views`` builds them and stages
a copy in ``build/handoff_stage/`` with a note of whether each equals the
committed file. The sign-off run compares the committed files with the ones
it has just rebuilt.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Committed
   * - routed database
     - ``andijan_lsu.odb``
     - no
   * - layout
     - ``andijan_lsu.gds``
     - no
   * - abstract
     - ``andijan_lsu.lef``
     - yes
   * - netlist, for timing and simulation
     - ``andijan_lsu.v``
     - no
   * - netlist with supply pins, taps and endcaps, for LVS
     - ``andijan_lsu_pg.v``
     - no
   * - parasitics, slow and fast corners
     - ``andijan_lsu_ss.spef``, ``andijan_lsu_ff.spef``
     - no
   * - timing model, slow and fast corners
     - ``andijan_lsu_ss.lib``, ``andijan_lsu_ff.lib``
     - yes
   * - constraints, by mode
     - ``andijan_lsu_func.sdc``, ``andijan_lsu_shift.sdc``
     - yes
   * - kit set-up script
     - ``kit_setup.sh``
     - no (``scripts/kit_setup.sh``)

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
identical, so apply the chip's own derate to them. The model leaves out more
than the derate, as shown under "Timing model against the block" below.

Build the chip against the same kit copy that the block used, which
``kit_setup.sh`` makes from the installed ASAP7 platform. It removes every
view of the withdrawn fakeram_256x128, so any use of that macro fails at build.
Run it from the repository as ``scripts/kit_setup.sh``, or set ``KIT_DIR`` to
the folder it should fill when you run the copy from ``build/handoff/``.

The kit provides no layout for its SRAM macros. The GDS therefore holds empty
cells named fakeram_256x64 and fakeram7_128x64, and their layout must be merged
at the chip level. The kit also has only one timing view of each macro, at a
typical corner, so the SRAM arcs in the timing model are estimates.

Constraints
~~~~~~~~~~~

The constraint files are plain SDC and need nothing beyond the libraries and
the block's netlist. They set the same clocks, uncertainties, case analysis,
drivers, loads, derates and exceptions as the block's own constraints
(``flow/sdc/func.sdc`` and ``shift.sdc``), and they also set the clocks as
propagated. The block's own files count each port budget from the clock at the
register nearest the mean clock arrival, through a procedure of the sign-off
tool. The hand-off files give that arrival as a number in each port delay
instead, so an input delay is its budget plus the arrival and an output delay
its budget less the arrival. ``flow/scripts/clock_arrival.tcl`` measures it on
the routed database with its extracted parasitics, in a session for each mode
and corner. Each register's arrival is taken midway between early and late,
with the constraints' derates, and the mean is over every register of the
clock. The SRAMs, and registers behind a clock gate that the mode holds, are
left out. ``flow/scripts/handoff_sdc.tcl`` then rewrites the block's own files
with these numbers, and each file states them in a comment.

The arrival depends on the corner, and one file serves both corners. A
``-max`` delay counts from the late arrival, at SS, of the register nearest
the mean, and a ``-min`` delay from its early arrival at FF, because the timer
reads the reference pin of the block's own files in the same way. Time setup
at SS and hold at FF with these files. There they give the same worst slacks
as the block's own constraints. Hold at SS and setup at FF are not exact,
because the clock arrives about 137 ps later at SS than at FF. With these
files, hold at SS reads up to 127 ps worse on the inputs and 44 ps better on
the outputs than with the block's own constraints, and setup at FF 147 ps
worse on the inputs and 147 ps better on the outputs. Time those two checks
with the block's own constraints.

The figures below come from run 12's final database, each in its own session.

.. list-table:: Clock arrival written into the constraints (ps)
   :header-rows: 1

   * - Mode
     - Clock
     - Corner
     - Registers
     - Mean
     - Early
     - Late
   * - func
     - ``clk``
     - SS
     - 5,903
     - 346.8
     - 323.2
     - 370.4
   * - func
     - ``clk``
     - FF
     - 5,903
     - 210.0
     - 196.6
     - 223.5
   * - func, shift
     - ``hclk``
     - SS
     - 84
     - 84.3
     - 77.5
     - 91.1
   * - func, shift
     - ``hclk``
     - FF
     - 84
     - 47.5
     - 43.9
     - 51.1
   * - shift
     - ``clk``
     - SS
     - 3,726
     - 341.9
     - 318.5
     - 365.3
   * - shift
     - ``clk``
     - FF
     - 3,726
     - 206.4
     - 193.2
     - 219.5

Early and late are those of the register nearest the mean. In the shift mode
2,186 ``clk`` registers sit behind clock gates that the mode holds, so the
mean is over the other 3,726.

.. list-table:: Worst slack of the routed block, block's own against hand-off constraints (ps, ``scripts/compare_handoff_sdc.sh``)
   :header-rows: 1

   * - Mode
     - Check
     - Paths
     - Block's own
     - Hand-off
   * - func
     - setup at SS
     - from inputs
     - 11.91
     - 11.87
   * - func
     - setup at SS
     - to outputs
     - 59.45
     - 59.50
   * - func
     - setup at SS
     - straight through
     - 35.84
     - 35.84
   * - func
     - hold at FF
     - from inputs
     - 20.00
     - 20.02
   * - func
     - hold at FF
     - to outputs
     - 40.52
     - 40.50
   * - func
     - hold at FF
     - straight through
     - 72.35
     - 72.35
   * - shift
     - setup at SS
     - from inputs
     - 677.47
     - 677.46
   * - shift
     - setup at SS
     - to outputs
     - 6,390.00
     - 6,390.01
   * - shift
     - hold at FF
     - from inputs
     - 16.63
     - 16.62
   * - shift
     - hold at FF
     - to outputs
     - 49.01
     - 48.99

Every pair agrees within 0.05 ps, the rounding of the written arrival to
0.1 ps.

Each file was read in a fresh OpenROAD session that held only the kit's cell
and RAM Liberty of one corner and the hand-off netlist, with no warning
(``scripts/check_handoff_sdc.sh``, which ``make handoff`` runs on every
constraint file it writes).

Timing model against the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_timing_model.sh`` times a wrapper that instantiates
``andijan_lsu`` from its LEF and the Liberty of one corner, with the
functional hand-off SDC, and the routed block on its extracted parasitics with
the same file, one corner to a session. It compares setup at SS and hold at
FF, on paths from the inputs into the block, from the block to the outputs
and straight through (``req_op`` to ``req_ready``). It then times both again
without the file's derates, and there the model must lie within 11 ps (1% of
the core period) of the block.

.. list-table:: Worst port slacks, routed block against timing model (ps, run 12's final database)
   :header-rows: 1

   * - Check
     - Paths
     - Block
     - Model
     - Block, no derate
     - Model, no derate
   * - setup at SS
     - from inputs
     - 11.87
     - 43.13
     - 48.29
     - 44.66
   * - setup at SS
     - to outputs
     - 59.50
     - 54.94
     - 99.36
     - 95.01
   * - setup at SS
     - straight through
     - 35.84
     - 25.04
     - 48.46
     - 38.18
   * - hold at FF
     - from inputs
     - 20.02
     - 34.15
     - 33.89
     - 34.79
   * - hold at FF
     - to outputs
     - 40.50
     - 62.70
     - 53.50
     - 68.84
   * - hold at FF
     - straight through
     - 72.35
     - 85.48
     - 76.68
     - 90.50

Port by port, without derates, the model is within 11 ps of the block at most
ports but not at all of them, so the check fails: 46 of 776 ports at SS and
338 of 775 at FF lie further off. The worst-slack figures above hide this,
because a different port is the worst one in each design.

The model leaves out the following, so allow for them at the top:

* The on-chip variation derate. The arcs are nominal. A cell derate at the
  top scales the clock-to-output arcs, but the setup and hold arcs of the
  inputs take none, so input setup at SS reads 31 ps better than in the
  block.
* The shortest path to each output. Every clock-to-output arc holds the
  longest path, at FF as well, so hold at an output reads better than in the
  block by 76 to 251 ps on ``resp_*``, 65 to 196 ps on ``l2_req_*`` and 13 to
  21 ps on the ``hclk`` outputs and ``scan_out``. The worst case is
  ``resp_data[114]`` (67.0 ps in the block, 318.3 ps in the model). Time hold
  at the outputs on the block's netlist and parasitics, not on the model.
* The exceptions. The ``set_max_delay`` bounds that cover ``rst_n`` and the
  paths from ``hresetn`` into the ``clk`` domain are lost, and setup from
  those two pins reads about 300 ps better than in the block.
* The shift mode. The model is written in the functional mode only, with
  ``scan_en`` held at 0.
* Smaller differences, whose cause was not traced. The ``hclk`` outputs and
  ``scan_out`` read 17 to 24 ps worse at SS, and ``req_op`` to ``req_ready``
  about 10 ps worse. Note that each pin of the model is a lumped capacitance.
  On the clock-tree database, a BUFx2 drove the model's ``clk`` pin 5.7 ps
  faster than it drove the block's extracted clock port wire.
* The SRAM arcs, which rest on typical-only views and are estimates.

Until the model carries the shortest clock-to-output paths,
``scripts/check_timing_model.sh`` fails, and with it ``make handoff-checks``,
which ``make signoff`` runs after the project's own checks. This is an open
miss of the hand-off, listed in ``signoff/pending``.

Status
------

The block is not signed off until the README says so. The README's table holds
the current status of every target, with the measured figure of each, and
signoff/pending lists what is still open.
