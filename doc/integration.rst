Integration notes
=================

Rumilly-PTA is delivered as one hard block, ``rumilly_pta``, for the DSP's ASAP7 floorplan. This
note lists what the chip needs to place it, feed it and time it.

Hand-off views
--------------

``make views`` writes them into ``build/rumilly_pta/views/`` from the final layout, and ``make gds``
writes the GDS beside the final database.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - note
   * - GDS
     - ``final.gds``
     - the kit's cell layouts merged into the routed block; the SRAM macros are placed as empty
       cells, since the kit has no layout for them
   * - LEF abstract
     - ``views/rumilly_pta.lef``
     - pins, obstructions on M1 to M7, and the reserved M7 tracks kept free
   * - Liberty
     - ``views/rumilly_pta_slow.lib``, ``views/rumilly_pta_fast.lib``
     - SS and FF, each written in a session with only that corner loaded
   * - netlist
     - ``final.v``
     - scan stitched
   * - SPEF
     - ``views/rumilly_pta.spef``
     - extracted from the final layout
   * - SDC
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
     - the block's constraints for both modes, in ps and fF
   * - lane margins
     - ``reports/lane_margins.rst`` and ``.csv``
     - setup and hold margin at every capture flop against the pin window, at SS and FF

The SRAM macros have typical timing views only. Every path into or out of an SRAM is timed with a
10% derate on the macro, and its figures are estimates.

Placement and routing
---------------------

The block is 127.3 x 252.5 um. Its pins are on M4 (east and west edges) and M5 (north and south
edges), grouped by interface.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - the four lanes, XI to YQ from south to north, each lane clock in the middle of its group; the
       block expects to abut the converter back ends there
   * - east, middle
     - ``est_*``, ``core_clk``, ``core_rst_n``; the block expects to abut timing recovery
   * - north
     - AXI4-Lite, ``axi_clk``, ``axi_aresetn``, ``irq``
   * - south
     - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``

The block routes on M1 to M7. On M7 it leaves every third track free, counted from the first M7
track of the block, for the chip's equalizer-to-FEC buses overhead. M8 and above are the chip's.

Supplies
--------

VDD and VSS are the M6 straps, which end on the east and west edges as the block's supply pins. The
chip must connect them there, from M7 on the tracks the block leaves to it or from M6. The IR drop
figure of the block counts from those pins; the chip's own drop to them adds to it, so the chip
must keep its part within its share of the 3% budget.

Clocks and resets
-----------------

``core_clk`` and ``axi_clk`` must come from the same PLL with their rising edges aligned at the
pins, since the boundary between them is timed and has no synchronizers. The block's ``core_clk``
insertion delay is in the run table and the Liberty model, and the chip must balance the two
clocks to the block's pins. The lane clocks are asynchronous to everything.

``core_rst_n`` must be low for at least 16 ``core_clk`` cycles, and ``axi_aresetn`` for at least 8
``axi_clk`` cycles; both may be asserted at any time. In ``scan_mode`` the reset synchronizers are
bypassed, so the chip's test controller drives the resets directly.

Test
----

``scan_mode`` is static. With it at 1, ``axi_clk`` and every lane clock are replaced by ``core_clk``
at the root, and the sixteen chains shift on ``core_clk`` with ``scan_en`` high. The chains invert.
The shift mode is timed at 200 MHz by ``constraints/shift.sdc``.
