Integration notes
=================

Rumilly-PTA is delivered as one hard block, ``rumilly_pta``, of 127.332 x 252.45 um in ASAP7. It
abuts the four converter back ends on its west edge and timing recovery on its east edge, and
takes AXI4-Lite from the fabric on its north edge. This note gives the chip what it needs to place
the block, feed it, time it and test it.

Figures are from run 11 of the run table, the whole flow at commit bec7d60 with the views written
from it by ``make views``. That layout passed the sign-off command (SIGNOFF PASS) and every own
check.

Hand-off views
--------------

``make views`` writes every view from the final layout into ``build/rumilly_pta/views/``, building
the layout first where it is missing.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - GDS
     - ``rumilly_pta.gds``
     - the kit's cell layouts merged into the routed block; the SRAM macros are empty cells, since
       the kit has no layout for them
   * - LEF abstract
     - ``rumilly_pta.lef``
     - pins, supply pins, obstructions on M1 to M7 with every third M7 track left free
   * - Liberty
     - ``rumilly_pta_slow.lib``, ``rumilly_pta_fast.lib``; ``rumilly_pta_shift_slow.lib``,
       ``rumilly_pta_shift_fast.lib``
     - the block as one cell at SS and at FF, each written in a session with only that corner
       loaded, for mode ``func`` and for mode ``shift``
   * - netlist
     - ``rumilly_pta.v``
     - the final netlist, scan stitched
   * - SPEF
     - ``rumilly_pta.spef``
     - extracted from the final layout with the kit's one set of rules, so it serves both corners
   * - SDC
     - ``rumilly_pta_func_slow.sdc``, ``rumilly_pta_func_fast.sdc``, ``rumilly_pta_shift_slow.sdc``,
       ``rumilly_pta_shift_fast.sdc``
     - the block's constraints of each mode, one file for each corner, in ps and fF
   * - lane margins
     - ``lane_margins.rst``, ``lane_margins.csv``
     - setup and hold margin at every capture flop against the pin window, at SS and FF

The block's own constraints count the port budgets from the mean arrival of the clock at the
block's registers, which a helper of the sign-off command finds on the layout. The SDC view writes
that reference out. Each file names the register nearest the mean at its corner and uses its clock
pin as the reference. Where that pin is hidden, as it is when the block is its Liberty model, the
file takes the register's arrival as a number instead (for example, ``core_clk`` reaches it 211.27
to 250.54 ps after the block's pin at SS in mode ``func`` in run 11). The register differs between
the corners, which is why every corner has its own file.

``make views`` also checks its views. Every SDC is read in a plain timing session of the final
netlist and SPEF, and must give the same slack at every port as the block's own SDC, to 0.02 ps.
The Liberty model of each corner is then timed in a small chip-style session under the same SDC
and compared with the full block (see Timing with the Liberty model). The LEF abstract is checked
against the final layout by the project's own sign-off checks. In run 11 the SDC views gave the
block's own slack at all 938 port checks of mode ``func`` and all 928 of mode ``shift``, at both
corners. The models kept 930 and 926 of the block's checks within 2 ps, and the abstract passed
with all 664 reserved M7 tracks free. The run record "Hand-off views of run 7" explains why the SDC
view names a register and why the abstract draws M7 as bands.

Pins
----

Signal pins are 0.024 um wide on a 0.48 um pitch, M4 on the east and west edges and M5 on the
north and south edges. Coordinates are from the block's origin at its south-west corner.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - where
   * - west
     - M4
     - the lanes, XI to YQ from south to north, 34 each (32 data, the sync strobe and the clock, with
       the clock in the middle of its group)
     - y from 24.2 to 40.0 (XI, ``lclk_xi`` at 32.36), 86.8 to 102.6 (XQ, 94.96), 149.3 to 165.2
       (YI, 157.50) and 211.9 to 227.8 um (YQ, 220.09)
   * - east
     - M4
     - ``est_valid``, ``est_ready``, ``est_data``, ``core_clk``, ``core_rst_n`` (68)
     - y from 110.4 to 142.6 um, ``core_clk`` at 126.25
   * - north
     - M5
     - AXI4-Lite, ``axi_clk``, ``axi_aresetn``, ``irq`` (109)
     - x from 36.8 to 88.6 um, ``axi_clk`` at 63.66
   * - south
     - M5
     - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out`` (34)
     - x from 56.0 to 71.8 um

