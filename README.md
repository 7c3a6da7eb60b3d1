# Rumilly-PTA

Rumilly-PTA is the dual-polarization pilot timing-acquisition engine of a 100G coherent modem DSP.
It captures 2,048 four-bit samples from each of the four converter lanes (XI, XQ, YI, YQ) on their
forwarded DDR clocks, correlates every lane against the pilot with a 512-point FFT, a multiply by
the conjugate pilot spectrum and an inverse FFT, keeps the eight strongest peaks of each window,
and posts a 64-bit timing estimate to timing recovery. Software loads the pilot spectrum and reads
the peaks over AXI4-Lite. It is one flat level, `rumilly_pta`, in ASAP7 at 1.0625 GHz
(SS, 0.63 V, 100 C), with ten SRAM macros.

![placed and routed layout of release 1.2, which release 1.3 keeps but for 13 nets' wiring: SRAM macros and clock wires](doc/layout.png)

Four releases are delivered, each with its own layout and sign-off configuration. Each is named
by the commit that holds its design files:

| release | revision | layout | commit | sign-off |
|---|---|---|---|---|
| 1.0 | 0x01 | the first layout | 6cb672e | run 12: SIGNOFF PASS under the release bars |
| 1.1 | 0x02 | a functional ECO on release 1.0's routed database (`eco/`, `runs/eco1.rst`) | 7596fce | run 15: SIGNOFF PASS under the release bars |
| 1.2 | 0x02 | a full-layer respin with spare-cell islands (`flow/variants/respin.*`, `runs/respin.rst`) | ff03f74 | run 17: SIGNOFF OPEN, two goals pending |
| 1.3 | 0x03 | a metal-only ECO on release 1.2's routed database, from its spares (`eco2.mk`, `runs/eco2.rst`) | 9590110 | run 19: SIGNOFF PASS |

Revision 0x02 differs from 0x01 at the registers only: an ABORT that ends a running acquisition
also sets IRQ_STATUS[0], and ID[15:8] reads 0x02. Release 1.2 is a drop-in for release 1.1, with
the same outline, pins and function. It adds 46 islands of 18 spare cells for metal-only changes,
moves the SRAM clocks ahead of their registers so that the bank write data need no hold buffers, and
recovers power by slack after routing. Revision 0x03 adds that a START that is not refused clears
IRQ_STATUS[0], and ID[15:8] reads 0x03. Release 1.3 makes it from three spare cells of release 1.2
with new masks for M1 to M4 and V1 to V3 only: no cell is added, removed, moved or resized, and
M5 to M9 are release 1.2's. `make` rebuilds release 1.0, checks its final DEF against its recorded
SHA-256, makes release 1.1's ECO on it and checks that DEF too, lays out the respin and checks its
DEF, and makes release 1.3's ECO on it.

The figures below are release 1.3's, from run 19 in `runs/`: the ECO's layout at commit 81e294f
(the same DEF at every later commit), signed off with `--record` at commit 2d225f2, with the
project's own checks on the same layout. Every check of the sign-off command passed, the goals of
the metal ECO included. Release 1.3 keeps release 1.2's cells, so it carries release 1.2's two
missed goals, workload power and cell area, which its configuration does not judge again. Release
1.2's own figures are from run 17 (layout at 7c3952e, record at 1e30f08), releases 1.0's and 1.1's
from runs 11, 14 and 15. Run 20 rebuilt releases 1.0 to 1.2 from an empty build folder, each to its
recorded checksum, and signed them off again. SRAM path figures rest on typical-only views with a
10% derate and are estimates.

Release 1.3's targets, against release 1.2 (run 17):

| figure | release 1.2 | target | release 1.3 (run 19) | |
|---|---|---|---|---|
| cells added, removed, moved, resized | (a new layout) | 0 each | 0 each | met |
| nets rerouted | (a new layout) | at most 13, the plan's bound | 13 | met |
| masks changed | all | M5 to M9 and V4 to V8 unchanged (M7 shared with the chip) | M1 to M4 and V1 to V3 changed, the rest unchanged | met |
| setup slack at SS, func | +24.8 ps | at least +18.8 ps | +24.8 ps | met |
| hold slack, worst of func and shift at FF | +7.3 ps | at least +5.5 ps | +7.3 ps | met |
| spares used | none | spares only | 3 of 828 (one AO32, NAND3 and OAI22 of island 25) | met |
| workload power | 83.96 mW | release 1.2's 82.0 mW, not judged again | 83.96 mW | carried from release 1.2 |
| standard-cell area | 10,015 um2 | release 1.2's 10,000 um2, not judged again | 10,015 um2 | carried from release 1.2 |

Release 1.2's targets, against release 1.1 (run 14/15):

| figure | release 1.1 | target | release 1.2 (run 17) | |
|---|---|---|---|---|
| workload power | 84.12 mW | at most 82.0 mW | 83.96 mW | missed, pending |
| standard-cell area, spares included | 10,000.6 um2 | at most 10,000 um2 | 10,015 um2 | missed by 0.15%, pending |
| hold buffers, all / on the FFT bank write data | 1,225 / 1,001 | at most 500 / 200 | 480 / 6 | met |
| setup slack at SS, func | +35.7 ps | at least +18.8 ps | +24.8 ps | met |
| hold slack, worst of func and shift at FF | +5.5 ps | at least +5.5 ps | +7.3 ps | met |
| spare cells | none | about 1% of placed cells, every point within 20 um of an island | 828 cells in 46 islands, 1.3% of placed cells; worst point 17.4 um from an island | met |

Every target of the specification, for release 1.3 (run 19); release 1.2's figures (run 17) are
the same except where noted:

| target | limit | measured (release 1.3, run 19) | measured by |
|---|---|---|---|
| core_clk period, setup slack at SS / FF | 941.18 ps, slack >= 0 | +24.8 / +103.3 ps | sign-off |
| hold slack, func at SS / FF | >= 0 | +29.2 / +7.3 ps | sign-off |
| setup / hold slack, shift at SS and FF | >= 0 | +536.2 / +7.3 ps (worst) | sign-off |
| core_clk skew at SS | 80 ps | 78.3 ps (76.7 with no common-path credit) | sign-off (own script) |
| core_clk insertion at SS | 350 ps | 257.4 ps mean, 286.8 ps latest sink | sign-off, own script |
| lane clock insertion at SS | 350 ps | 155.2 to 159.0 ps | own script |
| lane data-against-clock spread, SS / FF | 40 ps | 12.8 / 5.0 ps (worst lane) | own script |
| lane window margin, every capture flop, SS / FF | >= 0 | setup 77.7 / 103.4 ps, hold 73.8 / 102.9 ps | own script (hand-off table) |
| SLVT share of cells | 35% | 4.6% | own script |
| static IR drop per rail | 3% | 0.61% (4.3 mV) | sign-off |
| capture done to record posted | 13,000 cycles at 2 butterflies | 11,244 cycles, every run | bench, sign-off goal |
| starting utilization | 54% | 54.0% at the floorplan, 58.8% placed | own script, sign-off |
| die area | 32,150 um2 | 32,145 um2 (127.33 x 252.45 um), release 1.0's outline (frozen) | sign-off goal, frozen |
| cells | 100,000 ceiling; about 50,000 estimated | 58,595 synthesized (the 0x03 RTL), 63,873 placed (828 spares, 3 of them used) | sign-off, own script |
| DRC, LVS, routing, antenna | no violation | 0, 0, 0; the kit has no antenna rules | sign-off |
| coverage, lines / branches | 90% | 99.6% / 99.5% | sign-off |
| mutants caught, all / control | 85% / 70% | 96.7% / 90% | sign-off |
| scan shift through all 16 chains | every bit | all pass; longest chain 715 flops, 5 lock-up latches | own script |
| control outputs known after reset, four-state | every output | all 7, on the 0x03 RTL, synthesized and final netlists | own script |
| final netlist against the 0x03 RTL | equal | EQUIVALENT, the unused spares left out of a copy | sign-off, own equivalence step |
| frozen base layers, ports, pins, pin order, outline, clock tree, M5 to M9 and V4 to V8 against release 1.2 | unchanged | pass | sign-off frozen |

## Status

Release 1.3 is built and signed off: run 19 gave SIGNOFF PASS with every goal of the metal ECO met,
and every own check and bad input passed. It carries release 1.2's two missed goals, since a metal
change keeps the cells: the workload power is 83.96 mW against release 1.2's 82.0 mW, and the cell
area 10,015 um2 against 10,000 um2. Release 1.2 stays SIGNOFF OPEN with those two goals in
`signoff/pending`; each was missed after three different attempts (`runs/respin.rst`). The power
outside the SRAMs is half spent at the registers' clock pins, which only clock gating in the RTL
would cut, and the RTL is locked. Releases 1.0 and 1.1 are signed off as before.

RTL freeze: the RTL of release 1.0 is frozen and locked, with the macros' models. The RTL and
testbench changes of revisions 0x02 and 0x03 are patches in `eco/` that make applies to copies in
the build folders. The respin's settings and stages are its own (`flow/variants/respin.*`,
`flow/spares.tcl`, `flow/power_recovery.tcl`), and release 1.3's ECO is `flow/metal_eco*.tcl` with
`scripts/metal_eco_def.py`. `make` checks that release 1.0's final DEF (SHA-256 99c32a1b...),
release 1.1's (afc46217...) and release 1.2's (ee920d65...) are rebuilt byte for byte.

