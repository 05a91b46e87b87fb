#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
MODEL_DIR = FLOW_HOME / "platforms/asap7/verilog/stdcell"
MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
PROJECT_MODELS = [ROOT / "tb/models", ROOT / "tb/cells"]
HALF_PERIOD_NS = 5.0
CLOCK_TO_OUTPUT_NS = 0.05
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam", "defparam"}


def say(message):
    print(f"scan_shift_sim: {message}", flush=True)


def stop(message):
    say(f"FAIL {message}")
    sys.exit(1)


def read_text(path):
    if not Path(path).is_file():
        stop(f"missing input file {path}")
    return Path(path).read_text()


def modules_of(text):
    """Map each module defined in a netlist to its body."""
    found = {}
    for match in re.finditer(r"^\s*module\s+(\S+?)\s*[(;#]", text, re.M):
        end = text.find("endmodule", match.end())
        found[match.group(1).lstrip("\\")] = text[match.start():end]
    return found


def instances_of(body):
    """List (master, instance) pairs of a module body."""
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
    return [(master, name.lstrip("\\")) for master, name in pattern.findall(body)
            if master not in KEYWORDS]


def ports_of(body):
    """List (direction, name, width) of a module's ports."""
    ports = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports.append((direction, name.strip().lstrip("\\"), width))
    return ports