The block routes on M1 to M7. On M7 it uses two tracks of every three and leaves the third free
over its whole height for the chip's equalizer-to-FEC buses, counting from its first M7 track at
x = 0.016 um (pitch 0.064 um, so the free tracks are at 0.016 + 0.192 k um). The abstract's M7
obstruction is a band over each pair of the block's own tracks, ending one spacing short of the
free tracks beside it, so a minimum-width chip wire on a free track is legal. M8 and above are the
chip's.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - relation
     - insertion at SS, earliest to latest
     - at FF
   * - ``core_clk``
     - 941.18 ps
     - main clock
     - 190.8 to 258.3 ps
     - 118.7 to 166.9 ps
   * - ``axi_clk``
     - 1,882.35 ps
     - ``core_clk`` divided by 2, rising edges aligned at the pins
     - 213.4 to 269.0 ps
     - 128.8 to 154.6 ps
   * - ``lclk_xi`` to ``lclk_yq``
     - 941.18 ps, both edges
     - asynchronous to every other clock
     - 95.3 to 166.2 ps
     - 54.7 to 96.2 ps

Insertion is measured from the block's pin to its registers and SRAM clock pins with the 5% derates,
by the project's own clock measurement on run 11 with sign-off's extraction. The earliest
``core_clk`` sinks are SRAM clock pins, because the tree schedules them ahead of the registers that
feed them to save hold buffers. ``core_clk`` reaches its sinks with a skew of 67.4 ps at SS without
common-path credit, against the specification's 80 ps. Within each lane, the data and strobe
arrivals against the clock at the capture flops spread by 12.4 ps at most (lane XQ at SS), against
40 ps.

``core_clk`` and ``axi_clk`` cross without synchronizers, and the block matches ``axi_clk`` to
``core_clk`` inside. In run 11 their mean arrivals at the registers at SS, as sign-off measures
them, are 232.6 ps and 230.2 ps. The chip must therefore bring their rising edges to the block's
pins aligned within its own skew budget. Both come from the core PLL. The lane clocks need no
relation to anything. In shift mode every tree runs on ``core_clk``.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget
     - counted from
   * - ``lane_*_data``, ``lane_*_sync``
     - own lane clock, both edges
     - valid 150 ps either side of each clock edge (input delay 320.6 ps max, 150 ps min)
     - the lane clock's edge at the pin
   * - AXI4-Lite inputs and outputs, ``irq``
     - ``axi_clk``
     - 1,035 ps outside the block, 0 ps min
     - ``axi_clk`` at the registers: 215.31 to 251.73 ps after the pin at SS, 129.81 to 150.68 ps
       at FF
   * - ``est_ready``, ``est_valid``, ``est_data``
     - ``core_clk``
     - 376 ps outside the block, 0 ps min
     - ``core_clk`` at the registers: 211.27 to 250.54 ps after the pin at SS, 134.91 to 156.27 ps
       at FF
   * - ``scan_in``, ``scan_out`` in mode ``func``
     - ``core_clk``
     - 376 ps, as the record port, although idle
     - as the record port
   * - every data port in mode ``shift``
     - ``core_clk`` at 5 ns
     - 1,000 ps in and out, 0 ps min
     - ``core_clk`` at the registers: 212.37 to 251.42 ps at SS, 134.85 to 157.37 ps at FF
   * - ``core_rst_n``, ``axi_aresetn``
     - none
     - arrive within 940 ps at the first synchronizer stage, with no hold relation
     - the pin

The arrival figures are early and late, as the SDC view gives them for run 11. A chip that times
the block from its pins adds them to the budget. For example, an AXI input must arrive at the pin
no later than 1,035 + 251.73 = 1,286.73 ps after the ``axi_clk`` edge at SS.

Lane margins
------------

