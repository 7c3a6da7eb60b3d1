# Rumilly-PTA

Rumilly-PTA is the dual-polarization pilot timing-acquisition engine of a 100G coherent modem DSP.
It captures 2,048 four-bit samples from each of the four converter lanes (XI, XQ, YI, YQ) on their
forwarded DDR clocks, correlates every lane against the pilot with a 512-point FFT, a multiply by
the conjugate pilot spectrum and an inverse FFT, keeps the eight strongest peaks of each window,
and posts a 64-bit timing estimate to timing recovery. Software loads the pilot spectrum and reads
the peaks over AXI4-Lite. It is one flat level, `rumilly_pta`, in ASAP7 (SS, 0.63 V, 100 C), with
ten SRAM macros, in two speed grades: 17 GBd with the core and lane clocks at 1.0625 GHz (releases
1.0 to 1.4), and 20 GBd at 1.25 GHz (release 1.5), in the same outline and pins.

![placed and routed layout of release 1.5 (run 29): SRAM macros and clock wires](doc/layout_fast.png)

Six releases are delivered, each with its own layout and sign-off configuration. Each is named by
the commit that holds its design files:

| release | revision | layout | commit | sign-off |
|---|---|---|---|---|
| 1.0 | 0x01 | the first layout | 6cb672e | run 12: SIGNOFF PASS under the release bars |
| 1.1 | 0x02 | a functional ECO on release 1.0's routed database (`eco/`, `runs/eco1.rst`) | 7596fce | run 15: SIGNOFF PASS under the release bars |
| 1.2 | 0x02 | a full-layer respin with spare-cell islands (`flow/variants/respin.*`, `runs/respin.rst`) | ff03f74 | run 17: SIGNOFF OPEN, two goals pending |
| 1.3 | 0x03 | a metal-only ECO on release 1.2's routed database, from its spares (`eco2.mk`, `runs/eco2.rst`) | 9590110 | run 19: SIGNOFF PASS |
| 1.4 | 0x03 | a full-layer respin with 154 clock gates in the RTL (`eco/rtl_gated.patch`, `gated.mk`, `flow/variants/gated.*`, `runs/gated.rst`) | 3117503 | run 24: SIGNOFF PASS; own goals for hold buffers missed |
| 1.5 | 0x03 | release 1.4 at the 20 GBd grade, laid out again in its outline and pins (`eco/rtl_fast.patch`, `fast.mk`, `flow/variants/fast.*`, `constraints/fast/`, `runs/fast.rst`) | 48fd208 | run 29.2: SIGNOFF PASS under the release bars (`rumilly_pta_fast`); own spare check 17 of 18, pending |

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

Release 1.4 lays out revision 0x03 again on every layer with clock gates for the registers that
the workload writes rarely (the peak lists, estimator, record, AXI holding registers and the FFT
bank word groups), each enabled by its group's own write condition. It is a drop-in for release
1.3: the same outline, pins, pin order and function. `make` rebuilds each release and checks every
final DEF against its recorded SHA-256 (`eco/release_1.*_final_def.sha256`).

Release 1.5 is the block at the 20 GBd grade: a 20 GBd top rate with 16 samples per lane per
cycle, so `core_clk` and the four lane clocks run at 1.25 GHz (800 ps) and `axi_clk` at 625 MHz,
with the grade's locked limits (`signoff/rumilly_pta_fast.limits.toml`: the 127 ps lane window,
320 ps on the record port, 0.8 ns on crossings). It is revision 0x03 with release 1.4's clock
gates, and drops into the chip where release 1.4 sits, with its outline, pins and pin order. Its one
RTL change keeps control's strobe coincidence window near 10 ns at the faster clock (12 core cycles
instead of 10); every other unit is release 1.4's text. Synthesis at 800 ps, the flow's repair and
SLVT close every path class that failed when release 1.4's layout was timed at the grade (4,103
endpoints, worst -112.3 ps; `runs/fast.rst`), so no pipeline stage is added and an acquisition still
takes 11,244 core cycles. The figures of the first table below are release 1.5's, from run 29.1 in
`runs/`: the layout rebuilt at 48fd208 from the committed files to run 29's checksum (af834db5...;
the flow of 45b2f3e, the RTL patch of 286b1cc), signed off with `--record` at 48fd208, with the
project's own checks on the same layout, and again under the release bars (run 29.2). A second rebuild from an empty folder in a clone at
48fd208 gave the same DEF.