Closed: the specification, reference model, RTL and testbench at full size; constraints for both
modes; the flow from synthesis to GDS with scan, clock trees, ECOs and hand-off views; CI; every
target of the specification at SS and FF, in all four layouts. Release 1.1: the change's cases in
the specification, the testbench patch, the ECO and its sign-off. Release 1.2: the plan, reviewed
before the layout run, the spare islands, the SRAM clock schedule, power recovery and its sign-off.
Release 1.3: the change's cases in the specification, reviewed with the ECO (`doc/design_review.rst`,
section Release 1.3); the testbench patch and the mutants on the 0x03 copy, also in CI; the plan
with the cones, spares, layers and goals (`doc/plan.rst`); the ECO from spares alone with only its
nets routed; its sign-off with the frozen masks and goals; the own checks, the spare check on the
spares left and the bad inputs; the views and their comparison with release 1.2's, the masks and the
port slacks (`doc/integration.rst`, section Release 1.3). Run 20 ran `make signoff` whole from an
empty build folder for releases 1.0 to 1.2 (SIGNOFF PASS, PASS, OPEN, as above).

Open, and written down rather than met:

- Release 1.2's workload power, 83.96 mW against 82.0 mW, and cell area, 10,015 um2 against
  10,000 um2 (`signoff/pending`), which release 1.3 carries. The release bars are applied to every
  configuration with nothing pending (1.0, 1.1 and 1.3) and not to release 1.2.