The lane margin table gives the setup and hold slack of every one of the 264 capture flops (32 data
bits and the sync strobe of each lane, on both clock edges) against the pin window, at SS and FF.
``make views`` times the final layout with the views' SPEF at each corner and writes it beside the
views, with the run and the commit that made it in its first line, and its copy from run 11 is the
lane margin table in this folder. The own sign-off check times the same flops with sign-off's
extraction and agrees with it within 0.8 ps. The least margin of each lane, in ps:

.. list-table::
   :header-rows: 1

   * - lane
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - XI
     - 79.4
     - 74.7
     - 104.8
     - 103.8
   * - XQ
     - 80.4
     - 73.1
     - 105.5
     - 102.9
   * - YI
     - 79.2
     - 74.8
     - 104.1
     - 103.8
   * - YQ
     - 65.3
     - 82.6
     - 97.6
     - 106.5

Every lane is inside its window at both corners. The least setup margin is on the falling edge of
lane YQ's sync strobe, and the least hold margin on the falling edge of ``lane_xq_data[31]``.

Resets
------

Both resets may be asserted at any time and are released through a synchronizer in every domain.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it does alone
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles, with every running lane clock running for 8 of its cycles inside
       them
     - clears the core and the four lane domains: an acquisition in progress, status, interrupt
       status, the record port and the sequence count. The AXI slave refuses new transfers until
       the core is out of reset, and completes one already accepted with SLVERR. A lane whose
       clock is stopped resets when its clock returns.
   * - ``axi_aresetn``
     - 8 ``axi_clk`` cycles
     - clears the AXI slave: a pending transfer is dropped, ``irq`` and IRQ_ENABLE are cleared. An
       acquisition in progress continues and posts its record.

The first transfer is accepted at most 8 ``core_clk`` cycles after ``core_rst_n`` rises, and at
most 6 ``axi_clk`` cycles after ``axi_aresetn`` rises.

Supplies
--------

VDD and VSS are M6 straps of 0.288 um on a 5.4 um pitch, 46 of each, which run across the block and
end on both the east and the west edge as its supply pins. The chip must connect every strap at
both edges on M6. The block puts no supply on M7, and its grid reaches the SRAMs' M4 rails through
the M5 straps.

The specification allows 3% of static drop per rail (18.9 mV at 0.63 V), and the drops of the chip
and the block add. The block takes 1% of it (6.3 mV) and the chip's grid may drop up to 2% (12.6
mV) to the block's supply pins. In run 11 the block's own drop from its pins is 5.76 mV on VSS and
5.19 mV on VDD, at the power of the workload run with the specification's SRAM powers. Sign-off
reports the VSS drop as 0.82%, because it counts against the kit's nominal 0.7 V.

Scan
----

The block has sixteen chains from ``scan_in[i]`` to ``scan_out[i]``. ``scan_mode`` is static and
must be held at 1 for the whole test: it switches ``axi_clk`` and every lane clock to ``core_clk``
at their roots and lets the raw resets bypass the synchronizers, so the chip's test controller
drives the resets directly. ``scan_en`` at 1 shifts, at 0 captures, and takes the clock gates'
test inputs. The shift mode is timed at 200 MHz on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - chains
     - head
     - flops
     - lock-up latches
     - inverts
   * - 0 and 1
     - lanes XI and XQ, falling-edge flops first
     - 715: 33 lane flops on the falling edge, 181 on the rising edge, then 501 core flops
     - 1, before the core flops
     - yes
   * - 2 and 3
     - lanes YI and YQ, falling-edge flops first
     - 714: 33 and 181 lane flops as above, then 500 core flops
     - 1, before the core flops
     - no
   * - 4
     - the AXI slave
     - 714: 98 AXI flops, then 616 core flops
     - 1, before the core flops
     - no
   * - 5 to 15
     - core flops only
     - 714
     - none
     - no

The table is run 11's, from the scan stitch log and the scan shift simulation, which shifted every
chain of the final netlist. A pattern therefore takes 715 shift cycles. Each lock-up latch is
clocked by the tree that its chain leaves, so the first core flop behind it has half a shift
period against the skew between the trees. ASAP7's scan flops have only an inverted output, so a
chain of odd length inverts and one of even length does not.

