#!/usr/bin/env python3
# Idle against full-load power

import argparse
import concurrent.futures
import hashlib
import json
import math
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms/asap7"
LIB_DIR = PLATFORM / "lib/NLDM"
CELL_DIR = PLATFORM / "verilog/stdcell"
POWER_DIR = ROOT / "scripts/power"
LIMIT_PCT = 15.0
ANNOTATED_PCT = 90.0
THREADS = 3
SEED = 1
BENCH_SCOPE = "power_trace/bench/dut"

# Each level, its instances in the bench, and the macros it holds
# The partitions' typical view loads the top's nets with their pins. It has
# no power of its own: each partition is measured at its own level.
LEVELS = {
    "rx_port": {"instances": [f"u_port_{index}" for index in range(8)], "macros": ["fakeregfile_32x46"], "views": []},
    "gbx_top": {"instances": [""], "macros": ["fakeregfile_64x64"], "views": ["rx_port/abstract/rx_port_typical.lib"]},
}
WINDOWS = {"idle": ("idle_start_ns", "idle_end_ns"), "load": ("load_start_ns", "load_end_ns")}
STAGES = {"final": "6_final.odb", "synth": "1_2_yosys.v"}
CELL_GROUPS = ("Sequential", "Combinational", "Clock")

# Kit models
COMBINATIONAL_MODELS = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
                        "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v"]
SEQUENTIAL_MODELS = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
PHYSICAL_CELLS = ["TAPCELL", "TAPCELL_WITH_FILLER", "FILLER", "FILLERxp5",
                  "DECAPx1", "DECAPx2", "DECAPx2b", "DECAPx4", "DECAPx6", "DECAPx10"]
VT_SUFFIXES = ["R", "L", "SL"]
MACRO_MODELS = [ROOT / "sim/fakeregfile_32x46.sv", ROOT / "sim/fakeregfile_64x64.sv"]

SAIF_NET = re.compile(r"^(\s*\()(.+?) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$")


class CheckError(Exception):
    pass


def say(text):
    print(f"idle_power: {text}", flush=True)


