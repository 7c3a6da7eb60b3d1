Run 13: revision 0x02 as a functional ECO on release 1.0
========================================================

Revision 0x02 makes two changes at the registers. An ABORT that ends a running acquisition now sets
IRQ_STATUS[0], and ID[15:8] reads 0x02 (the interface specification, sections "Interrupt" and
"Revisions"). Release 1.0 is signed off and handed off, so the change is taken as an ECO on its
routed database, as a chip late in its schedule would take it, and not as a new layout.

Release 1.0 stays buildable as it was. Its RTL, macros, flow scripts and constraints are unchanged,
and ``make`` rebuilds its database first. The ECO is made only for that database. ``make eco``
checks that the rebuilt final DEF has the SHA-256 of release 1.0's final DEF, kept in
``eco/release_1.0_final_def.sha256``:

::

    99c32a1bfec68bf467581e01198c77304f58edf942864e2258c166ad8e18ba5f

The check was seen to stop the ECO when given another checksum. Every change of the RTL and the
testbench is a patch in ``eco/``, which ``make eco-source`` applies to a copy in the build folder.

How the change reaches the layout
---------------------------------

Synthesis of the patched copy, with release 1.0's script and settings, renames every internal net
and moves logic far from the change. Its latest path differs from 1.0's, and it has 6 more cells.
Comparing the two netlists by structure marked 8,512 register and macro inputs as changed, so the
cones are compared by function. ``scripts/eco_cones.py`` simulates the released synthesis, the new
synthesis and release 1.0's final netlist on the same 16,384 random values of every port and
register output. It relies on register names, which synthesis and layout keep. The unchanged ends
of the layout netlist agree with the released synthesis, and this is checked, so the comparison is
sound. Three ends change:

::

    changed ends: 3
      u_control.acquisition_end$_DFF_P_/D
      u_registers.u_slave.s_axi_rdata[8]$_DFFE_PP_/D
      u_registers.u_slave.s_axi_rdata[9]$_DFFE_PP_/D
    cells added: 16
    nets added: 16
    nets reused by value: 36
    cells removed: 11
    ends rewired: 3
    nets whose pins change: 75, and 11 nets emptied

Each new cone is copied from the new synthesis back to the first nets whose values the layout
already has. A net matches only if both values are taken by at least one pattern in 64, which keeps
rare decodes from matching by chance. Layout cells that then drive nothing are removed. The match
is by simulation, not by proof. The final netlist is proved against the patched RTL by the
sign-off equivalence checks and by the project's own equivalence step, so a wrong match would fail
there.

``flow/function_eco.tcl`` applies the edits to release 1.0's final database. Each new cell takes
the nearest run of fillers that is wide enough, in the rows around the mean place of the pins it
connects to. Only those fillers are removed (65 of them). All other cells are locked while the
legalizer confirms the new sites. The nets whose pins changed lose their wires and are routed
again, and the gaps are filled with new fillers. The 1.0 layout has no spare cells, so the ECO is
not metal-only. It adds cells on the base layers, and it changes M1 to M7 wiring along the
rerouted nets.

Targets of the ECO
------------------

The ECO's own targets are goals on the frozen check's figures in ``signoff/rumilly_pta_eco1.toml``.
The bounds were derived from the patched cones, as ``eco_cones.py`` reports them, before the layout
run:

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - derivation
   * - cells_added
     - 16
     - the cells of the three new cones
   * - cells_removed
     - 11
     - the released cells of those cones that the new cones leave without a load
   * - cells_resized
     - 0
     - no repair runs in the ECO stage
   * - cells_moved
     - 0
     - every released cell is locked
   * - nets_rerouted
     - 172
     - 75 nets whose pins change and 11 that lose all their pins, and as many again for neighbours
       that the detailed router rips up

The frozen table keeps ports, pins, pin order, outline, the clock tree and placement. The 11 removed
cells are named under ``except``, with the reason. Fillers are not counted by the check.

Runs
----

