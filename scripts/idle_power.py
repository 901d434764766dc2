#!/usr/bin/env python3
# Idle against full-load power

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIB_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
BENCH_DIR = ROOT / "scripts/power"
LIMIT_PCT = 15.0
THREADS = 3
BENCH_SCOPE = "power_trace/bench/dut"

# Each level, its instances in the bench, and the macros it reads
LEVELS = {
    "rx_port": {"scopes": [f"u_port_{index}" for index in range(8)], "macros": ["fakeregfile_32x46"]},
    "gbx_top": {"scopes": [""], "macros": ["fakeregfile_64x64"], "blocks": ["rx_port"]},
}
GROUPS = ("Sequential", "Combinational", "Clock")


class CheckError(Exception):
    pass


def say(text):
    print(f"idle_power: {text}", flush=True)


def run(command, log, cwd, timeout, check=True):
    say("running " + " ".join(str(part) for part in command[:2]) + " ...")
    try:
        result = subprocess.run([str(part) for part in command], cwd=cwd, timeout=timeout,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except FileNotFoundError as error:
        raise CheckError(f"cannot run {command[0]}: {error}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s")
    Path(log).write_text(result.stdout)
    if check and result.returncode != 0:
        tail = "\n".join([line for line in result.stdout.splitlines() if "STA-1212" not in line][-15:])
        raise CheckError(f"{command[0]} failed ({result.returncode}), see {log}\n{tail}")
    return result.stdout


# Bench with a traced window

def build_bench(work):
    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / "sim/fakeregfile_32x46.sv", ROOT / "sim/fakeregfile_64x64.sv",
               BENCH_DIR / "ICGx1_ASAP7_75t_R.sv"]
    sources += [ROOT / name for name in design["files"] + design["bench"]["files"]]
    sources += [BENCH_DIR / "power_trace.sv"]
    missing = [str(path) for path in sources if not path.exists()]
    if missing:
        raise CheckError(f"missing sources: {missing}")
    binary = work / "obj/workload"
    if binary.exists() and all(path.stat().st_mtime < binary.stat().st_mtime for path in sources):
        say("bench is up to date")
        return binary
    if shutil.which("verilator") is None:
        raise CheckError("verilator not found")
    command = ["verilator", "--binary", "--timing", "--trace", "-j", str(THREADS), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "power_trace", "--Mdir", work / "obj", "-o", "workload"] + sources
    run(command, work / "build.log", work, 1800)
    return binary


def run_bench(binary, work, name, extra):
    # The bench reads its vectors relative to the project root
    output = run([binary, "+test=workload", "+period_ns=0.941"] + extra, work / f"{name}.log", ROOT, 600, check=False)
    return output


def figures(output):
    return {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (-?\d+)", output, flags=re.M)}


# Power in OpenROAD

def liberty_files(level):
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        files += sorted(path for path in LIB_DIR.glob(f"asap7sc7p5t_*_{vt}_TT_*.lib*") if "FAKE" not in path.name)
    files += [LIB_DIR / f"{macro}.lib" for macro in LEVELS[level]["macros"]]
    for block in LEVELS[level].get("blocks", []):
        view = ROOT / f"build/{block}/abstract/{block}_slow.lib"
        if not view.exists():
            raise CheckError(f"{level} needs {block}'s Liberty view {view}")
        files.append(view)
    missing = [str(path) for path in files if not path.exists()]
    if missing or len(files) < 10:
        raise CheckError(f"Liberty files missing: {missing}")
    return files


def find_database(level, overrides):
    if level in overrides:
        return Path(overrides[level]).resolve()
    results = ROOT / f"build/{level}/results/asap7/{level}/base"
    for name in ("6_final.odb", "3_place.odb"):
        if (results / name).exists():
            return results / name
    raise CheckError(f"no placed or final database of {level} under {results}")


def level_power(level, odb, vcd, work, window):
    # A database between stages has no constraints of its own: take the stage's before it
    candidates = [odb.with_suffix(".sdc"), odb.parent / "3_place.sdc", odb.parent / "2_floorplan.sdc"]
    sdc = next((path for path in candidates if path.exists()), None)
    if sdc is None:
        raise CheckError(f"no constraints beside {odb}")
    lines = [f"read_liberty {{{path}}}" for path in liberty_files(level)]
    lines += [f"read_db {{{odb}}}", f"read_sdc {{{sdc}}}"]
    for scope in LEVELS[level]["scopes"]:
        path = BENCH_SCOPE + ("/" + scope if scope else "")
        lines += [f"puts \"SCOPE {scope or level}\"", f"read_vcd -scope {path} {{{vcd}}}",
                  "report_activity_annotation", "report_power -digits 6"]
    script = work / f"{level}_{window}.tcl"
    script.write_text("\n".join(lines) + "\n")
    output = run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(THREADS), script],
                 work / f"{level}_{window}.log", work, 1800)
    results = {}
    for block in output.split("SCOPE ")[1:]:
        scope = block.split()[0]
        annotated = re.search(r"^vcd\s+(\d+)", block, flags=re.M)
        unannotated = re.search(r"^unannotated\s+(\d+)", block, flags=re.M)
        groups = {}
        for group in GROUPS + ("Macro", "Total"):
            match = re.search(r"^" + group + r"\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", block, flags=re.M)
            if match is None:
                raise CheckError(f"{level} {window} {scope}: no {group} line in report_power")
            groups[group] = float(match.group(4))
        if annotated is None or int(annotated.group(1)) == 0:
            raise CheckError(f"{level} {window} {scope}: no pin took its activity from the VCD")
        results[scope] = {"cells_w": sum(groups[group] for group in GROUPS), "macro_w": groups["Macro"],
                          "annotated": int(annotated.group(1)),
                          "unannotated": int(unannotated.group(1)) if unannotated else None}
    if len(results) != len(LEVELS[level]["scopes"]):
        raise CheckError(f"{level} {window}: {len(results)} reports for {len(LEVELS[level]['scopes'])} instances")
    return results


