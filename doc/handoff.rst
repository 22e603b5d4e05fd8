Hand-off note
=============

This note is for the engineer who places Andijan-LSU in the vision DSP
cluster. It gives the macro placement, the measured latency of each access
class, the sign-off figures and the views that you receive. :doc:`integration`
has the pin, clock, reset and L2 rules, and :doc:`interface` the protocol.

The figures and views below are those of release 1.1 and its metal ECO,
release 1.2 (commits 3609315 and 9881fd1). Release 2.0 keeps the macro row,
pins and latencies, and adds a clock gate at each RAM's clock pin. Its
hand-off figures follow its release run.

Macro placement
---------------

The block is a 334.80 x 83.70 um strip (4:1). Its nine RAMs stand in one row
across the middle of the core, with the L2 logic in a south band under them
and the request, tag compare, align and response logic in a north band above
them. The gather buffer fills the east end and the AHB slave and CSRs the
west end. The picture is the routed block of run 14 (release 1.1).

.. image:: ../runs/routed.png

.. list-table::
   :header-rows: 1

   * - RAM
     - Instance
     - Lower left (um)
     - Orientation
   * - bank 0, low half
     - ``u_data.g_bank[0].u_lo.u_macro``
     - 29.324, 10.416
     - MY
   * - bank 0, high half
     - ``u_data.g_bank[0].u_hi.u_macro``
     - 56.044, 10.416
     - R0
   * - bank 1, low half
     - ``u_data.g_bank[1].u_lo.u_macro``
     - 76.764, 10.416
     - MY
   * - bank 1, high half
     - ``u_data.g_bank[1].u_hi.u_macro``
     - 103.484, 10.416
     - R0
   * - tag RAM
     - ``u_tags.u_tag_ram.u_macro``
     - 130.204, 30.816
     - R0
   * - bank 2, low half
     - ``u_data.g_bank[2].u_lo.u_macro``
     - 150.924, 10.416
     - MY
   * - bank 2, high half
     - ``u_data.g_bank[2].u_hi.u_macro``
     - 177.644, 10.416
     - R0
   * - bank 3, low half
     - ``u_data.g_bank[3].u_lo.u_macro``
     - 198.364, 10.416
     - MY
   * - bank 3, high half
     - ``u_data.g_bank[3].u_hi.u_macro``
     - 225.084, 10.416
     - R0

The RAMs have all their pins on one edge (west in R0). The low half of each
bank is mirrored, so that both halves face a common channel of 10 um, which
holds the bank's read-modify-write merge, its hold buffers and its read
select. Neighbouring banks are 4 um apart, and every RAM has a 2 um halo. The
tag RAM sits in the middle of the row, so the tag-to-bank address paths are
equal and short, and it is aligned to the north edge of the row, next to the
tag compare. Standard cells fill the space under it.

The row sits 10.4 um above the die's south edge, which leaves the south band
for the L2 port and miss unit and for the two 128-bit buses that run along it
to the bank channels. The RAMs use M1 to M4. The block's signals may use M1
to M7, where the router works on M2 to M7 and touches M1 only at cell pins,
and its supplies are on M8 and M9. The chip sees the block's abstract,
which blocks M1 to M9 over its whole area, so nothing of the chip is routed
over it.

Spare cells
-----------

The base layers hold 40 kits of spare cells for a metal-only change, 480
cells and 80 tie cells in all. Each kit has two ``INVx2``, one ``BUFx2``, two
``NAND2x1``, two ``NOR2x1``, one each of ``AOI21x1``, ``OAI21x1``, ``XOR2x1``
and ``AO22x1`` (a 2:1 mux with one of the inverters on the select) and one
``SDFHx1``, all RVT, and two ``TIELOx1``. Every input is tied low by the kit's
own ties and every output is open. The flop is clocked by ``clk`` (``hclk`` in
the west group) and is on no scan chain. Instances are named
``spare_GROUP_KIT_CELL_N`` and the tie nets ``spare_GROUP_KIT_low_N``. The
gates and ties carry ``dont_touch``.

To use a spare, disconnect the inputs that you need from the tie net and
connect them and the output in metal. The bounding box of each group's kits on
the routed database of run 14 is:

.. list-table::
   :header-rows: 1

   * - Group
     - Logic it serves
     - Kits
     - x (um)
     - y (um)
   * - north
     - issue, tag compare, align, response
     - 14
     - 39.4 to 234.7
     - 56.7 to 81.5
   * - south
     - L2 port, miss unit
     - 8
     - 84.5 to 210.7
     - 3.0 to 8.1
   * - west
     - AHB slave, CSRs
     - 5
     - 2.3 to 27.2
     - 42.1 to 68.8
   * - east
     - gather buffer
     - 5
     - 247.3 to 318.7
     - 11.3 to 81.5
   * - channel0
     - bank 0 merge, hold buffers, read select
     - 2
     - 49.0 to 53.0
     - 24.3 to 38.9
   * - channel1
     - bank 1 merge, hold buffers, read select
     - 2
     - 96.1 to 100.5
     - 23.8 to 38.9
   * - channel2
     - bank 2 merge, hold buffers, read select
     - 2
     - 170.5 to 174.6
     - 23.8 to 38.9
   * - channel3
     - bank 3 merge, hold buffers, read select
     - 2
     - 218.1 to 222.1
     - 23.8 to 38.9

