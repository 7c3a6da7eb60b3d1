# Rumilly-PTA

Rumilly-PTA is the dual-polarization pilot timing-acquisition engine of a 100G coherent modem DSP.
It captures 2,048 four-bit samples from each of the four converter lanes (XI, XQ, YI, YQ) on their
forwarded DDR clocks, correlates every lane against the pilot with a 512-point FFT, a multiply by
the conjugate pilot spectrum and an inverse FFT, keeps the eight strongest peaks of each window,
and posts a 64-bit timing estimate to timing recovery. Software loads the pilot spectrum and reads
the peaks over AXI4-Lite. It is one flat level, `rumilly_pta`, in ASAP7 at 1.0625 GHz
(SS, 0.63 V, 100 C), with ten SRAM macros.

![placed and routed layout of run 11: SRAM macros and clock wires](doc/layout.png)

Release 1.0 is commit 6cb672e. Its figures come from run 11 in `runs/`: commit bec7d60, whose
design files equal the release commit's, taken from an empty build folder through the flow to GDS
and the hand-off views, the sign-off command (SIGNOFF PASS, 28 checks passed, 6 not applicable,
figures recorded in `runs/signoff.csv`) and the project's own checks. Run 12 is `make release` at
commit 6cb672e from an empty build folder: SIGNOFF PASS under the release bars (29 checks passed, the record
check included, 5 not applicable), with every own check passing. Its final DEF equals run 11's. SRAM path figures rest on
typical-only views with a 10% derate and are estimates.

| target | limit | measured | measured by |
|---|---|---|---|
| core_clk period, setup slack at SS / FF | 941.18 ps, slack >= 0 | +35.9 / +97.7 ps | sign-off |
| hold slack, func at SS / FF | >= 0 | +22.1 / +5.5 ps | sign-off |
| setup / hold slack, shift at SS and FF | >= 0 | +706.2 / +5.5 ps (worst) | sign-off |
| core_clk skew at SS | 80 ps | 41.5 ps (67.4 with no common-path credit) | sign-off (own script) |
| core_clk insertion at SS | 350 ps | 230.2 ps mean, 258.3 ps latest sink | sign-off, own script |
| lane clock insertion at SS | 350 ps | 156.2 to 166.2 ps | own script |
| lane data-against-clock spread, SS / FF | 40 ps | 12.4 / 7.1 ps (worst lane) | own script |
| lane window margin, every capture flop, SS / FF | >= 0 | setup 65.4 / 97.7 ps, hold 73.8 / 103.2 ps | own script (hand-off table) |
| SLVT share of cells | 35% | 9.8% | own script |
| static IR drop per rail | 3% | 0.82% (5.8 mV) | sign-off |
| capture done to record posted | 13,000 cycles at 2 butterflies | 11,244 cycles, every run | bench, sign-off goal |
| starting utilization | 54% | 54.0% at the floorplan, 58.8% placed | own script, sign-off |
| die area | 32,150 um2 | 32,145 um2 (127.33 x 252.45 um) | sign-off goal |
| cells | 100,000 ceiling; about 50,000 estimated | 57,246 synthesized, 63,638 placed (1,225 hold buffers) | sign-off, own script |
| DRC, LVS, routing, antenna | no violation | 0, 0, 0; the kit has no antenna rules | sign-off |
| coverage, lines / branches | 90% | 99.6% / 99.5% | sign-off |
| mutants caught, all / control | 85% / 70% | 96.7% / 90% | sign-off |
| scan shift through all 16 chains | every bit | all pass; longest chain 715 flops, 5 lock-up latches | own script |
| control outputs known after reset, four-state | every output | all 7, on RTL, synthesized and final netlists | own script |
| power of the workload run | none | 84.1 mW (54.0 mW in the SRAMs) | sign-off |


## Status

Release 1.0 is signed off. `make release` from an empty build folder at commit 6cb672e (run 12)
gave SIGNOFF PASS under the release bars with nothing open, every own check passed on the same
layout, and `make check-own-bad` saw each own check reject its bad input. Run 11, at commit
bec7d60 whose design files equal 6cb672e's, gave SIGNOFF PASS and recorded the figures that the
table gives. The commits after 6cb672e change only documents and run records.

RTL freeze: the RTL is frozen at commit d20ef1c. The 54% starting utilization gives a core of
125.17 x 250.29 um and a die of 127.33 x 252.45 um, which the locked limits now hold as the
outline goal. From here on an RTL change needs a reason from a report, a review or a failing test,
written in its commit.

Closed: the specification, reference model, RTL and testbench at full size; constraints for both
modes; the flow from synthesis to GDS with scan, clock trees, ECO and hand-off views; CI; every
target of the specification at SS and FF. Since run 7: hold repair classed by endpoint and cut at
its causes (6,452 hold buffers to 1,225, `runs/hold_classes.rst`); sixteen balanced scan chains
with lock-up latches, ordered along the clock trees (`runs/scan_chains.rst`); bench checks that
catch two former mutant survivors (`doc/verification.rst`); hand-off SDCs with the port reference
written out, the Liberty model checked against the block, the LEF abstract checked against the
layout, and the integration notes (`runs/handoff_views.rst`, `doc/integration.rst`); release 1.0
(`runs/run11_release.rst`). `signoff/pending` has no rows.

Open, and written down rather than met:

- Three mutants survive. Each is equivalent by a written argument, not a proof; the reasons are in
  `doc/verification.rst`. Two further bench checks on internal signals (an early AXI-domain reset
  release, a toggle's reset value) run only in the project's own bench runs, since the sign-off
  command compiles no bench that reaches inside the design.
- The placed cell count, 63,638, is 27% over the specification's estimate of about 50,000; two
  butterflies are the supported count nearest to it (see `runs/sizing.rst`).
- The kit ships no layout, no usable model and only typical timing for the SRAMs: they are black
  boxes in DRC and LVS, have the project's own models, and their paths are estimates.
- ASAP7 has no LVS deck; the sign-off command traces metal and vias to the cells' pins and
  extracts no devices. Its DRC runs on 68 of the die's 338 windows a draw; the default draw and two
  further seeds found no violation, and together cover at most 204 windows.
- Hold keeps 5.5 ps at FF in both modes, at an SRAM address input, the thinnest margin of the
  block; it rests on the SRAM's typical-only view.
- The FFT banks' write data still take 1,001 hold buffers, because the bank clocks land 20 to
  40 ps short of the advance aimed at.


## Using the repository

| command | what it does |
|---|---|
| `make ci` | the landing checks: model self-test, sign-off function checks (lock, design, bench, mutants), synthesis to placement, floorplan check and its bad case, equivalence of the placed netlist with the RTL, early sign-off of the placed design |
| `make place`, `make route`, `make gds` | the flow stage by stage, each from the checkpoint before it in `build/rumilly_pta/` |
| `make signoff` | the whole flow from a clean checkout to GDS, the sign-off command, and the project's own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make release` | the same under the release bars, where nothing may be open |
| `make views` | the hand-off views: GDS, LEF, Liberty of each mode at SS and FF, netlist, SPEF, the SDC of each mode and corner, the lane margin table, and their checks against the block |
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