# Main

def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of each level in the idle and full-load windows of the workload run.")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=list(LEVELS))
    parser.add_argument("--odb", action="append", default=[], metavar="LEVEL=PATH",
                        help="database to use for a level (default: final, else placed)")
    parser.add_argument("--limit-pct", type=float, default=LIMIT_PCT)
    parser.add_argument("--work", help="build folder (default build/checks_sim/power)")
    args = parser.parse_args()

    work = Path(args.work) if args.work else ROOT / "build/checks_sim/power"
    work.mkdir(parents=True, exist_ok=True)
    if shutil.which("openroad") is None:
        raise CheckError("openroad not found")
    overrides = dict(item.split("=", 1) for item in args.odb)

    # Find the windows
    binary = build_bench(work)
    output = run_bench(binary, work, "workload", [])
    # Go on after a failing workload run, so that its activity is still
    # measured, but never let the check pass on it.
    bench_passed = re.search(r"^BENCH PASS$", output, flags=re.M) is not None and "BENCH FAIL" not in output
    found = figures(output)
    say(f"workload run {'passed' if bench_passed else 'FAILED (see workload.log), windows taken from it anyway'}, "
        + ", ".join(f"{name} {value}" for name, value in found.items()))
    windows = {}
    for window, start, end in (("idle", "idle_start_ns", "idle_end_ns"), ("load", "load_start_ns", "load_end_ns")):
        if start not in found or end not in found or found[end] <= found[start]:
            raise CheckError(f"the workload run gives no {window} window ({start}, {end})")
        windows[window] = (found[start], found[end])

    # Trace each window in a run of its own
    traces = {}
    for window, (start, end) in windows.items():
        vcd = work / f"{window}.vcd"
        traced = run_bench(binary, work, f"trace_{window}",
                           [f"+vcd={vcd}", f"+vcd_from_ps={start * 1000}", f"+vcd_to_ps={end * 1000}"])
        again = figures(traced)
        for name, value in again.items():
            if found.get(name) != value:
                raise CheckError(f"the traced run moved {name} from {found.get(name)} to {value}")
        if not vcd.exists() or vcd.stat().st_size == 0:
            raise CheckError(f"no trace written for the {window} window")
        traces[window] = vcd
        say(f"{window} window {start} to {end} ns traced, {vcd.stat().st_size // 1000} kB")

    # Power of each level in each window
    table = {}
    for level in args.levels:
        odb = find_database(level, overrides)
        say(f"{level}: database {odb}")
        table[level] = {window: level_power(level, odb, traces[window], work, window) for window in traces}

    failed = []
    total = {"idle": 0.0, "load": 0.0}
    print(f"{'level':10} {'instance':10} {'idle uW':>10} {'load uW':>10} {'ratio %':>8} {'pins from VCD':>14}")
    for level, result in table.items():
        idle_sum = 0.0
        load_sum = 0.0
        for scope, idle in result["idle"].items():
            load = result["load"][scope]
            idle_sum += idle["cells_w"]
            load_sum += load["cells_w"]
            ratio = 100.0 * idle["cells_w"] / load["cells_w"] if load["cells_w"] > 0 else float("inf")
            print(f"{level:10} {scope:10} {idle['cells_w'] * 1e6:10.2f} {load['cells_w'] * 1e6:10.2f} {ratio:8.2f} "
                  f"{idle['annotated']:>6}/{idle['annotated'] + (idle['unannotated'] or 0)}")
        ratio = 100.0 * idle_sum / load_sum if load_sum > 0 else float("inf")
        print(f"{level:10} {'all':10} {idle_sum * 1e6:10.2f} {load_sum * 1e6:10.2f} {ratio:8.2f}")
        total["idle"] += idle_sum
        total["load"] += load_sum
        if ratio >= args.limit_pct:
            failed.append(f"{level} {ratio:.2f}%")
    overall = 100.0 * total["idle"] / total["load"] if total["load"] > 0 else float("inf")
    print(f"FIGURE idle_ratio_pct {overall:.2f}")
    (work / "idle_power.json").write_text(json.dumps({"levels": table, "idle_ratio_pct": overall}, indent=1) + "\n")
    if overall >= args.limit_pct:
        failed.append(f"all levels {overall:.2f}%")
    if not bench_passed:
        failed.append("the workload run itself failed")
    if failed:
        raise CheckError(f"idle power is not under {args.limit_pct}% of full load: {', '.join(failed)}")
    return overall


if __name__ == "__main__":
    try:
        ratio = main()
    except CheckError as error:
        say(f"error: {error}")
        print("IDLE POWER FAIL", flush=True)
        sys.exit(1)
    except Exception as error:
        say(f"crashed: {error!r}")
        print("IDLE POWER FAIL", flush=True)
        sys.exit(2)
    print(f"IDLE POWER PASS ({ratio:.2f}% against a limit of {LIMIT_PCT}%)", flush=True)
