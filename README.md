# Rumilly-PTA

Rumilly-PTA is the dual-polarization pilot timing-acquisition engine of a 100G coherent modem DSP.
It captures 2,048 four-bit samples from each of the four converter lanes (XI, XQ, YI, YQ) on their
forwarded DDR clocks, correlates every lane against the pilot with a 512-point FFT, a multiply by
the conjugate pilot spectrum and an inverse FFT, keeps the eight strongest peaks of each window,
and posts a 64-bit timing estimate to timing recovery. Software loads the pilot spectrum and reads
the peaks over AXI4-Lite. It is one flat level, `rumilly_pta`, in ASAP7 at 1.0625 GHz
(SS, 0.63 V, 100 C), with ten SRAM macros.

![placed and routed layout of revision 0x02: SRAM macros and clock wires](doc/layout.png)

Two revisions are delivered. Release 1.0 (revision 0x01, ID[15:8] = 0x01) is commit 6cb672e.
Release 1.1 (revision 0x02) is commit 7596fce: an ABORT that ends a running acquisition also sets
IRQ_STATUS[0], and ID[15:8] reads 0x02. It was taken as a functional ECO on release 1.0's routed
database (`eco/`, `flow/function_eco.tcl`, `runs/eco1.rst`): 16 cells added and 11 removed in filler
gaps beside their cones, every other cell where it was, 98 nets rerouted on M2 to M7. `make`
rebuilds release 1.0's database first, checks it against the checksum of its final DEF, and then
makes the ECO.

The figures below are release 1.1's, from run 14 in `runs/`: the ECO's layout of run 13 at commit
d8010d6, signed off with `--record` (SIGNOFF PASS, 29 checks passed, 5 not applicable), with the
project's own checks on the same layout. Run 15 is `make release` at commit 7596fce from an empty
build folder, for both revisions: SIGNOFF PASS under the release bars for release 1.0 (29 checks
passed) and for revision 0x02 (30 passed, the record check 18 of 18), every own check passing on
both layouts, and each own check rejecting its bad input. It rebuilt release 1.0's final DEF byte
for byte and the ECO's final DEF equal to run 14's. Release 1.0's own figures, from run 11, differ
only where `runs/eco1.rst` lists them (setup slack at SS +35.9 ps, 63,638 placed cells). SRAM path
figures rest on typical-only views with a 10% derate and are estimates.

| target | limit | measured (release 1.1) | measured by |
|---|---|---|---|
| core_clk period, setup slack at SS / FF | 941.18 ps, slack >= 0 | +35.7 / +97.7 ps | sign-off |
| hold slack, func at SS / FF | >= 0 | +22.1 / +5.5 ps | sign-off |
| setup / hold slack, shift at SS and FF | >= 0 | +706.2 / +5.5 ps (worst) | sign-off |
| core_clk skew at SS | 80 ps | 41.5 ps (67.5 with no common-path credit) | sign-off (own script) |
| core_clk insertion at SS | 350 ps | 230.2 ps mean, 258.2 ps latest sink | sign-off, own script |
| lane clock insertion at SS | 350 ps | 156.2 to 166.2 ps | own script |
| lane data-against-clock spread, SS / FF | 40 ps | 12.4 / 7.1 ps (worst lane) | own script |
| lane window margin, every capture flop, SS / FF | >= 0 | setup 65.4 / 97.7 ps, hold 73.8 / 103.2 ps | own script (hand-off table) |
| SLVT share of cells | 35% | 9.8% | own script |
| static IR drop per rail | 3% | 0.82% (5.8 mV) | sign-off |
| capture done to record posted | 13,000 cycles at 2 butterflies | 11,244 cycles, every run | bench, sign-off goal |
| starting utilization | 54% | 54.0% at the floorplan, 58.8% placed | own script, sign-off |
| die area | 32,150 um2 | 32,145 um2 (127.33 x 252.45 um) | sign-off goal |
| cells | 100,000 ceiling; about 50,000 estimated | 57,252 synthesized, 63,643 placed | sign-off, own script |
| DRC, LVS, routing, antenna | no violation | 0, 0, 0; the kit has no antenna rules | sign-off |
| coverage, lines / branches | 90% | 99.6% / 99.5% | sign-off |
| mutants caught, all / control | 85% / 70% | 96.7% / 90% | sign-off |
| scan shift through all 16 chains | every bit | all pass; longest chain 715 flops, 5 lock-up latches | own script |
| control outputs known after reset, four-state | every output | all 7, on patched RTL, synthesized and final netlists | own script |
| power of the workload run | none | 84.1 mW (54.0 mW in the SRAMs) | sign-off |
| ECO: frozen ports, pins, pin order, outline, clock tree, placement | no change but the 11 removed cells | pass | sign-off frozen |
| ECO: cells added / removed / resized / moved | 16 / 11 / 0 / 0, from the patched cones | 16 / 11 / 0 / 0 | sign-off goals |
| ECO: nets rerouted | 172 | 98 | sign-off goal |
| ECO: final netlist against the patched RTL | equal | EQUIVALENT | sign-off, own equivalence step |