- Run 21, `make release` whole from an empty build folder at commit 9590110, rebuilt all four
  layouts byte for byte and passed releases 1.0 and 1.1 under the release bars, then stopped on two
  faults of the make rules (a quoted note for release 1.2, and release 1.3's synthesis, which no
  rule built in an empty folder). Both were fixed at 3149a94, and the sign-offs were started again
  in the same folder: release 1.3 gave SIGNOFF PASS under the release bars with its own checks,
  except the changed-net slack table, which needs release 1.2's sign-off parasitics that the rerun
  had not yet made. Release 1.2 then gave SIGNOFF OPEN with its two goals, as in runs 17 and 20,
  and the slack table, run after it, equalled run 19's. Every verdict matches this README, but
  `make release` has not passed in one piece.
- The core_clk skew is 78.3 ps at sign-off (76.7 ps by the own check) against the 80 ps limit, in
  releases 1.2 and 1.3: the SRAM clock advance spends the budget. The frozen clock tree kept the
  metal ECO off it.
- The SRAM clocks stand 15 to 30 ps ahead of their registers' mean, short of the plan's 40 ps,
  because the skew limit binds first.
- After release 1.3, island 25 has no NAND3 or OAI22 and one AO32 left; release 1.1's change
  would no longer fit by count around its registers. Every other island is whole.
- The metal ECO's new wires keep the ordinary spacing to the clock trunks, not the trunks'
  double-spacing rule (they stay on M2 and M3, the trunks on M5 and M6).
