Hand-off views of run 7
=======================

We wrote the hand-off views again from the final layout of run 7, copied into a build folder of its
own, with ``make views`` at commit 6b3d3c7, and checked them: the SDC view against the block's own
constraints, the Liberty models against the full block, and the LEF abstract against the layout.
Two views were wrong for the chip and are now written differently. The figures below are that
run's.

SDC view
--------

The block's constraints take the port budgets' clock reference from a helper of the sign-off
command, ``at_mean_arrival``, which picks the register whose clock arrival is nearest the mean
once the tree is built. The views used to be plain copies of ``constraints/func.sdc`` and
``constraints/shift.sdc``, and a chip session without that helper stops at their ``source`` line.

The SDC view is now written in a plain OpenSTA session of the final netlist and the views' SPEF,
one corner a session as sign-off reads it, where the helper resolves the reference and the script
writes it out. The register differs between the corners:

.. list-table::
   :header-rows: 1

   * - mode, clock
     - register at SS
     - arrival at SS, ps
     - register at FF
     - arrival at FF, ps
   * - func, ``core_clk``
     - ``g_polarization[0].u_engine.second_group[137]``
     - 203.96 to 239.65
     - ``g_polarization[1].u_search.key_value[123]``
     - 130.17 to 151.65
   * - func, ``axi_clk``
     - ``u_registers.u_slave.request_data[16]``
     - 196.06 to 230.77
     - ``u_registers.u_slave.s_axi_rdata[21]``
     - 121.49 to 141.80
   * - shift, ``core_clk``
     - ``u_control.top_count_y[1]``
     - 207.09 to 242.03
     - ``g_polarization[1].u_search.input_value[21]``
     - 131.65 to 153.05

A reference pin counts from its late arrival in max paths and its early one in min paths, with no
common path credited, so our first version wrote the arrival as a number added to each delay. Read
beside the block's own SDC at SS, it agreed on 918 of 926 port slacks, and the other eight were
exactly the late arrival of ``core_clk`` apart:

::

    scan_out[8]   setup  block 395.17 ps   hand-off 634.82 ps
    scan_out[15]  setup  block 278.55 ps   hand-off 518.20 ps

These are the scan outputs of the lane chains in mode ``func``, which only the lane-to-core
crossing's ``set_max_delay 940 -ignore_clock_latency`` times. That bound drops a reference pin's
arrival but cannot drop a number. Each SDC view therefore names the register's clock pin as the
reference, as sign-off does, and falls back to the number only where the pin is not there, as with
the Liberty model. Every port slack then agrees:

.. list-table::
   :header-rows: 1

   * - SDC view
     - port slacks
     - largest difference from the block's SDC
   * - func at SS
     - 926
     - 0.00 ps
   * - func at FF
     - 926
     - 0.00 ps
   * - shift at SS
     - 914
     - 0.00 ps
   * - shift at FF
     - 914
     - 0.00 ps

Liberty models
--------------

Each model was timed in a chip-style session, a top with the block's ports around the one cell,
under the same SDC view, and its port slacks were compared with the full block's, every lane input
on each clock edge separately. Case analysis fixes the mode inside the model, so the views now hold
a model of mode ``shift`` as well, written the same way.

The models hold the falling-edge lane checks (136 ``setup_falling`` and ``hold_falling`` groups at
each corner), and no check of the block is missing apart from bounds of ``set_max_delay``. From
the comparison of mode ``func`` at SS:

::

    | interface | check | edge | ports |     block |     model |        difference |
    | XI        | setup | fall |    33 |     63.66 |     63.91 |    +0.18 to +0.27 |
    | YQ        | hold  | rise |    33 |    109.52 |    110.86 |    +1.34 to +1.41 |
    | scan      | hold  | rise |    16 |     65.94 |     65.85 |    -0.16 to +1.75 |
    | AXI4-Lite | hold  | rise |   107 |     61.37 |     62.14 |   -16.32 to +1.72 |
    | record    | hold  | rise |    66 |     83.24 |     79.76 |    -3.48 to +0.15 |
    | resets    | setup | rise |     2 |    650.27 |    754.20 | +103.93 to +189.31 |
    note  20 slacks under set_max_delay are not judged, 2 of them missing from the model, the rest up to 189.31 ps looser (axi_aresetn setup)
    pass  906 port checks of the block are in the model, none looser by more than 2.0 ps, func at SS