``scripts/report_spares.tcl`` prints every kit's box, each group's cells and
how many are free, and every used cell with its place and the net it drives.

Release 1.2 uses six cells of two west kits. The other 474 spare cells are
free in release 1.2, and every cell of the other 38 kits is free.

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Place (um)
     - Drives
   * - ``spare_west_04_nor2_0``
     - ``NOR2x1_ASAP7_75t_R``
     - 23.27, 49.95
     - ``eco1_error_load``
   * - ``spare_west_04_inv_0``
     - ``INVx2_ASAP7_75t_R``
     - 24.89, 49.41
     - ``eco1_error_load_n``, the two buffers of the ERROR_ADDR enable
   * - ``spare_west_01_nor2_0``
     - ``NOR2x1_ASAP7_75t_R``
     - 4.59, 43.47
     - ``eco1_id_word``
   * - ``spare_west_01_inv_0``
     - ``INVx2_ASAP7_75t_R``
     - 5.99, 42.12
     - ``eco1_rdata8_n``
   * - ``spare_west_01_aoi21_0``
     - ``AOI21x1_ASAP7_75t_R``
     - 5.13, 44.01
     - ``eco1_rdata8``, the D pin of ``ahb_rdata[8]``
   * - ``spare_west_01_ao22_0``
     - ``AO22x1_ASAP7_75t_R``
     - 6.75, 43.74
     - ``eco1_rdata9``, the D pin of ``ahb_rdata[9]``

Latency by access class
-----------------------

Latencies are counted in ``clk`` cycles, from the cycle in which a request is
accepted to the cycle in which its response is valid, for accesses that meet
no older miss or command. They come from the workload run of the testbench
(``+test=workload``) on the frozen RTL, in the ``bench`` check of run 14's
sign-off (commit 62da68b). Every access of a class took the same number of
cycles.

.. list-table::
   :header-rows: 1

   * - Access class
     - Figure
     - Cycles
   * - aligned hit load
     - ``aligned_hit_latency_cycles``
     - 6
   * - unaligned hit load within a line
     - ``unaligned_hit_latency_cycles``
     - 6
   * - line-crossing hit load
     - ``crossing_load_latency_cycles``
     - 7
   * - index gather
     - ``index_gather_latency_cycles``
     - 4
   * - stride gather
     - ``stride_gather_latency_cycles``
     - 4
   * - store within a line, issue cycles
     - ``store_cycles``
     - 2
   * - line-crossing store, issue cycles
     - ``crossing_store_cycles``
     - 3
   * - line-crossing load, issue cycles
     - ``crossing_load_cycles``
     - 2
   * - largest delay of a replayed load
     - ``replay_delay_max_cycles``
     - 86

Stores return no response, so their figures are the cycles between
back-to-back issues. A replayed load's delay includes its own miss, the
write-back of a dirty victim and the refill, and depends on the L2 model's
random delays, so it changes with the workload.

Sign-off figures
----------------

From run 14 (run record "Release 1.1 database" under ``runs/``), on the
extracted routed database, with one corner loaded at a time:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup at SS, ``func`` and ``shift``
     - +30.3 ps and +437 ps
   * - hold at FF, both modes
     - +8.4 ps
   * - port registers from their mean clock arrival
     - 25.9 ps
   * - mean register clock arrival at SS (``clk``, ``hclk``)
     - 360 ps, 96 ps
   * - clock-pin slew at typical
     - 56.3 ps
   * - power (workload), static IR drop
     - 70.7 mW, 1.56%
   * - placed instances
     - 47,634 standard cells, 480 spare cells and 80 ties, 3,844 taps, 9 RAMs

Release 1.2 (run 18) reads the same, except setup in ``shift`` at SS, which
is +421.5 ps on the crossing bound into ``ahb_rdata[9]``. Six of the 480 spare
cells are now used.

The RAM views are typical only, so timing, power and IR drop through the RAMs
are estimates.

Views
-----

``make handoff`` writes every view into ``build/handoff/`` from the final
database. The LEF and the Liberty and SDC of each mode and corner are also
committed under ``handoff/``, and the sign-off command's ``rebuilt`` check
shows each equal to the one built from the database. The views of release
1.2 are built by the same rules from the ECO database into
``build/eco1/handoff/`` (``make eco-views``), and their small views are
committed under ``handoff/release_1_2/``. Its LEF equals release 1.1's, since a
metal fix on M1 to M4 leaves the abstract's pins and blockages as they are.

.. list-table::
   :header-rows: 1

   * - View
     - How it is made
   * - database, GDS
     - copies of the final database and its stream (the RAMs as empty cells)
   * - LEF abstract
     - ``write_abstract_lef``, every used layer blocked over the block
   * - netlists
     - ``write_verilog`` without and with supply pins
   * - SPEF, SS and FF
     - OpenRCX with the kit's rules, one corner to a session
   * - Liberty, SS and FF (``func``)
     - the project's own generator, one corner to a session; each
       arc is a measured path of the routed block under the functional
       hand-off SDC of its corner, the longest at SS and the shortest at FF
       (see :doc:`integration`; the shift mode has no model)
   * - SDC, ``func`` and ``shift`` at SS and FF
     - plain SDC; the port delays are numbers against the clock with the
       mean register arrival of the corner written out
   * - kit set-up script
     - ``scripts/kit_setup.sh``

Open items
----------

- The RAMs' layout is not in the GDS and must be merged at the chip level.
