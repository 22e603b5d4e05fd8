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
  core domain is in reset, which starts at the second ``clk`` edge at which
  ``rst_n`` is sampled low. While it is low, accept no request and send no
  beat.

The L2 may delay a request or a beat for any number of cycles. ``l2_rsp_ready``
is ``l2_rst_n`` delayed by one cycle, and at most one read is outstanding. An
error beat (``l2_rsp_error``) fails the access that caused the
refill.

The L1 cache has no snoop port, so it is not coherent with other caches or
with DMA. Software must clean or invalidate it through CTRL before another
agent reads or writes data that the core has cached. A command covers only the
operations accepted before the CTRL write, so write CTRL only after the unit
has accepted the core's last STORE.

Power
-----

The supply pins are on M9. The static IR drop inside the block is held to 3%
of the supply on each rail, measured from those pins. The chip grid's own drop
down to the M9 pins adds to it, so leave room for both in the chip budget. The
chip's power roll-up allows 55 mW for each load/store unit at the sustained
workload, of which the specification gives the RAMs a fixed 35 mW (4 mW for
each 256x64 RAM and 3 mW for the tag RAM).

Release 1.1 measured 70.7 mW (run 17 and run 19, the sign-off command's power
check on the final netlist with the workload's activity at the typical
corner), because the RAM views charge 1.345 pJ on every clock edge, so every
RAM cost about 2.4 mW whether or not it was accessed. Release 2.0 gates each
RAM's clock, and its layout of run 22 measured 51.98 mW and 1.07% (7.5 mV)
of static drop. The saving rests on the kit's typical-only RAM views, which
charge every clock edge. A compiled RAM whose internal clock stops while it
is disabled would show a smaller saving, since its own figure already leaves
out the idle cycles.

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
   * - timing model, functional mode, slow and fast corners
     - ``andijan_lsu_ss.lib``, ``andijan_lsu_ff.lib``
     - yes
   * - constraints, by mode and corner
     - ``andijan_lsu_func_ss.sdc``, ``andijan_lsu_func_ff.sdc``,
       ``andijan_lsu_shift_ss.sdc``, ``andijan_lsu_shift_ff.sdc``
     - yes
   * - kit set-up script
     - ``kit_setup.sh``
     - no (``scripts/kit_setup.sh``)

The abstract blocks M1 to M9 over the block's area, so the chip routes only to
the pins.

Each parasitics file is extracted with the kit's OpenRCX rules in the session
of its corner. The kit has one set of rules, so both files hold the same wire
RC.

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

The clock arrives about 140 ps later at SS than at FF, so each corner has a
file of its own. A ``-max`` delay counts from the late arrival of the register
nearest the mean and a ``-min`` delay from its early arrival, at the file's
corner, because the timer reads the reference pin of the block's own files in
the same way. The delays are rounded outward to 0.001 ps, so that a file does
not time better than the block's own constraints. Time each corner with its
own file, setup and hold alike: ``andijan_lsu_func_ss.sdc`` at SS and
``andijan_lsu_func_ff.sdc`` at FF, and the shift files in the same way. A file
read at the other corner is off by the difference in arrival.

The arrivals below were measured in run 17, each mode and corner in its own
session, and are the same as on run 14's equal database.

.. list-table:: Clock arrival written into the constraints (ps, run 17)
   :header-rows: 1

   * - Mode
     - Clock
     - Corner
     - Registers
     - Mean
     - Early
     - Late
   * - func, shift
     - ``clk``
     - SS
     - 5,938
     - 360.2
     - 336.1
     - 384.2
   * - func, shift
     - ``clk``
     - FF
     - 5,938
     - 220.3
     - 206.2
     - 234.5
   * - func, shift
     - ``hclk``
     - SS
     - 89
     - 95.9
     - 88.4
     - 103.5
   * - func, shift
     - ``hclk``
     - FF
     - 89
     - 54.2
     - 50.1
     - 58.4

Early and late are those of the register nearest the mean, and the nine RAMs
are left out. The measurement reads the kit's sequential libraries with the
enable condition taken off the clock gates' fall arc
(``flow/scripts/timing_kit.sh``), as the sign-off command times them, and so
do the hand-off checks below. With the kit's own libraries, a gate whose SE is
held at 1 passes no clock, so in the shift mode the 2,177 registers behind the
gates drop out of the timing. The release 1.1 views were first written that
way, with a shift mean of 365.7 ps at SS and 224.6 ps at FF over 3,761
registers. Those shift files read output setup up to 6.2 ps and input hold up
to 4.8 ps better than the sign-off constraints as the command times them, and
the comparison did not see it because it read the same libraries on both
sides.