def cell_models(masters, work):
    """Write a Verilog file with a model for every leaf cell used."""
    library = {}
    for name in MODEL_FILES:
        text = read_text(MODEL_DIR / name)
        for match in re.finditer(r"^module\s+(\S+)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
            library[match.group(1)] = match.group(0)
    project = {}
    for folder in PROJECT_MODELS:
        for path in sorted(folder.glob("*.sv")):
            project[path.stem] = path

    parts = ["`timescale 1ns/10ps\n"]
    files = []
    missing = []
    sources = {"kit": 0, "own": 0, "project": 0, "physical": 0}
    for master in sorted(masters):
        if master in project:
            files.append(project[master])
            sources["project"] += 1
            continue
        match = re.fullmatch(r"(\w+?)_ASAP7_75t_(L|R|SL)", master)
        if not match:
            missing.append(master)
            continue
        base, flavour = match.groups()
        own = sequential_model(base, master)
        if own:
            parts.append(own)
            sources["own"] += 1
        elif re.match(r"(TAPCELL|FILLER|DECAP)", base):
            parts.append(f"module {master};\nendmodule\n")
            sources["physical"] += 1
        elif base in library:
            parts.append(library[base].replace(f"{base}_ASAP7_75t_R", master, 1) + "\n")
            sources["kit"] += 1
        else:
            missing.append(master)
    if missing:
        stop("no model for " + ", ".join(missing))
    path = work / "cells.v"
    path.write_text("\n".join(parts))
    say(f"cell models: {sources['kit']} from the kit, {sources['own']} sequential written here, "
        f"{sources['project']} from the project, {sources['physical']} physical only")
    return [path] + files


def sequential_model(base, master):
    """Model a register, latch or clock gate from its Liberty function.

    Every output gets a short clock-to-output delay, so that a shift through a
    gated clock never rests on the order of events within one time step.
    """
    delay = f"#{CLOCK_TO_OUTPUT_NS}"
    if re.fullmatch(r"SDF[HL]x\d", base):
        edge = "posedge" if base[3] == "H" else "negedge"
        return (f"module {master} (output reg QN, input D, SE, SI, CLK);\n"
                f"  always @({edge} CLK) QN <= {delay} (~D & ~SE) | (~D & ~SI) | (SE & ~SI);\n"
                "endmodule\n")
    if re.fullmatch(r"DFF[HL]QNx\d", base):
        edge = "posedge" if base[3] == "H" else "negedge"
        return (f"module {master} (output reg QN, input D, CLK);\n"
                f"  always @({edge} CLK) QN <= {delay} ~D;\n"
                "endmodule\n")
    if re.fullmatch(r"DFF[HL]Qx\d", base):
        edge = "posedge" if base[3] == "H" else "negedge"
        return (f"module {master} (output reg Q, input D, CLK);\n"
                f"  always @({edge} CLK) Q <= {delay} D;\n"
                "endmodule\n")
    if base == "DFFASRHQNx1":
        return (f"module {master} (output reg QN, input D, RESETN, SETN, CLK);\n"
                "  always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                f"    if (!RESETN) QN <= {delay} 1'b1;\n"
                f"    else if (!SETN) QN <= {delay} 1'b0;\n"
                f"    else QN <= {delay} ~D;\n"
                "endmodule\n")
    if re.fullmatch(r"D[HL]Lx\d", base):
        level = "CLK" if base[1] == "H" else "!CLK"
        return (f"module {master} (output reg Q, input D, CLK);\n"
                f"  always @* if ({level}) Q <= {delay} D;\n"
                "endmodule\n")
    if base.startswith("ICG"):
        return (f"module {master} (output GCLK, input ENA, SE, CLK);\n"
                "  reg enable;\n"
                "  always @* if (!CLK) enable = ENA | SE;\n"
                "  assign GCLK = CLK & enable;\n"
                "endmodule\n")
    return None


def escaped(name):
    return f"\\{name} "


def testbench(design, ports, chains, clocks, cycles, seed):
    """Write the testbench. Each chain gets a model shift register, and the
    chain's flops and scan output are compared with it after every edge."""
    lines = ["`timescale 1ns/10ps", "", "module scan_shift_tb;", ""]
    scan_width = 0
    connections = []
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "output":
            lines.append(f"  wire {vector}{name};")
        elif name in clocks:
            lines.append(f"  reg {name} = 1'b0;")
        elif name == "scan_en":
            lines.append(f"  reg {name} = 1'b1;")
        else:
            lines.append(f"  reg {vector}{name} = '0;")
        if name == "scan_in":
            scan_width = width
        connections.append(f".{name}({name})")
    if scan_width == 0:
        stop(f"{design} has no scan_in port")
    lines += ["", f"  {design} dut ({', '.join(connections)});", ""]

    lines += ["  integer cycle;", "  integer errors = 0;", "  integer bit_index;", f"  integer seed = {seed};", ""]
    for number, chain in enumerate(chains):
        length = chain["length"]
        lines.append(f"  // chain {number}: {chain['scan_in']} -> {chain['scan_out']}")
        lines.append(f"  reg [{length - 1}:0] model_{number} = 'x;")
        flops = ", ".join(f"{path}.QN" for path in reversed(chain["paths"]))
        lines.append(f"  wire [{length - 1}:0] state_{number} = {{{flops}}};")
        lines.append(f"  integer out_checks_{number} = 0, out_errors_{number} = 0, "
                     f"state_checks_{number} = 0, state_errors_{number} = 0;")
    lines.append("")

    lines.append("  function automatic integer first_difference(input [4095:0] got, input [4095:0] want, "
                 "input integer length);")
    lines.append("    integer position;")
    lines.append("    first_difference = -1;")
    lines.append("    for (position = length - 1; position >= 0; position = position - 1)")
    lines.append("      if (got[position] !== want[position]) first_difference = position;")
    lines.append("  endfunction")
    lines.append("")

    lines.append("  initial begin")
    lines.append("    scan_in = '0;")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append(f"      for (bit_index = 0; bit_index < {scan_width}; bit_index = bit_index + 1)")
    lines.append("        scan_in[bit_index] = $random(seed) & 1;")
    lines.append(f"      #{HALF_PERIOD_NS / 2};")
    for number, chain in enumerate(chains):
        length = chain["length"]
        shifted = f"{{model_{number}[{length - 2}:0], scan_in[{chain['in_bit']}]}}" if length > 1 \
            else f"scan_in[{chain['in_bit']}]"
        lines.append(f"      model_{number} = ~{shifted};")
    lines.append("      " + " ".join(f"{clock} = 1'b1;" for clock in sorted(clocks)))
    lines.append(f"      #{HALF_PERIOD_NS / 2};")
    for number, chain in enumerate(chains):
        length = chain["length"]
        parity = (chain["inversions"] - length) % 2
        expected = f"(model_{number}[{length - 1}] ^ 1'b{parity})"
        lines.append(f"      if (cycle >= {length - 1}) begin")
        lines.append(f"        out_checks_{number} = out_checks_{number} + 1;")
        lines.append(f"        if (scan_out[{chain['out_bit']}] !== {expected}) begin")
        lines.append(f"          out_errors_{number} = out_errors_{number} + 1;")
        lines.append(f"          if (out_errors_{number} <= 3) $display(\"MISMATCH chain {number} cycle %0d "
                     f"{chain['scan_out']} got %b want %b\", cycle, scan_out[{chain['out_bit']}], {expected});")
        lines.append("        end")
        lines.append(f"        state_checks_{number} = state_checks_{number} + 1;")
        lines.append(f"        if (state_{number} !== model_{number}) begin")
        lines.append(f"          state_errors_{number} = state_errors_{number} + 1;")
        lines.append(f"          if (state_errors_{number} <= 3) $display(\"MISMATCH chain {number} cycle %0d "
                     f"flop %0d got %b want %b\", cycle, "
                     f"first_difference(state_{number}, model_{number}, {length}), "
                     f"state_{number}[first_difference(state_{number}, model_{number}, {length})], "
                     f"model_{number}[first_difference(state_{number}, model_{number}, {length})]);")
        lines.append("        end")
        lines.append("      end")
    lines.append(f"      #{HALF_PERIOD_NS / 2};")
    lines.append("      " + " ".join(f"{clock} = 1'b0;" for clock in sorted(clocks)))
    lines.append(f"      #{HALF_PERIOD_NS / 2};")
    lines.append("      if (cycle % 100 == 99)")
    lines.append(f"        $display(\"PROGRESS cycle %0d of {cycles}\", cycle + 1);")
    lines.append("    end")
    for number, chain in enumerate(chains):
        lines.append(f"    $display(\"SUMMARY {number} %0d %0d %0d %0d\", out_checks_{number}, "
                     f"out_errors_{number}, state_checks_{number}, state_errors_{number});")
        lines.append(f"    errors = errors + out_errors_{number} + state_errors_{number};")
    lines.append("    $display(\"DONE %0d\", errors);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def port_bit(port):
    match = re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", port)
    if not match:
        stop(f"unexpected scan port name {port}")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--chains", required=True, help="chain description of the level")
    parser.add_argument("--lane-netlist", help="lane netlist, for a top-level run")
    parser.add_argument("--lane-chains", help="lane chain description, for a top-level run")
    parser.add_argument("--lane-module", default="mcr_lane")
    parser.add_argument("--work", help="work folder (default build/scan_sim/DESIGN)")
    parser.add_argument("--extra-cycles", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    if bool(args.lane_netlist) != bool(args.lane_chains):
        stop("--lane-netlist and --lane-chains go together")
    description = json.loads(read_text(args.chains))
    design = description["design"]
    netlist_text = read_text(args.netlist)
    modules = modules_of(netlist_text)
    if design not in modules:
        stop(f"{args.netlist} does not define module {design}")
    work = Path(args.work) if args.work else ROOT / "build/scan_sim" / design
    work.mkdir(parents=True, exist_ok=True)
    say(f"{design}: {len(description['chains'])} chains from {args.chains}")

    # chains of the level itself
    chains = []
    for chain in description["chains"]:
        chains.append(dict(chain, paths=[f"dut.{escaped(flop)}" for flop in chain["flops"]],
                           in_bit=port_bit(chain["scan_in"]), out_bit=port_bit(chain["scan_out"])))

    # flops of the level that end a lane chain before its scan output
    tails = {}
    for tail in description.get("block_tails", []):
        if tail["scan_out"] in tails:
            stop(f"{tail['scan_out']} has two tail entries")
        tails[tail["scan_out"]] = tail

    # lane chains, reached through the top's ports
    sources = [Path(args.netlist)]
    top_instances = instances_of(modules[design])
    if args.lane_netlist:
        lane_description = json.loads(read_text(args.lane_chains))
        lane_text = read_text(args.lane_netlist)
        lane_modules = modules_of(lane_text)
        if args.lane_module not in lane_modules:
            stop(f"{args.lane_netlist} does not define module {args.lane_module}")
        lane_count = len(lane_description["chains"])
        lanes = [name for master, name in top_instances if master == args.lane_module]
        if not lanes:
            stop(f"{design} has no instance of {args.lane_module}")
        for lane in lanes:
            number = re.search(r"(\d+)$", lane)
            if not number:
                stop(f"lane instance {lane} has no index at the end of its name")
            index = int(number.group(1))
            for chain in lane_description["chains"]:
                offset = index * lane_count
                scan_out = f"scan_out[{offset + port_bit(chain['scan_out'])}]"
                paths = [f"dut.{escaped(lane)}.{escaped(flop)}" for flop in chain["flops"]]
                flops = list(chain["flops"])
                inversions = chain["inversions"]
                tail = tails.pop(scan_out, None)
                if tail:
                    paths += [f"dut.{escaped(flop)}" for flop in tail["flops"]]
                    flops += tail["flops"]
                    inversions += tail["inversions"]
                chains.append(dict(chain, paths=paths, flops=flops, length=len(flops),
                                   inversions=inversions,
                                   scan_in=f"scan_in[{offset + port_bit(chain['scan_in'])}]",
                                   scan_out=scan_out,
                                   in_bit=offset + port_bit(chain["scan_in"]),
                                   out_bit=offset + port_bit(chain["scan_out"]),
                                   lane=lane, tail=bool(tail)))
        say(f"{len(lanes)} lane instances ({', '.join(lanes)}), {lane_count} chains each, "
            f"from {args.lane_chains}, {sum(chain.get('tail', False) for chain in chains)} "
            f"ending in a flop of {design}")
        if tails:
            stop(f"tail entries for scan outputs that no lane chain reaches: {sorted(tails)}")
        sources.append(Path(args.lane_netlist))
        modules.update(lane_modules)
    elif tails:
        stop(f"{args.chains} lists block tails, give --lane-netlist and --lane-chains")
    elif args.lane_module in {master for master, _ in top_instances}:
        stop(f"{design} instantiates {args.lane_module}: give --lane-netlist and --lane-chains")

    # check the descriptions
    seen_in = set()
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            stop(f"chain {chain['scan_in']} lists {len(chain['flops'])} flops for length {chain['length']}")
        if chain["in_bit"] in seen_in:
            stop(f"{chain['scan_in']} drives two chains")
        seen_in.add(chain["in_bit"])
        if chain["length"] > 4096:
            stop(f"chain {chain['scan_in']} is longer than the testbench allows")

    # leaf cells
    masters = set()
    for name, body in modules.items():
        if name == design or (args.lane_netlist and name == args.lane_module):
            masters.update(master for master, _ in instances_of(body))
    masters -= set(modules)
    model_paths = cell_models(masters, work)

    # testbench
    ports = ports_of(modules[design])
    clocks = {chain["clock"] for chain in description["chains"]}
    missing_clocks = clocks - {name for _, name, _ in ports}
    if missing_clocks:
        stop(f"clock ports {sorted(missing_clocks)} are not ports of {design}")
    longest = max(chain["length"] for chain in chains)
    cycles = longest + args.extra_cycles
    bench = work / "scan_shift_tb.sv"
    bench.write_text(testbench(design, ports, chains, clocks, cycles, args.seed))
    flop_count = sum(chain["length"] for chain in chains)
    say(f"testbench {bench}: {len(chains)} chains, {flop_count} flops, longest {longest}, "
        f"{cycles} shift cycles on {', '.join(sorted(clocks))}")

    # compile and run
    binary = work / "scan_shift_tb.vvp"
    compile_command = ["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb",
                       str(bench)] + [str(path) for path in model_paths + sources]
    say("compiling with iverilog")
    result = subprocess.run(compile_command, capture_output=True, text=True)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stderr[-4000:])
        stop(f"iverilog failed, see {work / 'compile.log'}")
    say("simulating with vvp")
    summaries = {}
    done = None
    mismatches = 0
    with open(work / "sim.log", "w") as log:
        process = subprocess.Popen(["vvp", "-n", str(binary)], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            words = line.split()
            if not words:
                continue
            if words[0] == "PROGRESS":
                say(line.strip().lower())
            elif words[0] == "MISMATCH":
                mismatches += 1
                number = int(words[2])
                if "flop" in words:
                    position = int(words[words.index("flop") + 1])
                    flops = chains[number]["flops"]
                    name = flops[position] if 0 <= position < len(flops) else "?"
                    line = line.strip() + f" ({name})"
                if mismatches <= 20:
                    say(line.strip())
            elif words[0] == "SUMMARY":
                summaries[int(words[1])] = [int(word) for word in words[2:6]]
            elif words[0] == "DONE":
                done = int(words[1])
        process.wait()
    if process.returncode != 0 or done is None:
        stop(f"vvp ended without a result (exit {process.returncode}), see {work / 'sim.log'}")

    # report
    failed = 0
    for number, chain in enumerate(chains):
        out_checks, out_errors, state_checks, state_errors = summaries.get(number, [0, 1, 0, 1])
        status = "ok" if out_errors == 0 and state_errors == 0 and out_checks > 0 else "FAIL"
        if status != "ok":
            failed += 1
        where = f"{chain['lane']} " if "lane" in chain else ""
        print(f"chain {where}{chain['scan_in']:>12} -> {chain['scan_out']:<13} {chain['clock']:<8} "
              f"length {chain['length']:4d} inversions {chain['inversions']:4d}: "
              f"{out_checks - out_errors}/{out_checks} output bits, "
              f"{state_checks - state_errors}/{state_checks} chain states {status}", flush=True)
    if failed or done:
        stop(f"{failed} of {len(chains)} chains failed, {done} mismatches")
    say(f"PASS {len(chains)} chains, {flop_count} flops, {cycles} shift cycles")


if __name__ == "__main__":
    main()
