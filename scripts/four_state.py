#!/usr/bin/env python3
# Four-state start-up check

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

# Import the scan shift check's netlist helpers without leaving bytecode in scripts/
sys.dont_write_bytecode = True
from scan_shift import CheckError, MACRO_MODELS, ROOT, split_statements, write_cell_library

BENCH = ROOT / "scripts/four_state/four_state_tb.sv"
FINAL_NETLIST = "{level}/results/asap7/{level}/base/6_final.v"
PARTITION = "rx_port"
TOP = "gbx_top"


def say(text):
    print(f"four_state: {text}", flush=True)


def run(command, log, cwd, timeout):
    say("running " + " ".join(str(part) for part in command[:2]) + " ...")
    try:
        result = subprocess.run([str(part) for part in command], cwd=cwd, timeout=timeout,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except FileNotFoundError as error:
        raise CheckError(f"cannot run {command[0]}: {error}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s")
    Path(log).write_text(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-15:])
        raise CheckError(f"{command[0]} failed ({result.returncode}), see {log}\n{tail}")
    return result.stdout


# Read the modules of a gate-level netlist and count its cells by type
def read_cells(path, level):
    modules = []
    cells = {}
    inside = False
    text = re.sub(r"\(\*.*?\*\)", "", path.read_text(), flags=re.S)
    for statement in split_statements(text):
        match = re.match(r"module\s+(\\\S+|\w+)", statement)
        if match:
            modules.append(match.group(1))
            inside = True
            continue
        if statement == "endmodule":
            inside = False
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\(", statement) if inside else None
        if match and match.group(1) not in ("input", "output", "inout", "wire", "assign", "reg"):
            cells[match.group(1)] = cells.get(match.group(1), 0) + 1
    if level not in modules:
        raise CheckError(f"{path} has no module {level}")
    if not any(cell.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")) for cell in cells):
        raise CheckError(f"{path} holds no ASAP7 cell, so it is no gate-level netlist")
    return set(modules), cells


# Feed a flop's data pin from its own output, so that it keeps its power-up X
def cut_reset(source, instance, output):
    text = source.read_text()
    match = re.search(r"\b\w+_ASAP7_75t_\w+\s+\\?" + re.escape(instance) + r"\s*\((.*?)\);", text, flags=re.S)
    if match is None:
        raise CheckError(f"no cell {instance} in {source}")
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(1)))
    if "D" not in pins or "QN" not in pins:
        raise CheckError(f"{instance} has no D and QN pins")
    body = re.sub(r"\.D\s*\(\s*[^()]*?\s*\)", lambda _: f".D({pins['QN']} )", match.group(0), count=1)
    output.write_text(text[:match.start()] + body + text[match.end():])
    say(f"bad input: D of {instance} moved from {pins['D']} to its own QN ({pins['QN']})")


def main():
    parser = argparse.ArgumentParser(description="Start gbx_top's final netlist, with rx_port's final netlist in its "
                                                 "eight placements, in Icarus from X and look for unknown control outputs.")
    parser.add_argument("--build", type=Path, default=ROOT / "build",
                        help="build root that holds both levels' final netlists (default build)")
    parser.add_argument("--netlist-rx-port", type=Path, metavar="FILE",
                        help=f"rx_port netlist (default BUILD/{FINAL_NETLIST.format(level=PARTITION)})")
    parser.add_argument("--netlist-top", type=Path, metavar="FILE",
                        help=f"gbx_top netlist (default BUILD/{FINAL_NETLIST.format(level=TOP)})")
    parser.add_argument("--cut-reset", metavar="INSTANCE",
                        help="run on a copy of the top netlist whose flop INSTANCE takes its own output as data, "
                             "to see the check fail")
    parser.add_argument("--work", type=Path, help="work folder (default BUILD/checks_sim/four_state)")
    parser.add_argument("--timeout", type=int, default=1800, help="simulation limit in seconds (default 1800)")
    args = parser.parse_args()

    build = args.build.absolute()
    work = args.work or build / "checks_sim" / ("four_state_bad" if args.cut_reset else "four_state")
    work = work.absolute()
    work.mkdir(parents=True, exist_ok=True)
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found")

    # Find the netlists
    netlists = {PARTITION: args.netlist_rx_port, TOP: args.netlist_top}
    for level in netlists:
        path = netlists[level] or build / FINAL_NETLIST.format(level=level)
        if not path.is_file():
            raise CheckError(f"no {level} netlist at {path}")
        netlists[level] = path.absolute()
    say(f"work folder {work}")

    # Check that both are gate-level netlists that share no module
    modules = {}
    cells = {}
    for level, path in netlists.items():
        modules[level], cells[level] = read_cells(path, level)
        say(f"{level}: {path}, {len(modules[level])} modules, {sum(cells[level].values())} cells")
    shared = modules[PARTITION] & modules[TOP]
    if shared:
        raise CheckError(f"both netlists define {sorted(shared)[:3]}")
    placements = cells[TOP].get(PARTITION, 0)
    if placements != 8:
        raise CheckError(f"{netlists[TOP]} places rx_port {placements} times, expected 8")
    if args.cut_reset:
        copy = work / f"{TOP}_cut.v"
        cut_reset(netlists[TOP], args.cut_reset, copy)
        netlists[TOP] = copy

    # Build and run
    write_cell_library(work / "cells.v")
    models = [MACRO_MODELS[name] for name in sorted(set(cells[PARTITION]) | set(cells[TOP])) if name in MACRO_MODELS]
    say(f"kit cell models from the ASAP7 platform, macro models {[model.name for model in models]}")
    command = ["iverilog", "-g2012", "-o", work / "four_state.vvp", "-s", "four_state_tb"]
    command += [work / "cells.v"] + models + [netlists[PARTITION], netlists[TOP], BENCH]
    run(command, work / "compile.log", work, 1200)
    output = run(["vvp", "-n", work / "four_state.vvp"], work / "simulate.log", work, args.timeout)
    for line in output.splitlines():
        if line.startswith("four_state:"):
            print(line, flush=True)
    if "FOUR STATE DONE" not in output:
        raise CheckError("the simulation stopped early, see simulate.log")
    match = re.search(r"(\d+) samples, (\d+) with an unknown control output, (\d+) with tx_data not zero", output)
    if match is None:
        raise CheckError("no summary line in the simulation output")
    samples, unknown, nonzero = (int(value) for value in match.groups())
    if samples == 0:
        raise CheckError("no output was sampled")
    if unknown or nonzero:
        raise CheckError(f"{unknown} samples with an unknown control output, {nonzero} with tx_data not zero")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        say(f"error: {error}")
        print("FOUR STATE FAIL", flush=True)
        sys.exit(1)
    except Exception as error:
        say(f"crashed: {error!r}")
        print("FOUR STATE FAIL", flush=True)
        sys.exit(2)
    print("FOUR STATE PASS", flush=True)
