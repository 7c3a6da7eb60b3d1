# Rumilly-PTA

Rumilly-PTA is the dual-polarization pilot timing-acquisition engine of a 100G coherent modem DSP.
It captures 2,048 four-bit samples from each of the four converter lanes (XI, XQ, YI, YQ) on their
forwarded DDR clocks, correlates every lane against the pilot with a 512-point FFT, a multiply by
the conjugate pilot spectrum and an inverse FFT, keeps the eight strongest peaks of each window,
and posts a 64-bit timing estimate to timing recovery. Software loads the pilot spectrum and reads
the peaks over AXI4-Lite. It is one flat level, `rumilly_pta`, in ASAP7 at 1.0625 GHz
(SS, 0.63 V, 100 C), with ten SRAM macros.

![placed and routed layout](doc/layout.png)

FIGURES_TABLE

## Status

STATUS_TEXT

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
- `doc/integration.rst`: notes for chip integration and the hand-off views.
- `runs/`: the table of layout runs and a record of each run that decided something.