def run(command, log, cwd, timeout, check=True, env=None):
    say(f"running {Path(str(command[0])).name}, log {Path(log).name}")
    try:
        result = subprocess.run([str(part) for part in command], cwd=cwd, timeout=timeout, env=env,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except FileNotFoundError as error:
        raise CheckError(f"cannot run {command[0]}: {error}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    Path(log).write_text(result.stdout)
    if check and result.returncode != 0:
        tail = "\n".join([line for line in result.stdout.splitlines() if "1212" not in line][-15:])
        raise CheckError(f"{command[0]} failed ({result.returncode}), see {log}\n{tail}")
    return result.stdout


# Netlists of the levels

def find_design(level, stage, overrides, build):
    if level in overrides:
        design = Path(overrides[level]).absolute()
    else:
        design = build / f"{level}/results/asap7/{level}/base" / STAGES[stage]
    if not design.exists():
        raise CheckError(f"{level}: {design} not found")
    sdc = design.with_suffix(".sdc")
    if not sdc.exists():
        raise CheckError(f"{level}: no constraints {sdc} beside the design")
    spef = design.with_suffix(".spef")
    return {"design": design, "sdc": sdc, "spef": spef if spef.exists() else None}


def write_netlist(level, odb, work):
    netlist = work / f"{level}.v"
    source = work / f"{level}.source"
    stamp = f"{odb} {odb.stat().st_mtime_ns}"
    if netlist.exists() and source.exists() and source.read_text() == stamp:
        return netlist
    say(f"{level}: writing the netlist of {odb}")
    script = work / f"{level}_netlist.tcl"
    script.write_text(f"read_db {{{odb}}}\nwrite_verilog {{{netlist}}}\n")
    run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", script], work / f"{level}_netlist.log", work, 1200)
    if not netlist.exists() or netlist.stat().st_size == 0:
        raise CheckError(f"{level}: no netlist written from {odb}")
    source.write_text(stamp)
    return netlist


# Cell models for Verilator

def modules(text):
    return {match.group(1): match.group(0)
            for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule", text, flags=re.S | re.M)}


def family(name):
    return re.sub(r"x\w*?_ASAP7_75t_R$", "", name)


def write_cell_library(path):
    cells = {}
    for name in COMBINATIONAL_MODELS:
        source = CELL_DIR / name
        if not source.exists():
            raise CheckError(f"kit model {source} not found")
        for cell, body in modules(source.read_text()).items():
            cells[cell] = re.sub(r"\bspecify\b.*?\bendspecify\b", "", body, flags=re.S)

    # Take each sequential cell from the project's model of its family
    models = modules((POWER_DIR / "sequential_cells.sv").read_text())
    models.update(modules((POWER_DIR / "ICGx1_ASAP7_75t_R.sv").read_text()))
    by_family = {family(cell): body for cell, body in models.items()}
    sequential = CELL_DIR / SEQUENTIAL_MODELS
    if not sequential.exists():
        raise CheckError(f"kit model {sequential} not found")
    for cell in modules(sequential.read_text()):
        body = by_family.get(family(cell))
        if body is None:
            raise CheckError(f"no model for the kit's {cell}")
        cells[cell] = re.sub(r"^module\s+\w+", f"module {cell}", body)

    for cell in PHYSICAL_CELLS:
        cells[f"{cell}_ASAP7_75t_R"] = f"module {cell}_ASAP7_75t_R ();\nendmodule"

    text = "\n\n".join(cells[cell] for cell in sorted(cells))
    output = ["// Generated by scripts/idle_power.py from the ASAP7 kit's models and scripts/power", "`timescale 1ns/1ps"]
    for suffix in VT_SUFFIXES:
        output.append(re.sub(r"(\bmodule\s+\w+_ASAP7_75t_)R\b", r"\g<1>" + suffix, text))
    Path(path).write_text("\n\n".join(output) + "\n")
    return len(cells) * len(VT_SUFFIXES)


# Workload bench on the netlists

def bench_sources(work, netlists, design):
    sources = [work / "cells.v"] + MACRO_MODELS

    # Take the RTL only of the levels that have no netlist here
    # Find a level's files by their rtl/LEVEL/ folder, which an ECO's patched copy under build/ keeps.
    if any(level not in netlists for level in LEVELS):
        sources += [ROOT / name for name in design["files"]
                    if not any(re.search(rf"(^|/)rtl/{level}/", name) for level in netlists)]
    sources += list(netlists.values())
    sources += [ROOT / name for name in design["bench"]["files"]] + [POWER_DIR / "power_trace.sv"]
    missing = [str(path) for path in sources if not path.exists()]
    if missing:
        raise CheckError(f"missing sources: {missing}")
    return sources


def build_bench(work, sources):
    if shutil.which("verilator") is None:
        raise CheckError("verilator not found")
    binary = work / "obj/workload"
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore",
               "--x-initial", "unique", "--x-assign", "unique", "-j", str(THREADS),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "power_trace",
               "--Mdir", work / "obj", "-o", "workload"] + sources
    digest = hashlib.sha256(" ".join(str(part) for part in command).encode())
    for path in sources:
        digest.update(Path(path).read_bytes())
    stamp = work / "obj/sources.sha256"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        say("bench is up to date")
        return binary
    say(f"building the bench from {len(sources)} files, which takes several minutes on gate netlists")
    run(command, work / "build.log", work, 7200)
    stamp.write_text(digest.hexdigest())
    return binary


def run_bench(binary, work, name, extra, design):
    # The bench reads its vectors relative to the project root
    period = design["clocks"][0]["period_ns"]
    command = [binary, "+test=workload", f"+verilator+seed+{SEED}", "+verilator+rand+reset+2"] + extra + [f"+period_ns={period}"]
    output = run(command, work / f"{name}.log", ROOT, 1800, check=False)
    passed = re.search(r"^BENCH PASS$", output, flags=re.M) is not None and "BENCH FAIL" not in output
    figures = {key: int(value) for key, value in re.findall(r"^FIGURE (\w+) (-?\d+)", output, flags=re.M)}
    return passed, figures


# Activity files

def timescale_ns(text):
    match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)$", text.strip())
    if match is None:
        raise CheckError(f"unknown SAIF timescale {text}")
    scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
    return int(match.group(1)) * scale


def split_activity(source, window_ns, outputs, pruned):
    """Write each scope of a Verilator SAIF to a file of its own, rooted at that scope.

    Verilator counts the window's toggles but gives the whole run as the
    duration, and it counts one toggle on every bit that is high when the
    dump starts. The duration becomes the window's, and a bit that stays
    high for the whole window loses that toggle. A bit that starts high and
    then toggles keeps it, which overstates its activity by one toggle in
    the window. Scopes in pruned keep their own nets but lose their
    instances in every file rooted above them.
    """
    header = []
    stack = []
    active = {}
    written = set()
    window_units = None
    corrected = 0
    with open(source) as saif:
        for line in saif:
            text = line.strip()
            if not stack and not text.startswith("(INSTANCE "):
                if text.startswith("(TIMESCALE"):
                    unit_ns = timescale_ns(text[len("(TIMESCALE"):-1])
                    window_units = round(window_ns[1] / unit_ns) - round(window_ns[0] / unit_ns)
                elif text.startswith("(DURATION"):
                    if window_units is None:
                        raise CheckError(f"{source}: DURATION comes before TIMESCALE")
                    end = int(text[len("(DURATION"):-1]) * unit_ns
                    if abs(end - window_ns[1]) > 1.0:
                        raise CheckError(f"{source} ends at {end:.0f} ns, not at the window's end {window_ns[1]} ns")
                    line = f"(DURATION {window_units})\n"
                if text != ")":
                    header.append(line)
                continue

            if text.startswith("(INSTANCE "):
                name = text.split(None, 1)[1]
                parent = "/".join(stack)
                stack.append(name)
                path = "/".join(stack)
                if parent in pruned:
                    for state in active.values():
                        if state["skip"] is None and state["depth"] < len(stack) - 1:
                            state["skip"] = len(stack)
                line = line.replace(name, name.replace("/", "__"))
                if path in outputs:
                    handle = open(outputs[path], "w")
                    handle.writelines(header)
                    active[path] = {"file": handle, "depth": len(stack), "skip": None}
            elif text == "(NET":
                stack.append("(NET")
            elif text != ")":
                match = SAIF_NET.match(line.rstrip("\n"))
                if match is None:
                    raise CheckError(f"{source}: unread line {text[:80]}")
                if active:
                    high = int(match.group(4))
                    count = int(match.group(5))
                    if high > window_units:
                        raise CheckError(f"{source}: {match.group(2)} is high for longer than the window")
                    if count == 1 and high == window_units:
                        count = 0
                        corrected += 1
                    line = (f"{match.group(1)}{match.group(2).replace('/', '__')} (T0 {window_units - high}) "
                            f"(T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {count}))\n")

            for state in active.values():
                if state["skip"] is None:
                    state["file"].write(line)

            if text == ")":
                if not stack:
                    raise CheckError(f"{source}: unbalanced parentheses")
                depth = len(stack)
                stack.pop()
                for path, state in list(active.items()):
                    if state["skip"] == depth:
                        state["skip"] = None
                    if state["depth"] == depth:
                        state["file"].write(")\n")
                        state["file"].close()
                        written.add(path)
                        del active[path]

    missing = sorted(set(outputs) - written)
    if window_units is None or stack or active:
        raise CheckError(f"{source} is not a complete SAIF")
    if missing:
        raise CheckError(f"{source} has no activity for {', '.join(missing[:3])}")
    return corrected


# Power in OpenROAD

def liberty_files(level, build):
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        files += sorted(path for path in LIB_DIR.glob(f"asap7sc7p5t_*_{vt}_TT_nldm_*") if "FAKE" not in path.name)
    files += [LIB_DIR / f"{macro}.lib" for macro in LEVELS[level]["macros"]]
    files += [build / view for view in LEVELS[level]["views"]]
    missing = [str(path) for path in files if not path.exists()]
    if missing or len(files) < 16:
        raise CheckError(f"Liberty files missing: {missing or 'typical standard-cell views'}")
    return files


def session_power(level, design, instance, window, saif, work, build):
    name = f"{level}_{instance or 'top'}_{window}"
    database = design["design"].suffix == ".odb"
    tool = "openroad" if database else "sta"
    if shutil.which(tool) is None:
        raise CheckError(f"{tool} not found")
    env = dict(os.environ, FLOW_HOME=str(FLOW_HOME),
               POWER_LIBS=" ".join(str(path) for path in liberty_files(level, build)),
               POWER_DESIGN=str(design["design"]), POWER_TOP=level, POWER_SDC=str(design["sdc"]),
               POWER_SPEF=str(design["spef"] or ""), POWER_SAIF=str(saif), POWER_SCOPE=instance or "dut")
    command = [tool, "-exit", "-no_init", "-no_splash", "-threads", "1", POWER_DIR / "level_power.tcl"]
    output = run(command, work / f"{name}.log", work, 3600, env=env)
    if "POWER DONE" not in output:
        raise CheckError(f"{name}: the power session stopped early, see {work / (name + '.log')}")

    annotated = re.search(r"^saif\s+(\d+)$", output, flags=re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", output, flags=re.M)
    if annotated is None or unannotated is None:
        raise CheckError(f"{name}: no activity annotation in the report")
    table = output[output.rfind("\nGroup"):]
    groups = {}
    for group in CELL_GROUPS + ("Macro", "Pad", "Total"):
        match = re.search(r"^" + group + r"(\s+\S+){4}", table, flags=re.M)
        if match is None:
            raise CheckError(f"{name}: no {group} line in report_power")
        groups[group] = float(match.group(0).split()[4])
    if not all(math.isfinite(value) for value in groups.values()):
        raise CheckError(f"{name}: report_power gives a value that is not a number")
    if abs(sum(groups.values()) - 2 * groups["Total"]) > 0.01 * groups["Total"]:
        raise CheckError(f"{name}: the groups of report_power do not add up to its total")
    parasitics = re.search(r"^PARASITICS (.+)$", output, flags=re.M)
    return {"cells_w": sum(groups[group] for group in CELL_GROUPS), "groups": groups,
            "annotated": int(annotated.group(1)), "pins": int(annotated.group(1)) + int(unannotated.group(1)),
            "parasitics": parasitics.group(1) if parasitics else "unknown"}


# Main

def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of each level, from gate-level activity "
                                                 "in the idle and full-load windows of the workload run.")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=list(LEVELS))
    parser.add_argument("--stage", choices=list(STAGES), default="final",
                        help="netlists to measure: the final databases or the synthesized netlists")
    parser.add_argument("--design", action="append", default=[], metavar="LEVEL=PATH",
                        help="database (.odb) or netlist (.v) to use for a level, with its .sdc beside it")
    parser.add_argument("--saif", action="append", default=[], metavar="WINDOW=PATH",
                        help="use this activity file for a window instead of simulating it")
    parser.add_argument("--limit-pct", type=float, default=LIMIT_PCT)
    parser.add_argument("--build", type=Path, default=ROOT / "build",
                        help="build root that holds the level databases and the partition views (default build)")
    parser.add_argument("--design-json", type=Path, default=ROOT / "design.json", metavar="FILE",
                        help="design file that names the RTL and the bench (default design.json)")
    parser.add_argument("--work", help="work folder (default BUILD/checks_sim/power)")
    args = parser.parse_args()

    build = args.build.absolute()
    work = Path(args.work).resolve() if args.work else build / "checks_sim/power"
    work.mkdir(parents=True, exist_ok=True)
    overrides = dict(item.split("=", 1) for item in args.design)
    given = dict(item.split("=", 1) for item in args.saif)
    if set(given) - set(WINDOWS):
        raise CheckError(f"--saif takes the windows {list(WINDOWS)}")

    # Find the netlists
    say(f"build root {build}, design file {args.design_json}, work folder {work}")
    project = json.loads(args.design_json.read_text())
    designs = {level: find_design(level, args.stage, overrides, build) for level in args.levels}
    netlists = {}
    for level in args.levels:
        source = designs[level]["design"]
        say(f"{level}: {source}, constraints {source.with_suffix('.sdc').name}, "
            f"parasitics {designs[level]['spef'].name if designs[level]['spef'] else 'none'}")
        netlists[level] = write_netlist(level, source, work) if source.suffix == ".odb" else source
    rtl_levels = [level for level in LEVELS if level not in netlists]
    if rtl_levels:
        say(f"{', '.join(rtl_levels)} simulated from RTL")

    # Build the bench and find the windows
    cell_count = write_cell_library(work / "cells.v")
    say(f"{cell_count} cell models written")
    binary = build_bench(work, bench_sources(work, netlists, project))
    passed, found = run_bench(binary, work, "workload", [], project)
    # Go on after a failing workload run, so that its activity is still
    # measured, but never let the check pass on it.
    say(f"workload run {'passed' if passed else 'FAILED (see workload.log)'}, "
        + ", ".join(f"{name} {value}" for name, value in found.items()))
    windows = {}
    for window, (start, end) in WINDOWS.items():
        if start not in found or end not in found or found[end] <= found[start]:
            raise CheckError(f"the workload run gives no {window} window ({start}, {end})")
        windows[window] = (found[start], found[end])

    # Trace each window in a run of its own
    traces = {}
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        for window, (start, end) in windows.items():
            if window in given:
                traces[window] = Path(given[window]).resolve()
                say(f"{window} window: activity taken from {traces[window]}")
                continue
            traces[window] = work / f"{window}.saif"
            traces[window].unlink(missing_ok=True)
            jobs[window] = pool.submit(run_bench, binary, work, f"trace_{window}",
                                       [f"+vcd={traces[window]}", f"+vcd_from_ps={start * 1000}", f"+vcd_to_ps={end * 1000}"],
                                       project)
        for window, job in jobs.items():
            # A traced run stops at its window's end, before the bench can pass
            _, again = job.result()
            for name, value in again.items():
                if found.get(name) != value:
                    raise CheckError(f"the traced run moved {name} from {found.get(name)} to {value}")
    for window, trace in traces.items():
        if not trace.exists() or trace.stat().st_size == 0:
            raise CheckError(f"no activity for the {window} window in {trace}")
        say(f"{window} window {windows[window][0]} to {windows[window][1]} ns, {trace.stat().st_size // 1000000} MB of SAIF")

    # Split the activity by instance
    scopes = {}
    for window, trace in traces.items():
        outputs = {}
        pruned = set()
        for level in args.levels:
            for instance in LEVELS[level]["instances"]:
                path = BENCH_SCOPE + ("/" + instance if instance else "")
                outputs[path] = str(work / f"{window}_{instance or 'top'}.saif")
                scopes[(level, instance, window)] = Path(outputs[path])
        if "gbx_top" in args.levels:
            pruned = {f"{BENCH_SCOPE}/{instance}" for instance in LEVELS["rx_port"]["instances"]}
        corrected = split_activity(trace, windows[window], outputs, pruned)
        say(f"{window} window split into {len(outputs)} scopes, {corrected} bits high throughout lose the toggle of the dump's start")

    # Power of each instance in each window
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=THREADS) as pool:
        jobs = {key: pool.submit(session_power, key[0], designs[key[0]], key[1], key[2], saif, work, build)
                for key, saif in scopes.items()}
        for key, job in jobs.items():
            results[key] = job.result()

    # Table
    failed = []
    total = {"idle": 0.0, "load": 0.0}
    summary = {"stage": args.stage, "levels": {}}
    print(f"{'level':8} {'instance':9} {'idle uW':>10} {'load uW':>10} {'ratio %':>8} {'pins annotated, idle':>22} {'load':>15}")
    for level in args.levels:
        sums = {"idle": 0.0, "load": 0.0}
        pins = {"idle": [0, 0], "load": [0, 0]}
        rows = {}
        for instance in LEVELS[level]["instances"]:
            idle = results[(level, instance, "idle")]
            load = results[(level, instance, "load")]
            for window, result in (("idle", idle), ("load", load)):
                sums[window] += result["cells_w"]
                pins[window][0] += result["annotated"]
                pins[window][1] += result["pins"]
                share = 100.0 * result["annotated"] / result["pins"] if result["pins"] else 0.0
                if share < ANNOTATED_PCT:
                    failed.append(f"{level} {instance or 'top'} {window}: only {share:.1f}% of pins annotated")
            ratio = 100.0 * idle["cells_w"] / load["cells_w"] if load["cells_w"] > 0 else float("inf")
            rows[instance or "top"] = {"idle_w": idle["cells_w"], "load_w": load["cells_w"], "ratio_pct": ratio,
                                       "idle": idle, "load": load}
            print(f"{level:8} {instance or 'top':9} {idle['cells_w'] * 1e6:10.2f} {load['cells_w'] * 1e6:10.2f} {ratio:8.2f} "
                  f"{idle['annotated']:>13,}/{idle['pins']:<8,} {load['annotated']:>7,}/{load['pins']:<7,}")
        ratio = 100.0 * sums["idle"] / sums["load"] if sums["load"] > 0 else float("inf")
        print(f"{level:8} {'all':9} {sums['idle'] * 1e6:10.2f} {sums['load'] * 1e6:10.2f} {ratio:8.2f} "
              f"{pins['idle'][0]:>13,}/{pins['idle'][1]:<8,} {pins['load'][0]:>7,}/{pins['load'][1]:<7,}")
        say(f"{level}: parasitics {results[(level, LEVELS[level]['instances'][0], 'load')]['parasitics']}, "
            f"macros excluded, {100.0 * pins['load'][0] / max(pins['load'][1], 1):.1f}% of pins annotated at full load")
        summary["levels"][level] = {"design": str(designs[level]["design"]), "idle_w": sums["idle"], "load_w": sums["load"],
                                    "ratio_pct": ratio, "pins": pins, "instances": rows}
        total["idle"] += sums["idle"]
        total["load"] += sums["load"]
        if ratio >= args.limit_pct:
            failed.append(f"{level} {ratio:.2f}%")
    overall = 100.0 * total["idle"] / total["load"] if total["load"] > 0 else float("inf")
    print(f"{'all':8} {'':9} {total['idle'] * 1e6:10.2f} {total['load'] * 1e6:10.2f} {overall:8.2f}")
    print(f"FIGURE idle_ratio_pct {overall:.2f}")
    summary["idle_ratio_pct"] = overall
    summary["windows_ns"] = windows
    (work / "idle_power.json").write_text(json.dumps(summary, indent=1) + "\n")

    if overall >= args.limit_pct:
        failed.append(f"all levels {overall:.2f}% against {args.limit_pct}%")
    if not passed:
        failed.append("the workload run itself failed")
    if failed:
        raise CheckError("; ".join(failed))
    return overall, args.limit_pct, args.stage


if __name__ == "__main__":
    try:
        ratio, limit, stage = main()
    except CheckError as error:
        say(f"error: {error}")
        print("IDLE POWER FAIL", flush=True)
        sys.exit(1)
    except Exception as error:
        say(f"crashed: {error!r}")
        print("IDLE POWER FAIL", flush=True)
        sys.exit(2)
    print(f"IDLE POWER PASS ({ratio:.2f}% against a limit of {limit}%, {stage} netlists)", flush=True)