Timing with the Liberty model
-----------------------------

Case analysis fixes the mode inside a Liberty cell, so each mode has its own model. The models hold
every setup and hold check of the lane inputs on both clock edges, the AXI4-Lite and record port
checks and the clock-to-output arcs. Timed under the SDC view in run 11, every such slack of the
models is within 2 ps of the full block's at SS and FF, or tighter. The largest optimism is 1.54 ps
on the hold of ``scan_in[4]`` at SS, and 0.8 ps on the hold of lane YI, where the model interpolates
its tables at the input slew of the ports' driving cell. The least hold slack among the ports where
the model is optimistic is 8.9 ps (``s_axi_wdata[24]`` in mode ``func`` at FF, where the model reads
0.35 ps more).

One kind of bound cannot be written into a Liberty cell. The resets, and in mode ``func`` the scan
ports that meet a lane's flops (``scan_in[0]`` to ``scan_in[3]``, the heads of the lane chains),
are bounded by ``set_max_delay`` with ``-ignore_clock_latency``, and the model's arcs count from
the clock pin with the clock's insertion inside them. Its checks on these pins therefore read up to
210 ps looser than the block's at SS. The chip must not rely on the model's reset arcs. It must
bring each reset from its source to the block's pin within the block's slack on that bound, which
in run 11 is 706 ps for ``core_rst_n`` and 732 ps for ``axi_aresetn``, the lesser of the two modes
at SS. The crossings between the lane clocks and ``core_clk`` are bounded the same way, but they
stay inside the block and need nothing from the chip.

Note that in mode ``shift`` a plain OpenSTA session leaves the registers behind clock gates untimed,
because it passes no clock edge through a gate whose test enable is held at 1. In run 11 it finds
no path to ``scan_out[8]`` or to ``scan_out[11]`` to ``scan_out[15]``, and the model times them.
The sign-off command times them too. Where the chip needs exact figures, it should time the block
flat from the netlist and SPEF with the SDC view.

Revision 0x02
-------------

Revision 0x02 (release 1.1) changes two things at the registers: an ABORT that ends a running
acquisition sets IRQ_STATUS[0], and ID[15:8] reads 0x02 (interface specification, section
"Revisions"). Software for 0x02 clears IRQ_STATUS[0] after such an ABORT and before the next START.
The block's outline, pins, pin order, supplies, clock tree and every placed cell of release 1.0
stay where they were. Everything above holds for both revisions unless this section says otherwise.

The change was made as a functional ECO on release 1.0's routed database. Release 1.0 has no spare
cells, so the ECO is not metal-only. It adds 16 logic cells and removes 11, in filler gaps beside
the changed logic, so the base layers change at those sites. It reroutes the nets whose pins
changed, 98 nets in all, on M2 to M7 with their vias (V1 to V6). The M7 changes are on 5 nets and
keep off the reserved tracks. A chip that has already taken release 1.0's GDS therefore needs every
layer of the block again.

``make eco-views`` writes the views of revision 0x02 into ``build/rumilly_pta_eco1/views/``, with the
same names as release 1.0's. ``make eco-compare-views`` compares them with release 1.0's. In run 13
and again in the release run 15 it found the following.

.. list-table::
   :header-rows: 1

   * - view
     - change from release 1.0
   * - GDS
     - 16 cells added and 11 removed, 65 fillers replaced by 53, wiring of 98 nets on M2 to M7
   * - LEF
     - size, all 347 signal pins and the supply pins equal shape by shape; the obstructions, which
       follow the wiring, differ on M2 to M6 (172 shapes gone and 181 new, of 35,431)
   * - Liberty
     - the same 970 arcs in each functional model and 944 in each shift model, with the same pins
       and capacitances. The clock-to-output arcs of ``s_axi_rdata[8]`` and ``s_axi_rdata[9]``,
       whose register outputs now also feed the new logic, moved by up to 10 ps at SS and 5 ps at
       FF, with one table point of ``s_axi_rdata[9]`` at 19 ps in the fast shift model. One table
       point of ``s_axi_rdata[24]`` moved by 31 ps at SS while the rest of that table moved by
       0.5 ps. Every other table moved by 3.1 ps at most (``axi_clk``'s own checks at SS)
   * - netlist, SPEF
     - the new and removed cells and their nets
   * - SDC
     - the same constraints; the reference registers and their arrivals are those of the new layout
   * - lane margin table
     - equal to release 1.0's at every capture flop and corner (the capture flops and lane clock
       trees were not touched)

