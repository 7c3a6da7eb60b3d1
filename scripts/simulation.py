"""Simulation runs for the sign-off scripts: the kit's cell models and the simulator's command."""

import os
import pathlib
import re
import shlex
import subprocess

PLATFORM_DIR = pathlib.Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
MODEL_FILES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVORS = ["L", "SL", "R"]

# In some simulators a zero-delay flop behind a deeper clock tree takes its neighbour's new value on
# the same edge. A flop output delay far under any clock period keeps each shift to one stage.
FLOP_OUTPUT_DELAY = "#0.01"


class SimulationError(Exception):
    pass


def write_cell_models(folder):
    """Writes one copy of the kit's models for each flavor into folder and returns their paths."""
    stdcell = PLATFORM_DIR / "verilog" / "stdcell"
    sources = []
    for kind in MODEL_FILES:
        found = sorted(stdcell.glob(f"asap7sc7p5t_{kind}_RVT_TT_*.v"))
        if not found:
            raise SimulationError(f"no {kind} cell models in {stdcell}")
        sources.append(found[-1])
    sources.append(stdcell / "empty.v")
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    written = []
    for flavor in FLAVORS:
        for source in sources:
            text = source.read_text()
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text)
            if "_SEQ_" in source.name:
                text = re.sub(r"\bbuf \((Q|QN), ", rf"buf {FLOP_OUTPUT_DELAY} (\1, ", text)
            target = folder / f"{flavor}_{source.name}"
            target.write_text(text)
            written.append(target)
    return written


def simulate(sources, top, work, timeout):
    """Runs the simulator named by SIMULATE on the sources and returns its exit code and lines.
    SIMULATE holds the whole command, with {files} for a file list and {top} for the top module."""
    template = os.environ.get("SIMULATE", "")
    if "{files}" not in template or "{top}" not in template:
        raise SimulationError("SIMULATE must give the simulator's command with {files} and {top}")
    work = pathlib.Path(work)
    files = work / "files.f"
    files.write_text("".join(f"{pathlib.Path(source).resolve()}\n" for source in sources))
    command = [word.replace("{files}", str(files)).replace("{top}", top) for word in shlex.split(template)]
    log = work / "simulation.log"
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise SimulationError(f"the simulation took over {timeout} s, see {log}")
    except OSError as error:
        raise SimulationError(str(error))
    return result.returncode, log.read_text(errors="replace").splitlines(), log