Release 1.5's targets, against release 1.4 (run 24):

| figure | release 1.4 at 941 ps | target at 800 ps | release 1.5 (run 29.1) | |
|---|---|---|---|---|
| failing setup endpoints at SS, func | 4,103 at 800 ps, worst -112.3 ps | none | none | met |
| setup slack at SS, func | +29.0 ps (at 941 ps) | at least +16.0 ps | +28.7 ps | met |
| hold slack, worst of func and shift at FF | +6.4 ps | at least +5.5 ps | +8.8 ps | met |
| workload power | 75.19 mW | at most 92.0 mW | 89.06 mW | met |
| standard-cell area, spares included | 9,498 um2 | at most 10,500 um2 | 9,600 um2 | met |
| core_clk skew at SS, own check | 69.7 ps (bound 70) | at most 68 ps | 59.7 ps (sign-off 56.5) | met |
| core_clk insertion at SS | 285.1 ps | at most 350 ps | 247.7 ps | met |
| lane clock insertion at SS | 155.1 to 173.6 ps | at most 350 ps | 149.4 to 170.7 ps | met |
| lane spread, data against clock, SS / FF | 7.9 / 6.2 ps | at most 40 ps | 7.7 / 5.7 ps | met |
| lane window margin at every capture flop, SS / FF | setup 69.2 / 99.0, hold 77.0 / 105.4 ps (150 ps window) | >= 0 against 127 ps | setup 29.9 / 67.7, hold 56.6 / 83.7 ps | met |
| SLVT share of placed cells | 4.3% | at most 35% | 7.6% | met |
| hold buffers, all / on the FFT bank write data | 2,366 / 1,120 | at most 2,366 / 1,120 | 1,506 / 366 | met |
| static IR drop per rail | 0.61% | at most 3% | 0.83% | met |
| capture done to record posted | 11,244 cycles | at most 13,000 cycles | 11,244 cycles, every run at 0.8 ns | met |
| outline, pins, pin order against release 1.4 | | unchanged | unchanged (frozen check) | met |
| RTL against release 1.4 | | every change answers a class | control's window constant alone; every other unit the same text | met |
| spare check (release 1.2's) | 18 of 18 | every item | 17 of 18: release 1.1's change is 2 NOR3 short at one end | missed, pending |

The figures further below are release 1.4's, from run 24 in `runs/`: the layout at commit 0d7cabc (the
design files as at 3117503, which adds its checksum), signed off with `--record` at 3117503, with
the project's own checks on the same layout. Later commits add a bench run for the level code
(b72ebd7, with five more cases at 666e35f; coverage and mutants from CI at 882c84c, the same at
c6940ce) and the RTL proof against revision 0x03 (eed3447); none changes the RTL or the layout. Release 1.3's figures are from run 19, release 1.2's
from run 17, releases 1.0's and 1.1's from runs 11, 14 and 15. Run 27, `make release` at 5a7bdda
from an empty build folder, gave the same sign-off and clock figures for every release, and so did
run 31, `make release` at 160b581 covering release 1.5 too. SRAM path figures rest on
typical-only views with a 10% derate and are estimates.

Release 1.4's targets, against release 1.3 (run 19):

| figure | release 1.3 | target | release 1.4 (run 24) | |
|---|---|---|---|---|
| workload power | 83.96 mW | at most 80.0 mW | 75.19 mW | met |
| standard-cell area, spares included | 10,015 um2 | at most 10,000 um2 | 9,498 um2 | met |
| setup slack at SS, func | +24.8 ps | at least +18.8 ps | +29.0 ps | met |
| hold slack, worst of func and shift at FF | +7.3 ps | at least +5.5 ps | +6.4 ps | met |
| core_clk skew at SS, own check | 76.7 ps (sign-off 78.3) | at most 70 ps | 69.7 ps (sign-off 53.6) | met |
| core_clk insertion at SS | 286.8 ps | at most 350 ps | 285.1 ps | met |
| hold buffers, all / on the FFT bank write data | 480 / 6 | at most 500 / 200 | 2,366 / 1,120 | missed, pending |
| outline, pins, pin order against release 1.3 | | unchanged | unchanged | met |
| gated clock activity in the power figure | (2 gates) | each gate's share equals its enable duty | 156 of 156, largest difference under 0.00001 | met |
| gated design against revision 0x03, register by register | | proved | EQUIVALENT on the RTL, nine units and the top, every gate as an enable, no point open (`make gated-same-0x03-rtl` at eed3447); the final netlist EQUIVALENT to the gated RTL (run 24). The sign-off rtl check alone leaves 996 FFT product points to random cycles | met |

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