## Status

Release 1.1 is signed off. `make release` from an empty build folder at commit 7596fce (run 15)
gave SIGNOFF PASS under the release bars with nothing open for both configurations, and every own
check passed on both layouts. Run 14 recorded revision 0x02's figures in `runs/signoff.csv` beside
release 1.0's from run 11. The commits after 7596fce change only documents and run records.

RTL freeze: the RTL of release 1.0 is frozen and locked, with the macros' models; revision 0x02's
RTL and testbench changes are patches in `eco/` that `make eco-source` applies to a copy in the
build folder. Release 1.0's flow scripts and constraints are unchanged, and its final DEF is
rebuilt byte for byte (SHA-256 99c32a1b...).

Closed: the specification, reference model, RTL and testbench at full size; constraints for both
modes; the flow from synthesis to GDS with scan, clock trees, ECO and hand-off views; CI; every
target of the specification at SS and FF, in both revisions. Release 1.1: the change's cases
worked through the specification before the patch and the findings fixed in it
(`doc/interface.rst`, `doc/design_review.rst`); a testbench patch that checks every case, seen
failing on release 1.0's RTL (`doc/verification.rst`); the ECO stage and its own sign-off
configuration `signoff/rumilly_pta_eco1.toml` with a frozen table and goals derived before the
layout run; the views of both revisions and their comparison (`doc/integration.rst`, section
Revision 0x02). `signoff/pending` has no rows.

Open, and written down rather than met:

- Three mutants survive the default draw, each equivalent by a written argument, not a proof
  (`doc/verification.rst`). A second draw (`--seed 2`) on revision 0x02 caught 26 of 30, at the
  bar; four of its survivors are argued equivalent or unseen at the ports, also without proof.
  Bench checks on internal signals run only in the project's own bench runs.
- The ECO's cones were matched by simulation on random patterns; their correctness rests on the
  equivalence proofs of the final netlist.
- The placed cell count, 63,643, is 27% over the specification's estimate of about 50,000; two
  butterflies are the supported count nearest to it (see `runs/sizing.rst`).
- The kit ships no layout, no usable model and only typical timing for the SRAMs: they are black
  boxes in DRC and LVS, have the project's own models, and their paths are estimates.
- ASAP7 has no LVS deck; the sign-off command traces metal and vias to the cells' pins and
  extracts no devices. Its DRC runs on 68 of the die's 338 windows a draw.
- Hold keeps 5.5 ps at FF in both modes, at an SRAM address input, the thinnest margin of the
  block; it rests on the SRAM's typical-only view.
- The FFT banks' write data still take 1,001 hold buffers, because the bank clocks land 20 to
  40 ps short of the advance aimed at.
- CI runs the ECO configuration's lock, design and bench checks on the patched copy, but not its
  coverage, mutants, layout or sign-off; `make signoff` runs those outside CI.


## Using the repository

| command | what it does |
|---|---|
| `make ci` | the landing checks: model self-test, sign-off function checks (lock, design, bench, mutants), the same checks but mutants on revision 0x02's patched copy, synthesis to placement, floorplan check and its bad case, equivalence of the placed netlist with the RTL, early sign-off of the placed design |
| `make place`, `make route`, `make gds` | the flow stage by stage, each from the checkpoint before it in `build/rumilly_pta/` |
| `make signoff` | release 1.0's whole flow from a clean checkout to GDS, then revision 0x02's ECO on it, each with the sign-off command and the project's own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make release` | the same under the release bars, where nothing may be open |
| `make eco`, `make eco-signoff` | revision 0x02 alone: the patched copy, its synthesis, the ECO stage, and its sign-off and own checks |
| `make eco-bench`, `make eco-unit` | the patched testbench and control unit bench on the patched RTL |
| `make views` | the hand-off views of both revisions (`build/rumilly_pta/views/`, `build/rumilly_pta_eco1/views/`): GDS, LEF, Liberty of each mode at SS and FF, netlist, SPEF, the SDC of each mode and corner, the lane margin table, and their checks against the block |
| `make hold-classes` | hold buffers and hold misses by endpoint class |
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