``scripts/compare_handoff_sdc.sh`` times the routed block on its extracted
parasitics with the block's own constraints and with the hand-off file of
the same mode and corner, one session each. It compares the setup and the
hold slack of every port, 1,551 figures for each mode and corner in run 17,
and fails when a hand-off figure is better than the block's own by more than
0.001 ps or differs by more than 0.5 ps. Run 17's ``make signoff`` ran it on
the final database, and it passed in every mode and corner.

.. list-table:: Worst slack of the routed block with its own constraints (ps, run 17)
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Inputs
     - Outputs
     - Through
   * - func
     - SS
     - setup
     - 34.51
     - 40.17
     - 47.91
   * - func
     - SS
     - hold
     - 43.54
     - 98.17
     - 153.30
   * - func
     - FF
     - setup
     - 231.09
     - 238.89
     - 134.60
   * - func
     - FF
     - hold
     - 8.99
     - 46.32
     - 71.43
   * - shift
     - SS
     - setup
     - 657.08
     - 6,381.65
     - 3,634.40
   * - shift
     - SS
     - hold
     - 43.54
     - 102.91
     - 153.30
   * - shift
     - FF
     - setup
     - 842.42
     - 6,617.70
     - 3,797.64
   * - shift
     - FF
     - hold
     - 8.99
     - 48.35
     - 71.43

In run 17, with the hand-off files, the setup and hold slack of every port,
and so each figure above, lies at most 0.001 ps below the block's own in
every mode and corner (the hold of ``ahb_hreadyout`` at FF among them), and
none is better. The shift rows are timed with the freed clock gates; with the
kit's own Liberty, run 14 read the shift inputs and outputs up to 6 ps
differently, since the registers behind the gates were left out.

On run 14's final database each file was read in a fresh OpenROAD session
that held only the kit's cell and RAM Liberty of its corner and the hand-off
netlist, with no warning (``scripts/check_handoff_sdc.sh``, which
``make handoff`` runs on every constraint file it writes).

Timing models
~~~~~~~~~~~~~

Each timing model describes the routed block on its extracted parasitics in
the functional mode at one corner. Use the SS model for setup and the FF model
for hold, each with the functional hand-off constraints of its corner in a
session or analysis corner of its own. The SS model holds the setup
checks and the latest clock-to-output and through delays, the FF model the
hold checks and the earliest ones. Do not time hold with the SS model or
setup with the FF model. If your sign-off also times hold at SS and setup at
FF, time the block there on its netlist and parasitics with that corner's
hand-off constraints.

The arcs hold the block's own on-chip variation derates, 5% on cells and nets
and 10% on the SRAMs, because each arc is a measured path of the block as it
is signed off. Do not derate the model again. Set the model's cell to 1.0 for
cell delays, early and late, after your own derates::

   set_timing_derate -cell_delay -early 1.0 [get_lib_cells andijan_lsu_ss/andijan_lsu]
   set_timing_derate -cell_delay -late 1.0 [get_lib_cells andijan_lsu_ss/andijan_lsu]

Use ``andijan_lsu_ff`` in the session of the FF model. Without these two
lines your cell derate scales the clock-to-output and through arcs, which
makes them pessimistic by the derate in both checks. The setup and hold
checks are timing checks and take no cell delay derate. If you derate checks
(``-cell_check``), set the model's cell to 1.0 for them too.

Each arc counts from the model's pins, as seen by your timer. An input check
counts from the arrival of the data at the input pin and of the clock at the
``clk`` or ``hclk`` pin, and a clock-to-output arc from the clock's arrival
at its pin. The block's clock tree, from its clock pins to its registers, is
inside the arcs. Treat the clock pins as the clock pins of a register, and do
not add the block's insertion delay again. The model gives that insertion as
``min_clock_tree_path`` and ``max_clock_tree_path`` for a clock tree builder.
The input checks are scalar. They were measured with a BUFx2 on every input,
as the port budgets assume, and a slower driver also slows the first cells
inside the block, which the model does not show. The output tables follow the
load on the output from 1.25 to 80 fF.

Each model is written in two sessions of its corner. The first,
``flow/scripts/timing_model.tcl``, times the routed block with the functional
hand-off constraints of that corner, and takes, for each input and clock, the
worst register check among the path ends from that input, for each output and
clock the latest (SS) or earliest (FF) arrival at seven loads, and each path
straight through. The second, ``flow/scripts/timing_model_lib.tcl``, places a
model without arcs in a wrapper under the same constraints and the derate rule
above, reads the delay of the input drivers to the model's pins and the clock
arrival at its clock pins, and takes them out of the block's figures. The
figures are rounded outward to 0.001 ps.