Every target of the specification, for release 1.4 (run 24); release 1.3's figures (run 19) are
in `runs/` and in earlier commits of this file:

| target | limit | measured (release 1.4, run 24) | measured by |
|---|---|---|---|
| core_clk period, setup slack at SS / FF | 941.18 ps, slack >= 0 | +29.0 / +98.9 ps | sign-off |
| hold slack, func at SS / FF | >= 0 | +21.5 / +6.4 ps | sign-off |
| setup / hold slack, shift at SS and FF | >= 0 | +713.0 / +6.4 ps (worst) | sign-off |
| core_clk skew at SS | 80 ps | 53.6 ps (69.7 with no common-path credit) | sign-off (own script) |
| core_clk insertion at SS | 350 ps | 285.1 ps latest sink | own script |
| lane clock insertion at SS | 350 ps | 155.1 to 173.6 ps | own script |
| lane data-against-clock spread, SS / FF | 40 ps | 7.9 / 6.2 ps (worst lane) | own script |
| lane window margin, every capture flop, SS / FF | >= 0 | setup 69.2 / 99.0 ps, hold 77.0 / 105.4 ps | own script (hand-off table) |
| SLVT share of cells | 35% | 4.3% | own script |
| static IR drop per rail | 3% | 0.61% (4.3 mV) | sign-off |
| capture done to record posted | 13,000 cycles at 2 butterflies | 11,244 cycles, every run | bench, sign-off goal |
| starting utilization | 54% | the outline sized at 54% for revision 0x01 and kept since; 51.7% of it at release 1.4's floorplan, 57.6% placed | own script, sign-off |
| die area | 32,150 um2 | 32,145 um2 (127.33 x 252.45 um), release 1.0's outline (frozen) | sign-off goal, frozen |
| cells | 100,000 ceiling; about 50,000 estimated | 51,931 synthesized (the gated RTL), 59,975 placed (828 spares) | sign-off, own script |
| DRC, LVS, routing, antenna | no violation | 0, 0, 0; the kit has no antenna rules | sign-off |
| coverage, lines / branches | 90% | 99.6% / 99.5% (CI at 882c84c) | sign-off |
| mutants caught, all / control | 85% / 70% | 93.3% / 90% (28 of 30, 18 of 20; CI at 882c84c) | sign-off |
| scan shift through all 16 chains | every bit | all pass; longest chain 715 flops | own script |
| control outputs known after reset, four-state | every output | all 7, on the gated RTL, synthesized and final netlists | own script |
| final netlist against the gated RTL | equal | EQUIVALENT, the spares left out of a copy | sign-off, own equivalence step |
| ports, pins, pin order, outline against release 1.3 | unchanged | pass | sign-off frozen |

## Status

Release 1.5, the 20 GBd grade, is built and signed off: run 29.1 gave SIGNOFF PASS for
`rumilly_pta_fast`, with the grade's locked limits and every goal of its configuration met, and run
29.2 SIGNOFF PASS under the release bars on the same layout (every figure equal to the record), and
every own check at the grade passed but one item of the spare check (`signoff/pending`). Its
design plan section (timing of release 1.4 at the grade by path class, fixes and costs, the tree at
the grade, goals) was committed before the first layout trial at 800 ps and reviewed
(`doc/design_review.rst`, section Release 1.5).