.. list-table::
   :header-rows: 1

   * - model
     - checks compared
     - most optimistic
     - under ``set_max_delay``, not judged
   * - func at SS
     - 906
     - +1.75 ps (hold at ``scan_in[0]``)
     - 20, up to 189.3 ps looser
   * - func at FF
     - 906
     - +0.79 ps (hold at ``s_axi_awaddr[0]``)
     - 20, up to 117.1 ps looser
   * - shift at SS
     - 912
     - +1.69 ps (hold at ``scan_in[13]``)
     - 2, up to 208.6 ps looser
   * - shift at FF
     - 912
     - +0.66 ps (hold at ``scan_out[14]``)
     - 2, up to 133.3 ps looser

The model's arcs count from its clock pins with the clock's insertion inside them, so a bound that
ignores clock latency cannot be kept: the resets and, in mode ``func``, the lane chains' scan
outputs read up to 189 ps looser. The timer cannot write that bound into a Liberty cell, so the
integration notes give the chip the block's reset slack to keep instead. The small optimism on some
holds (1.75 ps at most, 1.4 ps on the lanes) comes from the model interpolating its tables at the
driving cell's slew, and stays under the 2 ps that the comparison allows.

In mode ``shift`` the model makes 26 checks that the plain session of the block does not, at
``scan_in[2]`` to ``scan_in[7]`` and the lane chains' heads. OpenSTA passes no clock edge through
an ASAP7 clock gate whose test enable is held at 1, so the registers behind the gates are untimed
in the plain session; the model, like sign-off, times them.

LEF abstract
------------

The abstract of run 7 carried one M7 obstruction over the whole die, because the layout's
obstructions over the reserved tracks went into it and the abstract's growth of shapes merged them
with the block's wires. The chip would have found none of its tracks. The new check says so:

::

    FAIL  0 of 664 reserved M7 tracks free of the abstract within 0.048 um: x 0.016, x 0.208, ...

Dropping those obstructions in the views session was not enough: the grown wires still covered 547
of the tracks. The abstract's M7 obstruction is now written as a band over each pair of the block's
own tracks, ending one spacing short of the reserved tracks, and every wire of the layout lies
under it:

.. list-table::
   :header-rows: 1

   * - abstract
     - reserved M7 tracks free
     - other checks
   * - run 7 as written
     - 0 of 664
     - pins, supply pins and obstructions pass
   * - obstructions dropped, shapes grown
     - 117 of 664
     - pass
   * - M7 written as bands
     - 664 of 664
     - pass: 347 signal pins (north 109, east 68, west 136, south 34), VDD and VSS on M6 at both
       edges, 726,482 wire shapes under an obstruction or pin of their layer

The check rejects its bad input, an abstract with ``lane_xi_sync`` moved to the east edge and an
M7 obstruction over three reserved tracks, with exactly those two failures.

Lane margin table
-----------------

The table is now made from the views' SPEF, where sign-off's own check uses sign-off's
extraction. The least margins agree within 0.4 ps:

.. list-table::
   :header-rows: 1

   * - least margin, ps
     - views' SPEF
     - sign-off's SPEF
   * - setup at SS
     - 63.8 (XI)
     - 63.9 (XI)
   * - hold at SS
     - 75.4 (XQ)
     - 75.6 (XQ)
   * - setup at FF
     - 95.5 (XI)
     - 95.6 (XI)
   * - hold at FF
     - 103.7 (XQ)
     - 103.7 (XQ)

From an empty build folder
--------------------------

``make views`` in an empty build folder, on a clean export of commit 02ebb11, ran the whole flow
from synthesis to GDS and then wrote and checked every view in one go: GDS, LEF, the four Liberty
models, netlist, SPEF, the four SDC files and the lane margin table. That flow already has the
rebuilt scan chains, so its layout is not run 7's and its figures are not the ones above. Every
comparison passed (938 and 912 port slacks equal in modes ``func`` and ``shift``, the models within
2 ps), every lane was inside its window at both corners, and the abstract check passed on its LEF.
Now that the lanes head their chains, the ports under ``set_max_delay`` in mode ``func`` are the
resets and ``scan_in[0]`` to ``scan_in[3]``, which reach the lanes' first flops through the
core-to-lane crossing's bound.

Not checked
-----------

The shift-mode models were compared with a plain session that leaves the gated registers untimed,
so those 26 checks (28 on the later layout) have no reference. The abstract check does not look at
vias or at the cells' own metal, which the abstract covers by growing each layer's shapes.
