First synthesis
===============

The whole RTL was synthesized with OpenROAD-flow-scripts (Yosys with the slang
front end, ``flow/config.mk``) at the WC corner, GATHER_ENTRIES = 128, with an
empty adder map, ``SYNTH_ARGS = -noabc``, LVT, RVT and SLVT cells, and
DFFHQx4 barred. The flow's netlist is flat. A second run with
``SYNTH_HIERARCHICAL=1`` and ``SYNTH_MINIMUM_KEEP_SIZE=0`` gave the cell count
of each unit.

Flat netlist
------------

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Area (um2)
   * - flip-flops (DFFHQNx1)
     - 5,986
     - 1,750
   * - clock gates (ICGx1)
     - 17
     - 4
   * - buffers
     - 7,053
     -
   * - inverters
     - 2,024
     -
   * - other logic and one tie cell
     - 31,448
     -
   * - all standard cells
     - 46,528
     - 5,775
   * - RAMs (eight fakeram_256x64, one fakeram7_128x64)
     - 9
     - 5,979

SLVT cells are 9,206 of the 46,528 (19.8%). After the scan swap (SDFHx1) the
standard cells take 6,342 um2, which sizes the floorplan.

By unit
-------

The hierarchical run keeps every module boundary, so it maps 61,746 cells
(12,780 um2 with the RAMs) against the flat 46,537. The shares are what
matter.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Share of cells
   * - ``lsu_gather_buf``
     - 31,124
     - 3,380
     - 50%
   * - ``lsu_tags``
     - 5,119
     - 607
     - 8%
   * - ``lsu_issue``
     - 4,915
     - 612
     - 8%
   * - ``lsu_miss``
     - 4,611
     - 528
     - 7%
   * - ``lsu_load_align``
     - 3,993
     - 440
     - 6%
   * - ``lsu_data`` (without the RAM wrappers)
     - 3,717
     - 333
     - 6%
   * - ``lsu_csr``
     - 2,427
     - 303
     - 4%
   * - ``lsu_store_align``
     - 2,066
     - 261
     - 3%
   * - ``lsu_l2_port``
     - 832
     - 109
     - 1%
   * - ``lsu_agen``
     - 693
     - 90
     - 1%
   * - ``lsu_resp``
     - 602
     - 84
     - 1%
   * - ``lsu_lcb``
     - 541
     - 72
     - 1%
   * - ``lsu_ahb``
     - 386
     - 48
     - 1%
   * - RAM wrappers, clock gates, synchronizers
     - 720
     -
     - 1%

Placed instance count
---------------------

The flat netlist holds 46,537 instances. The floorplan adds about 1,700 tap
and endcap cells, and placement adds about 750 port buffers and the repair
buffers, so the placed count before the clock tree is near 50,000, against the
owner's estimate of 48,000. The gather buffer is half of the logic, and its
storage and read ports scale with GATHER_ENTRIES, so 64 entries would remove
roughly a quarter of the cells. The clock tree and hold buffers are not
counted here.

GATHER_ENTRIES
--------------

The first placement of this netlist (the first placement run record) has
44,554 standard cells besides 3,759 taps and endcaps and the nine RAMs. The
target is the value in the range 64 to 128 that brings that count nearest to
48,000. Every step down removes cells, so GATHER_ENTRIES stays at 128.