The block's timing figures of revision 0x02 are in the run record "Run 13: revision 0x02 as a
functional ECO on release 1.0". Setup, hold, skew, insertion, lane margins, IR drop and power are
within a few tenths of a picosecond, a millivolt or a milliwatt of release 1.0's.

Release 1.2
-----------

Release 1.2 is a new layout of revision 0x02 on every layer, made for a chip that takes its next
function change as a metal-only ECO. It is a drop-in for release 1.1: the outline, every pin with
its layer, shape and order, the supply pins and the macros stand where release 1.0 put them (the
sign-off command's frozen check against release 1.0's final DEF), and the function is revision
0x02's, so software reads ID[15:8] = 0x02 from both layouts and sees the same registers and
interrupt. Everything above holds for release 1.2 unless this section says otherwise.

``make respin-views`` writes its views into ``build/rumilly_pta_respin/views/`` with the same names
as release 1.1's, and ``make respin-compare-views`` compares them with release 1.1's. In run
17 it found the following.

.. list-table::
   :header-rows: 1

   * - view
     - change from release 1.1
   * - GDS
     - every layer: a new placement and routing of the same netlist function, with 46 spare
       islands
   * - LEF
     - size and all 349 pins (the 347 signal pins and both supplies) equal shape by shape; the
       obstructions, which follow the cells and wiring, differ on every layer they cover
   * - Liberty
     - the same 970 arcs in each functional model and 944 in each shift model, with the same pin
       names and directions. Every pin's capacitance and most tables moved, as in any new layout:
       the largest input load changes are ``scan_en`` (9.2 to 18.1 fF at SS, for its wider buffer
       tree), ``scan_mode`` (12.4 to 2.4 fF), ``axi_aresetn`` (2.5 to 6.2 fF), ``est_ready`` (5.6 to
       2.3 fF) and ``core_rst_n`` (6.4 to 3.6 fF). ``reports/arc_changes.csv`` of the respin's build
       folder lists every arc with its largest change
   * - netlist, SPEF
     - a new netlist of the same function (proved equal to the patched RTL without the spares), and
       its parasitics
   * - SDC
     - the same constraints; the reference registers and their arrivals are those of the new layout
   * - lane margin table
     - new figures for every capture flop; every lane keeps its window at SS and FF
   * - spare islands
     - a new view, ``spare_islands.rst``, the table below

Spare cells
~~~~~~~~~~~

The block holds 46 islands of 18 spare cells each, 828 cells in all, every point of the
standard-cell rows within 20 um of one. An island has ``INVx1`` x2, ``NAND2x1`` x2, ``NOR2x1``,
``NAND3x1``, ``NOR3x1`` x2, ``AOI22x1``, ``OAI22x1``, ``AO32x1`` x2, ``XOR2x1``, ``BUFx2`` and
``DFFHQNx1`` x2, all LVT, with a ``TIELOx1`` and a ``TIEHIx1`` that hold every input: the NAND
inputs high, every other input low, the flops' data and clock included. Outputs are open. The
cells are named ``spare_<island>_<kind>_<n>`` and the tie nets ``spare_<island>_tie_lo`` and
``_tie_hi``, so that an ECO script finds them by name; islands are numbered from the south-west
corner, row by row. They are fixed, marked do-not-touch (the flops aside, which no step reaches),
and on no scan chain or clock tree. A metal ECO that uses a spare cuts its input pins from the tie
nets, wires them and its output, and keeps the unused pins tied. The spare flops have no scan path
and take the clock from whatever net the ECO gives them; a flop so used must be added to the
chip's timing and, if it must be tested, to its test plan.