Release 1.4 is built and signed off: run 24 gave SIGNOFF PASS, with every goal of its configuration
met (workload power 75.19 mW against 80.0, cell area 9,498 um2 against 10,000, setup +29.0 ps,
hold +6.4 ps), the own clock check's skew at 69.7 ps against the release's 70 ps, and the power
figure shown to count every gate at its enable duty. It is proved equal to revision 0x03 register
by register, each gate taken as an enable. Its hold buffer limits are missed (`signoff/pending`). Releases 1.0, 1.1 and 1.3 are signed off as before, and release 1.2 stays SIGNOFF OPEN with
its two goals, power and cell area, in `signoff/pending`, which release 1.4 now meets.

RTL freeze: the RTL of release 1.0 is frozen and locked, with the macros' models. The RTL and
testbench changes of revisions 0x02 and 0x03, release 1.4's clock gating and release 1.5's strobe
window are patches in `eco/` that make applies to copies in the build folders. Each release's layout
has its own variant or ECO scripts (`flow/variants/respin.*`, `flow/variants/gated.*`,
`flow/variants/fast.*`, `flow/metal_eco*.tcl`), and release 1.5 its grade's constraints
(`constraints/fast/`).

Closed for release 1.5: the grade's limits copied unchanged and its configuration
`rumilly_pta_fast`; the grade's constraints of both modes; release 1.4's layout timed at the grade
by path class (`runs/fast_classes_release_1.4.rst`) and the plan; the review, with 2 serious and 9
minor findings, each with what covers it; the RTL patch (the strobe window, found by the review)
with its unit test at both grades and its bad input; the unit comparison with release 1.4; the
testbench unchanged at 0.8 ns (20 of 20, coverage 99.6% / 99.5%, mutants 28 of 30 and 18 of 20) and
the enable check at 0.8 ns; the layout with the bank launch leaves to a set time, BUFx4f delay cells
on the SRAM clocks and the port buffer beside the core_clk pin; SIGNOFF PASS (run 29.1); own checks
at the grade: skew and insertion, lanes and the 127 ps margin table, SLVT, hold buffers by class
against release 1.4, scan shift through all 16 chains, four-state reset, the abstract, floorplan,
M7 and scan targets, equivalence of the final netlist with the copy's RTL, gate activity against
enable duty, views against release 1.4's, and each new check's bad input; the hand-off views at the
grade (`doc/integration.rst`, section Release 1.5); CI in four streams with the copy at 800 ps
(`.ci/run` with an empty HOME in a clone at af6bba7 passed in 16 min 30 s, beside run 29.2's
sign-off; at d206cdc in 19 min 30 s, beside a layout run and two sign-offs; at 0b0502b in 19 min 10 s,
beside run 31's layouts).

Closed: the specification, reference model, RTL and testbench at full size; constraints for both
modes; the flow from synthesis to GDS with scan, clock trees, ECOs and hand-off views; CI; every
target of the specification at SS and FF, in all six layouts, each at its grade. Releases 1.1 to 1.3 as recorded in
`runs/`. Release 1.4: the gating patch and the enable check with its bad inputs; the plan with the
gated groups, duties, power estimate, clock tree plan and goals, reviewed before the layout run
(`doc/design_review.rst`, section Release 1.4); the layout in release 1.3's outline, its sign-off
and own checks; the gate activity against the enable duties; the views and their comparison with
release 1.3's and the port slacks (`doc/integration.rst`, section Release 1.4); the RTL proof
against revision 0x03, unit by unit with every gate as an enable, and its bad copy
(`doc/verification.rst`); a bench run that catches the level-code mutant; CI in three streams side
by side, near its 20-minute aim: `.ci/run` with an empty HOME in a clone passed at 2108414 in 13 min
26 s on 15 cores with a sign-off and a layout beside it (the earlier CI's steps took about 21
minutes one after another, measured at abe21a0), at 882c84c in 17 min 52 s beside the release
run's sign-offs, at b83603a (with the changed floorplan check) in 13 min 38 s, and at c6940ce
(the levels run with its six cases) in 16 min 44 s beside a release run's layouts. `make release` in one
piece from an empty build folder: run 27 at 5a7bdda, in a clone, passed in 3 h 35 min. It rebuilt
all five final DEFs to their checksums (99c32a1b..., afc46217..., ee920d65..., 4476f87b...,
07ca5f8d...), gave SIGNOFF PASS under the release bars for releases 1.0, 1.1, 1.3 and 1.4 and
SIGNOFF OPEN for release 1.2 (its goals), with every figure as in the tables here, and every own
check passed, 31 bad inputs rejected and release 1.4's hold buffer limits reported open (pending)
(`runs/gated.rst`, run 27; run 26 before it failed on a fault of the floorplan check, fixed at
bb523ed). Release 1.4's sign-off and own checks with the levels run's six cases passed again at
9c5e8d7 in run 27's folder (run 27.1, SIGNOFF PASS under the release bars). `make release`
covering releases 1.0 to 1.5, in one piece from an empty build folder: run 31 at 160b581, in a
clone, ended with no make error in 4 h 32 min. It rebuilt all six final DEFs to their checksums
(release 1.5's af834db5...), gave SIGNOFF PASS under the release bars for releases 1.0, 1.1, 1.3,
1.4 and 1.5 and SIGNOFF OPEN for release 1.2 (its goals), each record check finding every figure
equal to `runs/signoff.csv`, and every own check passed, 44 bad inputs rejected, with release 1.4's
hold buffer limits and release 1.5's spare item reported open (pending) (`runs/fast.rst`, run 31).
The commits after 160b581 change documents and records only.

Open, and written down rather than met:

- Release 1.5's spare check: release 1.1's change, the check's test case, does not fit at
  `u_registers.u_slave.s_axi_rdata[8]` (2 NOR3 short), since the register's place at the grade is
  near only two islands (`signoff/pending`, fast_spares_release_1_1). The islands themselves are
  release 1.4's in content, share and reach.
- Release 1.5's core_clk skew figure, 59.7 ps, leaves 8.3 ps under the grade's 68 ps.

- Release 1.4's hold buffers: 2,366, 1,120 of them on the FFT bank write data, against 500 and 200
  (`signoff/pending`). With 156 gates the tree puts the bank word registers early, and the bank
  clocks, bounded by the latest register and the 70 ps skew, no longer run ahead of them; eight
  trials and three layout runs met skew or the buffer limits, never both (`runs/gated.rst`).
- Release 1.2's workload power and cell area (`signoff/pending`), which release 1.3 carries. The
  release bars are applied to every configuration with nothing pending and not to release 1.2.
- The plan section and goals of release 1.4 were finished during the trials, before the layout run
  that was signed off; the goals are the release's targets set before the trials.
- The own skew figure, 69.7 ps, is 0.3 ps inside the release's 70 ps.
- Four mutants of the gated copy survive the default draw: three of revision 0x03's, argued as
  before, and one that opens the response gate, which the enable check rejects. The estimator
  level-code mutant that survived run 24's draw is caught by the bench run `levels` (b72ebd7),
  which since 666e35f also has cases in which each other window alone sets the level. Like faults
  in windows 0, 2, 3, 5, 6 and 7 were seen to fail it on the simulator; for windows 1 and 4 the
  model gives the failing case (`doc/verification.rst`).
- The enable check states the write conditions with the gated design's own signals, so an error
  shared by an enable and its register's next state is left to the comparison with revision 0x03.
- Island 25 of release 1.3 has no NAND3 or OAI22 and one AO32 left; release 1.4's islands are whole.
- A revision 0x01 driver that takes `irq` as an edge is still woken by the ABORT before its START;
  the interface specification says what such a driver must do.
- The kit ships no layout, no usable model and only typical timing for the SRAMs: they are black
  boxes in DRC and LVS, have the project's own models, and their paths are estimates.
- ASAP7 has no LVS deck; the sign-off command traces metal and vias to the cells' pins and
  extracts no devices. Its DRC runs on a draw of the die's windows.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the landing checks, in four streams side by side: release 1.5's function set, enable check, window test and flow to placement at 800 ps; the model self-test with the sign-off bench on release 1.0's RTL and on revision 0x03's copy; the sign-off function checks with coverage and mutants on release 1.4's gated copy, its enable check with two bad copies, and its flow to placement with the floorplan check and early sign-off; release 1.0's synthesis to placement, floorplan check and its bad cases, equivalence of the placed netlist and early sign-off. The older copies' coverage and mutants, revision 0x02's copy, the respin's flow and every layout past placement run in `make signoff` |
| `make place`, `make route`, `make gds` | the flow stage by stage, each from the checkpoint before it in `build/rumilly_pta/` |
| `make signoff` | release 1.0's whole flow from a clean checkout to GDS, then revision 0x02's ECO on it, then the respin, then revision 0x03's metal ECO on the respin, then release 1.4, then release 1.5, each with the sign-off command and the project's own checks, and every final DEF checked against its checksum (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make release` | the same under the release bars for every release with nothing pending; release 1.2 is judged without them |
| `make eco`, `make eco-signoff` | revision 0x02 alone: the patched copy, its synthesis, the ECO stage, and its sign-off and own checks |
| `make respin`, `make respin-signoff` | release 1.2 alone: the patched copy, its synthesis and layout with spare islands and power recovery to GDS, and its sign-off with the own checks, the spare and hold buffer checks, equivalence, the view comparison with release 1.1 and the bad inputs |
| `make eco2`, `make eco2-signoff` | release 1.3 alone: the 0x03 copy and its synthesis, the metal ECO on release 1.2's database (edits, routing copy, splice), and its sign-off with the own checks, equivalence, the spare check, the view, mask and port slack comparisons with release 1.2, the changed nets' slacks and the bad inputs |
| `make gated`, `make gated-signoff` | release 1.4 alone: the gated copy, its synthesis and layout to GDS, and its sign-off with the own checks, the enable check and its bad copies, the gate activity against the enable duties, the comparison with revision 0x03 (the sign-off rtl check, and the RTL proof unit by unit with its bad copy), equivalence, the spare and hold buffer checks, the view and port slack comparisons with release 1.3 and the bad inputs |
| `make fast`, `make fast-signoff` | release 1.5 alone: the copy at 800 ps, its synthesis and layout to GDS at the grade's constraints, and its sign-off with the own checks at the grade (skew at 68 ps, the 127 ps lane table), the enable check, the window test, the comparison with release 1.4, equivalence, the spare and hold buffer checks, the view and port slack comparisons with release 1.4 and the bad inputs |
| `make fast-classes` | any layout's path classes and port budgets at the grade (`CLASS_DB`, `CLASS_SPEF`, `CLASS_BELOW`) |
| `make eco-bench`, `make eco-unit` | the patched testbench and control unit bench on the patched RTL |
| `make views` | the hand-off views of all six layouts (`build/rumilly_pta/views/`, `build/rumilly_pta_eco1/views/`, `build/rumilly_pta_respin/views/`, `build/rumilly_pta_eco2/views/`, `build/rumilly_pta_gated/views/`, `build/rumilly_pta_fast/views/`, the last four with the table of spare islands): GDS, LEF, Liberty of each mode at SS and FF, netlist, SPEF, the SDC of each mode and corner, the lane margin table, and their checks against the block |
| `make hold-classes`, `make respin-hold` | hold buffers and hold misses by endpoint class; the respin's against its limits |
| `make unit`, `make bench` | the unit benches, and the top-level bench in Verilator |
| `make model-test` | the reference model's self-checks |

`.ci/run` installs what the checks need and runs `make ci`. The test command is `make ci`.

The project needs the installed `signoff` command, which is its sign-off, and the team's
synthesis, layout, simulation and equivalence tools, which `tools/README.rst` lists with the step
each one runs. Everything else is open tools: OpenROAD, Yosys (the RTL proof against revision 0x03, where the
equivalence checker gave no verdict), Verilator, KLayout and Python 3 with NumPy.

## Documents

- `doc/plan.rst`: the design plan, which is the specification, with the floorplan, clocking and
  budgets.
- `doc/interface.rst`: ports, registers, the record, and the outcome wherever requests meet.
- `doc/design_review.rst`: the review of the plan, each case with its fix and covering test.
- `doc/verification.rst`: the reference model, the testbench runs, coverage and the surviving
  mutants.
- `doc/integration.rst`: notes for chip integration and the hand-off views.
- `runs/`: the table of layout runs and a record of each run that decided something.