Run 13 developed the stage in the build folder of release 1.0's run 12, whose final DEF has the
recorded checksum. Its sign-off without the function checks (the testbench patch was not written
yet) passed every layout, timing and equivalence check; power and IR failed only because the 1.0
testbench, which expects ID 0x01, stopped the workload run on the patched netlist. Nothing of the
layout changed after it.

Run 14 ran ``make eco-signoff SIGNOFF_FLAGS=--record`` at commit d8010d6 on run 13's layout: the
sign-off command on ``signoff/rumilly_pta_eco1.toml``, then the own checks on the ECO's layout,
its equivalence with the patched RTL and the view comparison. It gave SIGNOFF PASS with 29 checks
passed (antenna, rebuilt, levels, faults and record not applicable), and wrote the ECO's rows of
``runs/signoff.csv``. The lock check passed with no note, since the configuration includes the
locked limits of ``rumilly_pta``. Every own check passed: clock skew and insertion, lane spread and
lane margins at SS and FF, SLVT share, scan shift through all 16 chains, four-state reset on the
patched RTL, the new synthesis and the final netlist, the abstract, and the floorplan and scan
targets. The project's own equivalence step proved the final netlist equal to the patched RTL:

::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

Run 15 is ``make release`` from an empty build folder at commit 7596fce, the release commit of
release 1.1. It rebuilt release 1.0 (its final DEF had the recorded checksum), signed it off, ran
its own checks and ``check-own-bad``, then made the ECO and signed it off. Both configurations gave
SIGNOFF PASS under the release bars: release 1.0 with 29 checks passed, revision 0x02 with 30
(frozen 7 of 7, goals 7 of 7, record 18 of 18 against run 14's rows). Every own check passed on both
layouts, the own equivalence step gave EQUIVALENT, the view comparison passed, and each own check
rejected its bad input. The ECO's final DEF equals run 14's byte for byte, so the figures below
hold for both runs. The verdict lines of revision 0x02 in run 15:

::

    PASS  frozen       7 of 7 items passed, 267 s
    PASS  bench        19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rumilly_pta_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.0 against revision 0x02, from the two sign-off reports:

.. include:: eco1_figures.rst

No target of release 1.0 was lost. Setup slack lost 0.1 ps at SS, and hold, skew, insertion, IR
drop and power are unchanged to the digits shown. The own checks gave the same lane margins as
release 1.0 at every capture flop, and a ``core_clk`` skew of 67.5 ps without common-path credit
(67.4 ps in release 1.0).

The layers that changed, by ``scripts/def_layer_changes.py`` on the two final DEFs:

::

    cells: 69 added (53 of them fillers), 76 removed (65 fillers), 0 moved or resized
    M1  changed  166 gone  184 new, on 92 nets
    M2  changed  653 gone  831 new, on 97 nets
    M3  changed  559 gone  681 new, on 95 nets
    M4  changed  200 gone  263 new, on 63 nets
    M5  changed   83 gone  139 new, on 27 nets
    M6  changed   16 gone   44 new, on 18 nets
    M7  changed    1 gone    7 new, on 5 nets

(The M1 lines are the via landings of the rerouted nets.) The reserved M7 tracks stay free: the
floorplan check on the ECO's DEF found none touched by block metal.

What failed along the way
-------------------------

- A first ECO placement removed every filler within 3 um of each target, 1,682 in all. The stage
  now removes only the run of fillers that each new cell takes (65).
- A views run started with another thread count redid release 1.0's stages, because the thread
  count is part of every stage's stamp. It was stopped at the clock tree. The stages it had redone
  gave byte-identical checkpoints, and the stamps were restored; the thread count is not changed
  on the command line since.
- The first view comparison failed the LEF on obstruction shapes, which follow the wiring, and
  one arc whose table came on another index grid. The comparison now judges pins and arcs and
  lists obstruction and table changes.

What was not checked
--------------------

- The cone matching is by simulation on 16,384 random patterns; the proof is the equivalence of
  the final netlist with the patched RTL, by sign-off and by the project's own step.
- The sign-off DRC drew 68 of the die's 338 windows, as for release 1.0; whether a drawn window
  covers the ECO's sites was not checked.