The table below, generated from the final layout (``views/spare_islands.rst``), gives each island's
box and content.

.. include:: spare_islands.rst

Port timing
~~~~~~~~~~~

The port budgets are the specification's and unchanged, and the block meets every one of them in
both layouts. The slack at the ports moved, since the registers, buffers and trees behind them were
placed and built anew. The table below gives, for each group of ports and each check, the least
slack in each layout and the largest change of any one port, from the view checks' port slack
tables of each mode at each corner. A chip that closed its top-level timing on release 1.1's views
must time release 1.2's again: the AXI outputs lost up to 145 ps of setup slack at SS (they keep
more than 300 ps), and ``irq`` and the record port's hold changed by up to 92 ps, all with margin
left.

.. include:: respin_port_slacks.rst

The scan port checks that stand in only one layout's table are those that the view checks report
as checks of the model which the block's plain timing session does not make (12 in release 1.1, 20
in release 1.2, in shift mode); which ports they are follows each layout's chain order. The cause
was not traced port by port; the shift-mode paths behind clock gates, which such a session does not
time, are the likely one (see the table of what was not checked below). The Liberty models hold
these checks in both layouts.

Release 1.3
-----------

Release 1.3 is revision 0x03, made from release 1.2 by a metal-only ECO with three of its spare
cells. It is a drop-in for release 1.2: the cells, fill and taps, the outline, every pin and the
clock tree are release 1.2's, and so are all masks from M5 up (the sign-off command's frozen check
against release 1.2's final DEF). Software sees two differences (the interface specification,
section Revisions): ID[15:8] reads 0x03, and a START that is not refused clears IRQ_STATUS[0], so a
driver that clears the bit before START, as revision 0x02 asks, works as before, and a driver of
revision 0x01 that waits for ``irq`` high after its START's response is no longer woken by the
ABORT before it. Everything above holds for release 1.3 unless this section says otherwise.

Masks
~~~~~

``make eco2-layers`` compares the two final DEFs layer by layer. In run 19 no cell was added,
removed, moved or resized, and the wiring of 13 nets changed (12 routed again and one removed):

.. list-table::
   :header-rows: 1

   * - layer
     - shapes removed
     - shapes added
   * - M1 (via landings)
     - 31
     - 33
   * - V1 (VIA12)
     - 31
     - 33
   * - M2
     - 65
     - 173
   * - V2 (VIA23)
     - 22
     - 93
   * - M3
     - 28
     - 57
   * - V3 (VIA34)
     - 5
     - 0
   * - M4
     - 3
     - 0
   * - M5 to M9, V4 to V8
     - 0
     - 0

A chip moving from release 1.2 to release 1.3 therefore needs new masks for M1 to M4 and V1 to
V3; M4 and V3 change only where two short jogs of rerouted nets were removed. The base layers and
M5 upwards, M7 with the tracks reserved for the chip's buses included, are unchanged.

Views
~~~~~

``make eco2-views`` writes the views into ``build/rumilly_pta_eco2/views/`` with the same names, and
``make eco2-compare-views`` compares them with release 1.2's. In run 19 the LEF's size and all 349
pins are equal shape by shape; only its obstructions on M2 and M3 follow the new wiring. Each
Liberty model has the same 970 (functional) or 944 (shift) arcs with the same pins. The largest
change is the setup constraint of ``est_ready`` (up by 32.2 ps at SS and 17.8 ps at FF): a START
accepted in the cycle in which ``est_ready`` takes the record now also clears IRQ_STATUS, so
``est_ready`` reaches that register too. Every other table moved by less than 1 ps. The netlist
differs from release 1.2's in six cells' connections, and the view ``spare_islands.rst`` now lists
each island's free and used cells.

Spares
~~~~~~

The ECO used ``spare_25_AO32x1_0``, ``spare_25_NAND3x1_0`` and ``spare_25_OAI22x1_0``, all in island
25 between the AXI registers. 825 spares are left: island 25 keeps one AO32 and no NAND3 or
OAI22, every other island is whole, and every point of the rows is still within 20 um of an island
(own spare check, run 19). The used spares' other inputs stay on island 25's tie nets, and the released
inverter that they replace is left in place with its output open.

