# Rumilly-PTA

Rumilly-PTA is the dual-polarization pilot timing-acquisition engine of a 100G coherent modem DSP.
It captures 2,048 four-bit samples from each of the four converter lanes (XI, XQ, YI, YQ) on their
forwarded DDR clocks, correlates every lane against the pilot with a 512-point FFT, a multiply by
the conjugate pilot spectrum and an inverse FFT, keeps the eight strongest peaks of each window,
and posts a 64-bit timing estimate to timing recovery. Software loads the pilot spectrum and reads
the peaks over AXI4-Lite. It is one flat level, `rumilly_pta`, in ASAP7 at 1.0625 GHz
(SS, 0.63 V, 100 C), with ten SRAM macros.

![placed and routed layout](doc/layout.png)

Figures from commit 91b5396 (run 6 in `runs/`): the flow from synthesis to GDS in a fresh build
folder, the sign-off command on its final layout (SIGNOFF PASS, 28 checks passed, 6 not
applicable) and the project's own checks. SRAM path figures rest on typical-only views with a 10%
derate and are estimates.

| target | limit | measured | measured by |
|---|---|---|---|
| core_clk period, setup slack at SS / FF | 941.18 ps, slack >= 0 | +36.9 / +95.6 ps | sign-off |
| hold slack, func at SS / FF | >= 0 | +31.4 / +11.5 ps | sign-off |
| setup / hold slack, shift at SS and FF | >= 0 | +615.9 / +7.6 ps (worst) | sign-off |
| core_clk skew at SS | 80 ps | 49.2 ps (58.0 with no common-path credit) | sign-off (own script) |
| core_clk insertion at SS | 350 ps | 223.0 ps mean, 256.9 ps latest sink | sign-off, own script |
| lane clock insertion at SS | 350 ps | 155.5 to 172.5 ps | own script |
| lane data-against-clock spread, SS / FF | 40 ps | 20.4 / 9.6 ps (worst lane) | own script |
| lane window margin, every capture flop, SS / FF | >= 0 | setup 63.9 / 95.6 ps, hold 75.6 / 103.7 ps | own script (hand-off table) |
| SLVT share of cells | 35% | 8.2% | own script |
| static IR drop per rail | 3% | 0.61% (4.3 mV) | sign-off |
| capture done to record posted | 13,000 cycles at 2 butterflies | 11,244 cycles, every run | bench, sign-off goal |
| starting utilization | 54% | 54.0% at the floorplan, 60.3% placed | own script, sign-off |
| cells | 100,000 ceiling; about 50,000 estimated | 57,246 synthesized, 68,610 placed | sign-off |
| DRC, LVS, routing, antenna | no violation | 0, 0, 0; the kit has no antenna rules | sign-off |
| coverage, lines / branches | 90% | 99.6% / 99.5% | sign-off |
| mutants caught, all / control | 85% / 70% | 90% / 90% | sign-off |
| scan shift through all 16 chains | every bit | all pass | own script |
| control outputs known after reset, four-state | every output | all 7, on RTL, synthesized and final netlists | own script |
| power of the workload run | none | 84.5 mW (54.0 mW in the SRAMs) | sign-off |


## Status

The design is signed off. At commit 91b5396 one whole sign-off run gave SIGNOFF PASS and every own
check passed on the same layout (run 6, whose figures the table gives). `make signoff` from an
empty build folder at commit 6c4bec1, whose design files equal 91b5396's, repeated it (run 7):
SIGNOFF PASS with 29 checks passed, the record check finding every main figure within 2% of
`runs/signoff.csv`, every own check passing and every own check rejecting its bad input.

RTL freeze: the RTL is frozen at commit d20ef1c. The 54% starting utilization gives a core of
125.17 x 250.29 um and a die of 127.33 x 252.45 um. From here on an RTL change needs a reason
from a report, a review or a failing test, written in its commit.

Closed: the specification, reference model, RTL and testbench at full size; constraints for both
modes; the flow from synthesis to GDS with scan, clock trees, ECO and hand-off views; CI; every
target of the specification at SS and FF.

Open, and written down rather than met:

- Five mutants survive, each changing nothing that a port can show (the reasons are in
  `doc/verification.rst`); the bars allow for them.
- The placed cell count, 68,610, is 37% over the specification's estimate of about 50,000; two
  butterflies are the supported count nearest to it (see `runs/sizing.rst`).
- The kit ships no layout, no usable model and only typical timing for the SRAMs: they are black
  boxes in DRC and LVS, have the project's own models, and their paths are estimates.
- ASAP7 has no LVS deck; the sign-off command traces metal and vias to the cells' pins and
  extracts no devices. Its DRC ran on 68 of the die's 338 windows.
- Hold in shift mode keeps 7.6 ps at FF, the thinnest margin of the block.


## Using the repository

| command | what it does |
|---|---|
| `make ci` | the landing checks: model self-test, sign-off function checks (lock, design, bench, mutants), synthesis to placement, floorplan check and its bad case, equivalence of the placed netlist with the RTL, early sign-off of the placed design |
| `make place`, `make route`, `make gds`, `make views` | the flow stage by stage, each from the checkpoint before it in `build/rumilly_pta/` |
| `make signoff` | the whole flow from a clean checkout to GDS, the sign-off command, and the project's own checks |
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