- A revision 0x01 driver that takes `irq` as an edge is still woken by the ABORT before its START;
  the interface specification says what such a driver must do.
- Three mutants survive the default draw, each equivalent by a written argument, not a proof
  (`doc/verification.rst`); a second draw on revision 0x02 caught 26 of 30, at the bar.
- The placed cell count, 63,873, is 28% over the specification's estimate of about 50,000.
- The kit ships no layout, no usable model and only typical timing for the SRAMs: they are black
  boxes in DRC and LVS, have the project's own models, and their paths are estimates.
- ASAP7 has no LVS deck; the sign-off command traces metal and vias to the cells' pins and
  extracts no devices. Its DRC runs on 68 of the die's 338 windows a draw.
- CI runs the ECOs and the respin only in part (the function checks of both patched copies, with
  mutants on the 0x03 copy; the respin to placement with its floorplan check and early sign-off);
  `make signoff` runs the rest. CI took about 36 minutes in a clone at commit 02bd157 on a loaded
  machine, over its 20-minute aim.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the landing checks: model self-test, sign-off function checks (lock, design, bench, mutants), the same checks but mutants on revision 0x02's patched copy, the same checks with mutants on revision 0x03's, synthesis to placement, floorplan check and its bad case, equivalence of the placed netlist with the RTL, early sign-off of the placed design; the respin's flow to placement with its floorplan check and early sign-off |
| `make place`, `make route`, `make gds` | the flow stage by stage, each from the checkpoint before it in `build/rumilly_pta/` |
| `make signoff` | release 1.0's whole flow from a clean checkout to GDS, then revision 0x02's ECO on it, then the respin, then revision 0x03's metal ECO on the respin, each with the sign-off command and the project's own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make release` | the same under the release bars for every release with nothing pending; release 1.2 is judged without them |
| `make eco`, `make eco-signoff` | revision 0x02 alone: the patched copy, its synthesis, the ECO stage, and its sign-off and own checks |
| `make respin`, `make respin-signoff` | release 1.2 alone: the patched copy, its synthesis and layout with spare islands and power recovery to GDS, and its sign-off with the own checks, the spare and hold buffer checks, equivalence, the view comparison with release 1.1 and the bad inputs |
| `make eco2`, `make eco2-signoff` | release 1.3 alone: the 0x03 copy and its synthesis, the metal ECO on release 1.2's database (edits, routing copy, splice), and its sign-off with the own checks, equivalence, the spare check, the view, mask and port slack comparisons with release 1.2, the changed nets' slacks and the bad inputs |
| `make eco-bench`, `make eco-unit` | the patched testbench and control unit bench on the patched RTL |
| `make views` | the hand-off views of all four layouts (`build/rumilly_pta/views/`, `build/rumilly_pta_eco1/views/`, `build/rumilly_pta_respin/views/`, `build/rumilly_pta_eco2/views/`, the last two with the table of spare islands): GDS, LEF, Liberty of each mode at SS and FF, netlist, SPEF, the SDC of each mode and corner, the lane margin table, and their checks against the block |
| `make hold-classes`, `make respin-hold` | hold buffers and hold misses by endpoint class; the respin's against its limits |
| `make unit`, `make bench` | the unit benches, and the top-level bench in Verilator |
| `make model-test` | the reference model's self-checks |

`.ci/run` installs what the checks need and runs `make ci`. The test command is `make ci`.

The project needs the installed `signoff` command, which is its sign-off, and the team's
synthesis, layout, simulation and equivalence tools, which `tools/README.rst` lists with the step
each one runs. Everything else is open tools: OpenROAD, Verilator, KLayout and Python 3 with NumPy.

## Documents

- `doc/plan.rst`: the design plan, which is the specification, with the floorplan, clocking and
  budgets.
- `doc/interface.rst`: ports, registers, the record, and the outcome wherever requests meet.
- `doc/design_review.rst`: the review of the plan, each case with its fix and covering test.
- `doc/verification.rst`: the reference model, the testbench runs, coverage and the surviving
  mutants.
- `doc/integration.rst`: notes for chip integration and the hand-off views.
- `runs/`: the table of layout runs and a record of each run that decided something.
