#!/usr/bin/env python3
# Four-state reset simulation of a gate-level netlist

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
KIT_FILES = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "empty.v",
]
MACRO_MODELS = [ROOT / "tb/models/fakeregfile_128x64.sv"]
TESTBENCH = ROOT / "tb/four_state_tb.sv"
OWN_CELLS = ROOT / "tb/cells"
LEVELS = {"mcr": ("FOUR_STATE_TOP", 2), "mcr_lane": ("FOUR_STATE_LANE", 1)}


def say(text):
    print(f"four_state: {text}", flush=True)


def stop(text):
    say(f"FAIL {text}")
    sys.exit(1)


def split_units(text, keyword):
    """Yield (name, body) for each module or primitive in a Verilog file."""
    pattern = re.compile(rf"^\s*{keyword}\s+(\w+)\b.*?^\s*end{keyword}\b", re.S | re.M)
    for match in pattern.finditer(text):
        yield match.group(1), match.group(0)


def build_cell_models(out_dir):
    """Merge the kit's RVT models into one file, with L and SL copies."""
    modules = {}
    primitives = {}
    for name in KIT_FILES:
        path = KIT_MODELS / name
        if not path.is_file():
            stop(f"missing kit model {path}")
        text = path.read_text()
        for unit, body in split_units(text, "primitive"):
            primitives.setdefault(unit, body)
        for unit, body in split_units(text, "module"):
            modules.setdefault(unit, body)

    # The three threshold flavours share one function, and the kit models
    # only RVT, so each module is copied under the L and SL names.
    flavoured = {}
    for unit, body in modules.items():
        flavoured[unit] = body
        if unit.endswith("_ASAP7_75t_R"):
            stem = unit[: -len("R")]
            for flavour in ("L", "SL"):
                flavoured[stem + flavour] = re.sub(rf"\b{unit}\b", stem + flavour, body, count=1)

    out_path = out_dir / "asap7_cells.v"
    with out_path.open("w") as out:
        out.write("`timescale 1ns/10ps\n")
        for body in primitives.values():
            out.write(body + "\n\n")
        for body in flavoured.values():
            out.write("`celldefine\n" + body + "\n`endcelldefine\n\n")
    return out_path, set(flavoured)


def own_cell_models(kit_cells):
    """Own models in tb/cells for cells that the kit does not model."""
    chosen = []
    for path in sorted(OWN_CELLS.glob("*.sv")) + sorted(OWN_CELLS.glob("*.v")):
        if path.stem in kit_cells:
            say(f"kit model used for {path.stem}, own model {path.relative_to(ROOT)} left out")
        else:
            say(f"own model {path.relative_to(ROOT)}")
            chosen.append(path)
    return chosen


def instantiated_cells(netlist):
    """Masters instantiated in a netlist, and the modules that it defines."""
    text = netlist.read_text()
    defined = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    masters = set()
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "always", "initial", "begin", "end"}
    for match in instance.finditer(text):
        if match.group(1) not in keywords:
            masters.add(match.group(1))
    return masters, defined


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation in Icarus Verilog")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("netlists", nargs="+", type=Path,
                        help="mcr: the top netlist, then the lane netlist; mcr_lane: the lane netlist")
    parser.add_argument("--cycles", type=int, default=300)
    parser.add_argument("--work", type=Path, default=ROOT / "build/sims_work/four_state")
    args = parser.parse_args()

    define, count = LEVELS[args.level]
    if len(args.netlists) != count:
        stop(f"{args.level} needs {count} netlist(s), got {len(args.netlists)}")

    # check the tools and inputs
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            stop(f"{tool} not found")
    for path in [TESTBENCH, *MACRO_MODELS, *args.netlists]:
        if not path.is_file():
            stop(f"missing file {path}")
    work = args.work / args.level
    work.mkdir(parents=True, exist_ok=True)
    say(f"{args.level} from {', '.join(str(path) for path in args.netlists)}")

    # build the cell models
    cells_file, kit_cells = build_cell_models(work)
    say(f"{len(kit_cells)} kit cell models in {cells_file}")
    own_files = own_cell_models(kit_cells)
    own_names = {path.stem for path in own_files}
    macro_names = {path.stem for path in MACRO_MODELS}

    # find a model for every master
    masters = set()
    defined = set()
    for netlist in args.netlists:
        found, modules = instantiated_cells(netlist)
        masters |= found
        defined |= modules
        say(f"{netlist.name}: modules {', '.join(sorted(modules))}, {len(found)} masters")
    if args.level not in defined:
        stop(f"no module {args.level} in the netlists")
    if args.level == "mcr" and "mcr_lane" not in defined:
        stop("no module mcr_lane in the netlists, so the lanes stay black boxes")
    missing = sorted(masters - kit_cells - own_names - macro_names - defined)
    if missing:
        stop(f"no model for {', '.join(missing)}; write one in tb/cells")

    # refuse models that would set a register before reset does
    for path in [cells_file, *own_files, *MACRO_MODELS, *args.netlists]:
        if re.search(r"^\s*initial\b", path.read_text(), re.M):
            stop(f"{path} has an initial block, which would hide unknown start values")

    # compile
    image = work / "four_state.vvp"
    compile_log = work / "compile.log"
    command = ["iverilog", "-g2012", "-D", define, "-s", "four_state_tb", "-o", str(image),
               str(TESTBENCH), str(cells_file), *map(str, own_files), *map(str, MACRO_MODELS),
               *map(str, args.netlists)]
    say("compiling")
    image.unlink(missing_ok=True)
    result = subprocess.run(command, capture_output=True, text=True)
    compile_log.write_text(result.stdout + result.stderr)
    problems = [line for line in (result.stdout + result.stderr).splitlines()
                if re.search(r": error:|error\(s\)|Unknown module type|syntax error|I give up", line)]
    if result.returncode != 0 or problems or not image.is_file():
        for line in problems[:20]:
            print(line)
        stop(f"compile failed (exit {result.returncode}), see {compile_log}")
    say(f"compiled, log in {compile_log}")

    # simulate
    sim_log = work / "sim.log"
    say(f"simulating {args.cycles} cycles after release")
    summary = None
    model_errors = 0
    with sim_log.open("w") as log:
        process = subprocess.Popen(["vvp", "-n", str(image), f"+cycles={args.cycles}"],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith("four_state_tb:"):
                print(line, end="", flush=True)
            elif line.startswith(("ERROR", "FATAL")):
                model_errors += 1
                print(line, end="", flush=True)
            if "RESULT" in line:
                summary = line
        process.wait()
    if process.returncode != 0:
        stop(f"vvp exited with {process.returncode}, see {sim_log}")
    if summary is None:
        stop(f"no result line in {sim_log}")
    match = re.search(r"RESULT (PASS|FAIL) \S+ checks=(\d+) errors=(\d+)", summary)
    if not match:
        stop(f"unparsed result line: {summary.strip()}")
    verdict, checks, errors = match.group(1), int(match.group(2)), int(match.group(3))
    if model_errors:
        stop(f"{args.level}: {model_errors} error messages from the models, see {sim_log}")
    if verdict != "PASS" or errors or checks == 0:
        stop(f"{args.level}: {errors} of {checks} checks failed, see {sim_log}")
    say(f"PASS {args.level}: {checks} checks, no unknown control output after reset")


if __name__ == "__main__":
    main()