Port timing
~~~~~~~~~~~

The port budgets are met as in release 1.2. Of the port groups, only the record port's setup in
shift mode at FF moved by more than 1 ps (2.1 ps less slack, with 3.8 ns left). The table gives the
least slack of each group and check in both layouts and the largest change of any one port.

.. include:: eco2_port_slacks.rst

Release 1.4
-----------

Release 1.4 is revision 0x03 laid out again on every layer with 154 clock gates added in the RTL
for the registers that the workload writes rarely. It is a drop-in for release 1.3: the outline,
every pin with its layer, shape and order and the supply pins are release 1.3's (the sign-off
command's frozen check against release 1.3's final DEF), the macros stand where release 1.2 put
them, and the function, register map and ID (0x03) are revision 0x03's, so software sees no
difference. Everything above holds for release 1.4 unless this section says otherwise.

The gates take ``scan_en`` as their test enable, so every register shifts in scan shift as before;
the chains keep 16 of them with the same ports. The block's workload power falls from 83.96 mW to
the figure in the README, which a chip's power budget can take up. Release 1.4 has no spare cell
in use, and its 46 islands are whole again (the table below).

Views
~~~~~

``make gated-views`` writes the views into ``build/rumilly_pta_gated/views/`` with the same names,
and ``make gated-compare-views`` compares them with release 1.3's.

In run 24 it found the following.

.. list-table::
   :header-rows: 1

   * - view
     - change from release 1.3
   * - GDS
     - every layer: a new placement and routing, with 154 more clock gates and 46 whole spare
       islands
   * - LEF
     - size and all 349 pins (the 347 signal pins and both supplies) equal shape by shape; the
       obstructions, which follow the cells and wiring, differ on every layer they cover
   * - Liberty
     - the same 970 arcs in each functional model and 944 in each shift model, with the same pin
       names and directions. Every pin's capacitance and most tables moved, as in any new layout:
       the largest input load changes are ``scan_en`` (18.1 to 3.6 fF at SS) and ``scan_mode``
       (2.4 to 13.4 fF). ``reports/arc_changes.csv`` of the build folder lists every arc with its
       largest change
   * - netlist, SPEF
     - a new netlist of the same function (proved equal to the gated RTL without the spares), and
       its parasitics
   * - SDC
     - the same constraints; the reference registers and their arrivals are those of the new layout
   * - lane margin table
     - new figures for every capture flop; every lane keeps its window at SS and FF
   * - spare islands
     - the table below, all 828 spares free

Spare cells
~~~~~~~~~~~

The islands are built as in release 1.2, with the same content, names and reach.

.. include:: gated_spare_islands.rst

Port timing
~~~~~~~~~~~

The port budgets are the specification's and unchanged, and the block meets every one of them. The
table gives the least slack of each group and check in release 1.3 and release 1.4 and the largest
change of any one port. A chip that closed its top-level timing on release 1.3's views must time
release 1.4's again: single AXI ports and ``irq`` lost up to 136 ps of setup slack at SS (398 ps is the
least left), and the scan outputs' hold in the functional mode up to 140 ps (106 ps left).

.. include:: gated_port_slacks.rst

Release 1.5
-----------

Release 1.5 is release 1.4 at the 20 GBd grade: ``core_clk`` and the lane clocks at 1.25 GHz
(800 ps) and ``axi_clk`` at 625 MHz, edge-aligned with ``core_clk`` as before. It drops into the
chip where release 1.4 sits: the outline, every pin with its layer, shape and order, and the
supply pins are release 1.4's (the sign-off command's frozen check against release 1.4's final
DEF), and the macros stand where release 1.4 put them. The function, register map and ID (0x03) are
revision 0x03's. Software sees one change in behaviour, at the lanes: control takes the four lanes'
strobes as one set when they fall within 12 core cycles (9.6 ns) of each other, where release 1.4
takes 10 cycles (9.4 ns); the strobes must still be within 8 ns at the pins. The interface
specification gives the grade's figures. Every latency in cycles is unchanged, so CYCLES reads the
same counts, and an acquisition takes 11,244 core cycles, 9.0 us at the grade against 10.6 us.

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

