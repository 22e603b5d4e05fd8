First floorplan
===============

The floorplan stage (``flow/scripts/floorplan.tcl``) read the flat netlist of
the first synthesis, swapped 5,982 flops for SDFHx1 (the four reset
synchronizer flops stay plain and off the chains) and sized the outline from
6,342 um2 of standard cells and 5,979 um2 of RAMs at 47%.

.. code-block:: text

   floorplan: cells 6342.0 um2, macros 5979.1 um2 (9)
   floorplan: gather buffer 2731.3 um2, AHB and CSR 346.9 um2, L2 port and miss unit 847.0 um2
   floorplan: die 334.800 x 83.700 um, core 330.480 x 79.380 um, utilization 47.0%
   floorplan: south band 6.21 um, macro row 46.00 um with halos, north band 27.17 um
   floorplan: west end 25.06 um, macro row 212.48 um, east end 88.94 um

Bands
-----

.. list-table::
   :header-rows: 1

   * - Band
     - Height or width (um)
     - Holds
   * - south band
     - 6.21
     - L2 port, miss unit, refill and write-back registers
   * - macro row with 2 um halos
     - 46.00
     - bank 0, bank 1, tag RAM, bank 2, bank 3, and the 10 um bank channels
   * - north band
     - 27.17
     - request registers, address generation, tag compare, align networks
   * - west end
     - 25.06 wide
     - AHB slave, CSRs, synchronizers
   * - east end
     - 88.94 wide
     - gather buffer

Flat synthesis names only registers, so each unit's area is its registers
plus the logic found by walking back from them to the previous registers. The
ends get the width that this area needs at 47% over the full height, and the
spare width is split evenly, which keeps the north band centred over the row.
The L2 port and miss unit need far less than 6 um across the whole width, so
the south band stays at the 6 um floor. The north band is above the plan's
20 um limit, so no north-band logic moves beside the row.

Tap rule
--------

``tapcell`` put endcaps at both ends of every row and taps every 25 um, and
the short rows in the bank channels and beside the tag RAM each have an endcap
at both ends. ``signoff run --early`` on the global placement of this
floorplan passed the placement check (taps only, by the rows and by the 43,707
of 43,770 cells that lie on a row before legalization). The macros therefore
stay on the south band and are not moved flush with the south core edge.

Checks
------

``scripts/check_floorplan.tcl`` passed every item on that placement: 47.0%,
4.000:1, nine macros in the planned order and orientation with halos and no
row inside a halo, every pin on its edge and in bit order, M1 to M7, 5,982
SDFH flops on nine closed chains (737 or 738 flops on each clk chain, 84 on
the hclk chain). On a copy with bank 2's lo RAM turned to R0 it failed, as it
should:

.. code-block:: text

   check: MISS orientation            u_data.g_bank[2].u_lo.u_macro fakeram_256x64 R0 (MY planned)
   check: MISS macro_overlap          1 overlapping pairs
   check: MISS keep_out_rows          171 rows inside a macro halo
   check: 3 misses

``flow/scripts/check_constraints.tcl`` (the ci-flow constraint check) was
clean with ``func.sdc`` and ``flow.sdc``. With a copy of ``func.sdc`` that
named a missing port and left out most L2 input delays it failed on both
counts (``STA-0366 port 'req_no_such_port' not found`` and 129 inputs without
an input delay).