Reset pins
~~~~~~~~~~

``rst_n`` may change at any time and reaches only the first stage of its
synchronizer. The block's constraints bound that path to one core period with
``set_max_delay -ignore_clock_latency`` and drop its hold check. The setup arc
of ``rst_n`` against ``clk`` therefore holds the delay to that flop and its
setup time, with no clock latency. ``hresetn`` has setup and hold arcs against
``hclk``, since the AHB-facing registers use it as a synchronous reset, and a
setup arc against ``clk`` of the same kind as that of ``rst_n``, because the
path into the ``clk`` domain lies under the bound of the crossings from
``hclk`` to ``clk``. Keep both bounds and the dropped hold checks at the
chip, exactly as the hand-off constraints write them. The models then give
these pins the block's own slack.

Shift mode
~~~~~~~~~~

The models are written in the functional mode, with ``scan_en`` held at 0.
Time the scan shift mode on the block's netlist and parasitics with
``andijan_lsu_shift_ss.sdc`` at SS and ``andijan_lsu_shift_ff.sdc`` at FF,
which give the block's own slack at every port. A shift model is not written,
because the shift constraints bound the paths between the two clocks from the
registers of one clock, and a model is one cell that both clocks reach, so
the same bound would take in every path that leaves the model.

Timing model against the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_timing_model.sh`` times a wrapper that instantiates
``andijan_lsu`` from its LEF and the Liberty of one corner, and the routed
block on its extracted parasitics, with the functional hand-off constraints of
that corner, one session each. The wrapper takes the derate rule above. The
check compares setup at SS and hold at FF at every port, and fails when a
port reads better in the model than in the block by more than 0.001 ps, lies
more than 11 ps (1% of the core period) from it, or is timed in only one of
the two. No port is listed as an exception. Run 14's sign-off ran it on the
final database, and it passed at both corners.

.. list-table:: Worst port slacks, routed block against timing model (ps, run 14)
   :header-rows: 1

   * - Check
     - Paths
     - Block
     - Model
   * - setup at SS
     - from inputs
     - 34.512
     - 34.512
   * - setup at SS
     - to outputs
     - 40.167
     - 40.167
   * - setup at SS
     - straight through
     - 47.904
     - 47.904
   * - hold at FF
     - from inputs
     - 8.993
     - 8.993
   * - hold at FF
     - to outputs
     - 46.321
     - 46.320
   * - hold at FF
     - straight through
     - 71.424
     - 71.423

.. list-table:: Every port, model against block (run 14)
   :header-rows: 1

   * - Check
     - Ports compared
     - Better in the model
     - Beyond 11 ps
     - Largest difference (ps)
   * - setup at SS
     - 776
     - 0
     - 0
     - -0.338 (``req_op[1]``)
   * - hold at FF
     - 775
     - 0
     - 0
     - -0.001 (``req_wdata[115]``)

The largest setup difference is at ``req_op[1]`` in both runs. In run 13 it
was traced to the arc to ``req_ready``, and it was not traced again in run 14.
That path is not unate, so its arc takes the worse of the two input edges.

``make handoff-model-case`` shows the check failing. It copies the views,
raises the FF model's clock-to-output tables of ``resp_data[114]`` by 20 ps
with ``tests/cases/timing_model_one_arc.tcl`` (``CASE_SHIFT_PS`` sets the
amount), and runs the check at FF on the copy. On run 14's final database the
check then fails at ``resp_data[114]``, whose hold reads 20.000 ps better in
the model than in the block (54.878 ps), both as better than the block and as
more than 11 ps from it. On run 13's database, with ``CASE_SHIFT_PS=2``, it
failed on the 1.999 ps of optimism alone. The target passes only when the
check fails.

Status
------

Release 2.0 is not signed off yet. Its layout of run 22, from a clean
checkout, gave SIGNOFF PASS at 51.98 mW, and the own checks failed on one
spare kit, which the spare script now keeps inside its band. The release run
is still to come. Release 1.2 rebuilt from one command in run 20.

Release 1.1 is signed off: run 17 gave SIGNOFF PASS from a clean checkout,
with ``--release`` as well (release notes, "Release 1.1"). The table of
targets at the front of the repository holds the measured figure of every
target and the run that made it, and signoff/pending, empty at this release,
lists whatever is open.