The grade's constraints are ``constraints/fast/func.sdc`` and ``constraints/fast/shift.sdc``.

.. list-table::
   :header-rows: 1

   * - item
     - 17 GBd grade (releases 1.0 to 1.4)
     - 20 GBd grade (release 1.5)
   * - ``core_clk``, lane clocks
     - 941.18 ps
     - 800 ps
   * - ``axi_clk``
     - 1,882.35 ps
     - 1,600 ps
   * - scan shift on ``core_clk``
     - 5 ns
     - 5 ns
   * - lane data and strobe valid at the pins
     - 150 ps either side of each edge
     - 127 ps either side of each edge
   * - AXI4-Lite and ``irq``, in and out
     - 1,035 ps
     - 1,035 ps
   * - ``est_*`` and the idle scan data ports, in and out
     - 376 ps
     - 320 ps
   * - resets and the lane crossings, bounded delay
     - 940 ps
     - 800 ps

The block meets every budget at SS and FF in both modes. The table below gives the least slack of
each group and check in release 1.4 and release 1.5 and the largest change of any one port; a chip
that closed its timing on release 1.4's views must time release 1.5's again, at the grade's clocks.

.. include:: fast_port_slacks.rst

Views
~~~~~

``make fast-views`` writes the views into ``build/rumilly_pta_fast/views/`` with the same names,
and ``make fast-compare-views`` compares them with release 1.4's. In run 29 it found the following.

.. list-table::
   :header-rows: 1

   * - view
     - change from release 1.4
   * - GDS
     - every layer: a new placement and routing at 800 ps
   * - LEF
     - size and all 349 pins equal shape by shape; the obstructions follow the new wiring
   * - Liberty
     - the same 970 arcs in each functional model and 944 in each shift model, with the same pin
       names and directions; the tables are the grade's. The ``core_clk`` pin loads 2.6 fF at SS
       (release 1.4: 2.7 fF). ``reports/arc_changes.csv`` of the build folder lists every arc with
       its largest change
   * - netlist, SPEF
     - a new netlist of the same function, proved equal to the copy's RTL without the spares, and
       its parasitics
   * - SDC
     - the grade's constraints of both modes, at SS and FF, with the new layout's reference
       registers and arrivals
   * - lane margin table
     - against the 127 ps window; every lane keeps it at SS and FF
   * - spare islands
     - the table below, all 828 spares free

Spare cells
~~~~~~~~~~~

The islands are built as in releases 1.2 and 1.4, with the same content, names and reach. Release
1.1's change, the spare check's test case, does not fit at one of its ends in this placement: the
cone of ``u_registers.u_slave.s_axi_rdata[8]`` needs six NOR3 gates and the two islands within 20 um
of it hold four (``signoff/pending``).

.. include:: fast_spare_islands.rst

Estimates and what was not checked
----------------------------------

The kit's SRAM macros have typical timing views only. Every path into or out of an SRAM is timed
with a 10% derate on the macro, and its figures are estimates, as are the SRAM clock pins' share of
the ``core_clk`` insertion, the lane clocks' write clock into the capture buffers, and the block's
IR drop, which takes the specification's SRAM powers.

.. list-table::
   :header-rows: 1

   * - not checked
     - reason
   * - DRC inside the SRAM macros, and in the windows of the die that the DRC run did not draw
     - the kit has no SRAM layout, and the sign-off DRC ran on 68 of the die's 338 windows
   * - LVS beyond metal and vias
     - ASAP7 ships no LVS deck; sign-off traces metal and vias to the cells' pins and extracts no
       devices
   * - antenna rules
     - the kit has none, and the abstract carries no antenna data
   * - the Liberty models' reset bounds
     - a Liberty cell cannot hold a ``set_max_delay`` that ignores clock insertion (see Timing
       with the Liberty model)
   * - shift-mode paths behind clock gates in a plain OpenSTA session
     - the timer passes no edge through a gate whose test enable is held at 1; sign-off and the
       model time them
