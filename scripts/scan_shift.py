#!/usr/bin/env python3
# Scan shift simulation

import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_DIR = FLOW_HOME / "platforms/asap7/verilog/stdcell"
CELL_FILES = ["asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_AO_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v"]
VT_SUFFIXES = ["R", "L", "SL"]
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")
MACRO_MODELS = {"fakeregfile_32x46": ROOT / "sim/fakeregfile_32x46.sv",
                "fakeregfile_64x64": ROOT / "sim/fakeregfile_64x64.sv"}

# Clock ports that carry scan_clk from the level above in shift. The others
# pass through the level's own scan muxes and are held low.
SHIFT_CLOCKS = {"rx_port": ["scan_clk", "frm_clk"], "gbx_top": ["scan_clk"]}
SCAN_PERIOD_NS = 8.0


class CheckError(Exception):
    pass


def say(text):
    print(f"scan_shift: {text}", flush=True)


def run(command, log, cwd, timeout):
    say("running " + " ".join(str(part) for part in command[:3]) + " ...")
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


# Netlist reading

def clean_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def split_statements(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    statement = []
    for line in text.splitlines():
        statement.append(line)
        if line.rstrip().endswith(";") or line.strip() == "endmodule":
            yield " ".join(statement).strip()
            statement = []


def read_netlist(path, top):
    ports = {}
    instances = {}
    aliases = []
    inside = False
    for statement in split_statements(Path(path).read_text()):
        if statement.startswith("module "):
            inside = re.match(r"module\s+(\S+)\s*\(", statement).group(1) == top
            continue
        if not inside:
            continue
        if statement == "endmodule":
            break
        match = re.match(r"(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(.+);", statement)
        if match:
            width = 1 if match.group(2) is None else abs(int(match.group(3)) - int(match.group(4))) + 1
            for name in match.group(5).split(","):
                ports[clean_name(name)] = (match.group(1), width)
            continue
        match = re.match(r"assign\s+(.+?)\s*=\s*(.+);", statement)
        if match:
            aliases.append((clean_name(match.group(1)), clean_name(match.group(2))))
            continue
        if statement.startswith("wire ") or statement.startswith("wire["):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;", statement)
        if match:
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", match.group(3)):
                # Split a concatenation on a bus pin, most significant bit first
                if net.strip().startswith("{"):
                    bits = [bit.strip() for bit in net.strip()[1:-1].split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = clean_name(bit)
                else:
                    pins[pin] = clean_name(net)
            instances[clean_name(match.group(2))] = (match.group(1), pins)
    if not ports:
        raise CheckError(f"module {top} not found in {path}")
    return ports, instances, aliases


def read_cell_directions(text):
    directions = {}
    for module, body in re.findall(r"module\s+(\w+)\s*\(.*?\);(.*?)endmodule", text, flags=re.S):
        outputs = set()
        for names in re.findall(r"^\s*output\s+([^;]+);", body, flags=re.M):
            outputs.update(name.strip() for name in names.split(","))
        directions[module] = outputs
    return directions


# Cell library with a clock-to-output delay

def write_cell_library(path):
    pieces = []
    for name in CELL_FILES:
        source = CELL_DIR / name
        if not source.exists():
            raise CheckError(f"kit model {source} not found")
        pieces.append(source.read_text())
    text = "\n".join(pieces)

    # Drop the timing checks and feed their delayed copies of the pins directly
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    text = re.sub(r"(module\s+\w+.*?endmodule)", feed_delayed_pins, text, flags=re.S)

    # Give every flop output 10 ps so that zero-delay clock branches of
    # different depth cannot race the data along the chain.
    text = re.sub(r"buf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.01) (\1, \2);", text)
    if "module SDFHx1_ASAP7_75t_R" not in text:
        raise CheckError("SDFHx1_ASAP7_75t_R not found in the kit models")

    output = ["// Generated by scripts/scan_shift.py from the ASAP7 kit models"]
    for suffix in VT_SUFFIXES:
        output.append(re.sub(r"(module\s+\w+_ASAP7_75t_)R\b", r"\g<1>" + suffix, text))
    for cell in PHYSICAL_CELLS:
        for suffix in VT_SUFFIXES:
            output.append(f"module {cell}_ASAP7_75t_{suffix} ();\nendmodule")
    Path(path).write_text("\n".join(output) + "\n")
    return read_cell_directions(text)


def feed_delayed_pins(match):
    module = match.group(1)
    names = set()
    for declaration in re.findall(r"^\s*wire\s+([^;]*delayed_[^;]*);", module, flags=re.M):
        names.update(name.strip() for name in declaration.split(",") if name.strip().startswith("delayed_"))
    feeds = "".join(f"\tassign {name} = {name[len('delayed_'):]};\n" for name in sorted(names))
    return module.replace("endmodule", feeds + "endmodule") if feeds else module


# Chain tracing

class Netlist:
    def __init__(self, ports, instances, aliases, directions):
        self.ports = ports
        self.instances = instances
        self.parent = {}
        for left, right in aliases:
            self.join(left, right)
        self.loads = {}
        self.drivers = {}
        for name, (cell, pins) in instances.items():
            outputs = directions.get(re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", cell), set())
            for pin, net in pins.items():
                if not net or net.startswith("1'b"):
                    continue
                key = self.find(net)
                if pin in outputs:
                    self.drivers.setdefault(key, []).append((name, pin))
                else:
                    self.loads.setdefault(key, []).append((name, pin))

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left != right:
            self.parent[left] = right


def is_scan_flop(cell):
    return cell.startswith("SDF")


def scan_targets(netlist, net, out_nets, partitions, inversions=0, depth=0):
    # Look through buffers and inverters, since a QN also drives functional
    # logic through its own inverter and only some branches carry the chain.
    targets = []
    if depth > 64:
        return targets
    if net in out_nets:
        targets.append(("out", out_nets[net], inversions))
    for name, pin in netlist.loads.get(net, []):
        cell, pins = netlist.instances[name]
        if is_scan_flop(cell) and pin == "SI":
            targets.append(("flop", name, inversions))
        elif cell in partitions and pin.startswith("scan_in["):
            targets.append(("partition", name, inversions, pin))
        elif re.match(r"(BUF|HB|INV)", cell) and pin == "A" and pins.get("Y"):
            flip = 1 if cell.startswith("INV") else 0
            targets.extend(scan_targets(netlist, netlist.find(pins["Y"]), out_nets, partitions, inversions + flip, depth + 1))
    return targets


def trace_chain(netlist, index, partitions):
    net = netlist.find(f"scan_in[{index}]")
    out_nets = {netlist.find(f"scan_out[{chain}]"): chain for chain in range(chain_count(netlist.ports))}
    flops = []
    length = 0
    inversions = 0
    visited = set()
    while True:
        if net in visited:
            raise CheckError(f"chain {index} loops at net {net}")
        visited.add(net)
        steps = scan_targets(netlist, net, out_nets, partitions)
        if len(steps) != 1:
            where = f"after {len(flops)} flops" if flops else "at scan_in"
            if not steps:
                raise CheckError(f"chain {index} ends {where} on net {net}, which reaches no SI and no scan_out")
            raise CheckError(f"chain {index} forks {where} on net {net}: {[step[:2] for step in steps[:4]]}")
        step = steps[0]
        inversions += step[2]
        if step[0] == "out":
            if step[1] != index:
                raise CheckError(f"chain {index} comes out at scan_out[{step[1]}]")
            return flops, length, inversions
        name = step[1]
        cell, pins = netlist.instances[name]
        if step[0] == "flop":
            flops.append(name)
            length += 1
            inversions += 1
            net = netlist.find(pins.get("QN", ""))
        else:
            inner = int(re.match(r"scan_in\[(\d+)\]", step[3]).group(1))
            segment = partitions[cell][inner]
            length += segment["length"]
            inversions += segment["inversions"]
            net = netlist.find(pins.get(f"scan_out[{inner}]", ""))
        if not net:
            raise CheckError(f"chain {index}: {name} leaves its scan output open")


def chain_count(ports):
    if "scan_in" not in ports or "scan_out" not in ports:
        raise CheckError("the netlist has no scan_in or scan_out port")
    return ports["scan_in"][1]


# Partition models for a level with hardened blocks

def chain_roots(level):
    config = ROOT / f"flow/{level}/config.mk"
    match = re.search(r"^export\s+SCAN_CHAINS\s*=\s*(.+)$", config.read_text(), flags=re.M) if config.exists() else None
    if not match:
        return {}
    words = match.group(1).split()
    return {int(words[position]): words[position + 1] for position in range(0, len(words) - 1, 2)}


def write_partition_model(path, module, chains, shift_clock, port_lines):
    lines = [f"module {module} ("]
    lines.append(",\n".join(f"    {line}" for line in port_lines))
    lines.append(");")
    for index, chain in enumerate(chains):
        clock = chain.get("clock", "scan_clk")
        length = chain["length"]
        lines.append(f"    reg [{length - 1}:0] chain_{index};")
        lines.append(f"    always @(posedge {clock if clock in shift_clock else 'scan_clk'})")
        lines.append(f"        chain_{index} <= #0.01 {{chain_{index}, scan_in[{index}]}};")
        flip = "~" if chain["inversions"] % 2 else ""
        lines.append(f"    assign scan_out[{index}] = {flip}chain_{index}[{length - 1}];")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def port_declarations(ports):
    lines = []
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 or name in ("scan_in", "scan_out") else ""
        lines.append(f"{direction} {vector}{name}")
    return lines


# Testbench and patterns

def make_patterns(chains, seed):
    generator = random.Random(seed)
    streams = []
    for chain in chains:
        length = chain["length"]
        walking = [1] + [0] * length + [0] + [1] * length
        streams.append(walking + [generator.randint(0, 1) for _ in range(2 * length)])
    cycles = max(len(stream) for stream in streams)
    for stream in streams:
        stream.extend(generator.randint(0, 1) for _ in range(cycles - len(stream)))
    return streams, cycles


def write_bench(work, top, ports, chains, streams, cycles, shift_clocks):
    width = len(chains)
    stimulus = []
    expected = []
    for cycle in range(cycles):
        stimulus.append("".join(str(streams[index][cycle]) for index in reversed(range(width))))
        row = []
        for index in reversed(range(width)):
            length = chains[index]["length"]
            source = cycle - length + 1
            if source < 0:
                row.append("x")
            else:
                row.append(str(streams[index][source] ^ (chains[index]["inversions"] % 2)))
        expected.append("".join(row))
    (work / "stimulus.mem").write_text("\n".join(stimulus) + "\n")
    (work / "expected.mem").write_text("\n".join(expected) + "\n")

    connections = []
    for name, (direction, port_width) in ports.items():
        if direction != "input":
            continue
        if name == "scan_in":
            value = "scan_data"
        elif name in shift_clocks:
            value = "scan_clk"
        elif name in ("scan_mode", "scan_en"):
            value = "1'b1"
        else:
            value = f"{port_width}'d0"
        connections.append(f"        .{name} ({value})")
    connections.append("        .scan_out (scan_result)")
    half = SCAN_PERIOD_NS / 2
    text = f"""`timescale 1ns/10ps

module scan_shift_tb;

    reg scan_clk;
    reg [{width - 1}:0] scan_data;
    wire [{width - 1}:0] scan_result;
    reg [{width - 1}:0] stimulus [0:{cycles - 1}];
    reg [{width - 1}:0] expected [0:{cycles - 1}];
    integer cycle;
    integer chain;
    integer checked [0:{width - 1}];
    integer mismatches [0:{width - 1}];

    {top} u_dut (
{(","+chr(10)).join(connections)}
    );

    initial begin
        $readmemb("stimulus.mem", stimulus);
        $readmemb("expected.mem", expected);
        for (chain = 0; chain < {width}; chain = chain + 1) begin
            checked[chain] = 0;
            mismatches[chain] = 0;
        end
        scan_clk = 1'b0;
        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
            scan_data = stimulus[cycle];
            #{half};
            scan_clk = 1'b1;
            #{half};
            scan_clk = 1'b0;
            for (chain = 0; chain < {width}; chain = chain + 1) begin
                if (expected[cycle][chain] !== 1'bx) begin
                    checked[chain] = checked[chain] + 1;
                    if (scan_result[chain] !== expected[cycle][chain]) begin
                        if (mismatches[chain] < 5) begin
                            $display("MISMATCH chain %0d shift %0d got %b expected %b", chain, cycle, scan_result[chain], expected[cycle][chain]);
                        end
                        mismatches[chain] = mismatches[chain] + 1;
                    end
                end
            end
            if (cycle % 1000 == 999) begin
                $display("SHIFTED %0d", cycle + 1);
            end
        end
        for (chain = 0; chain < {width}; chain = chain + 1) begin
            $display("CHAIN %0d checked %0d mismatches %0d", chain, checked[chain], mismatches[chain]);
        end
        $display("DONE");
        $finish;
    end

endmodule
"""
    (work / "scan_shift_tb.v").write_text(text)


# Bad input for the check itself

def break_chain(netlist_path, output_path, top, chain, directions, pin):
    ports, instances, aliases = read_netlist(netlist_path, top)
    netlist = Netlist(ports, instances, aliases, directions)
    flops, _, _ = trace_chain(netlist, chain, {})
    victim = flops[len(flops) // 2]
    source = escape(instances[victim][1]["D"]) if pin == "SI" else "1'b0"
    text = Path(netlist_path).read_text()
    match = re.compile(re.escape(escape(victim)) + r"\s*\((.*?)\);", re.S).search(text)
    if match is None:
        raise CheckError(f"cannot find {victim} in {netlist_path}")
    replacement = re.sub(r"\." + pin + r"\((.*?)\)", lambda _: f".{pin}({source})", match.group(0), flags=re.S)
    Path(output_path).write_text(text[:match.start()] + replacement + text[match.end():])
    return victim, source


def escape(net):
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net):
        return net
    return "\\" + net + " "


# Main

def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a placed or final netlist.")
    parser.add_argument("--level", default="rx_port")
    parser.add_argument("--odb", help="database to write the netlist from (default: final, else placed)")
    parser.add_argument("--netlist", help="use this netlist instead of writing one")
    parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                        help="reconnect the SI of the middle flop of CHAIN to its D net, to see the check fail")
    parser.add_argument("--break-enable", type=int, metavar="CHAIN",
                        help="tie the SE of the middle flop of CHAIN low, to see the simulation fail")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build", type=Path, default=ROOT / "build",
                        help="build root that holds the level databases (default build)")
    parser.add_argument("--partition-checks", type=Path, metavar="FOLDER",
                        help="folder of the partitions' own scan results, one PARTITION/chains.json each "
                             "(default BUILD/checks_sim/scan)")
    parser.add_argument("--work", help="work folder (default BUILD/checks_sim/scan/LEVEL)")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    level = args.level
    build = args.build.absolute()
    partition_checks = args.partition_checks.absolute() if args.partition_checks else build / "checks_sim/scan"
    broken = args.break_chain is not None or args.break_enable is not None
    work = Path(args.work) if args.work else build / "checks_sim/scan" / (level + ("_broken" if broken else ""))
    work.mkdir(parents=True, exist_ok=True)
    for tool in ("iverilog", "vvp", "openroad"):
        if shutil.which(tool) is None and not (tool == "openroad" and args.netlist):
            raise CheckError(f"{tool} not found")

    # Write the netlist
    say(f"build root {build}, work folder {work}")
    directions = write_cell_library(work / "cells.v")
    netlist_path = work / f"{level}.v"
    if args.netlist:
        shutil.copyfile(args.netlist, netlist_path)
        say(f"netlist {args.netlist}")
    else:
        results = build / f"{level}/results/asap7/{level}/base"
        odb = Path(args.odb) if args.odb else next((path for path in (results / "6_final.odb", results / "3_place.odb") if path.exists()), None)
        if odb is None or not odb.exists():
            raise CheckError(f"no database for {level} under {results}")
        say(f"writing the netlist of {odb}")
        script = work / "write_netlist.tcl"
        script.write_text(f"read_db {{{odb}}}\nwrite_verilog {{{netlist_path}}}\n")
        run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "3", script], work / "write_netlist.log", work, 600)

    if broken:
        pin = "SI" if args.break_chain is not None else "SE"
        chain = args.break_chain if args.break_chain is not None else args.break_enable
        victim, source = break_chain(netlist_path, work / f"{level}_broken.v", level, chain, directions, pin)
        netlist_path = work / f"{level}_broken.v"
        say(f"bad input: {pin} of {victim} moved to {source.strip()}")

    # Trace the chains
    ports, instances, aliases = read_netlist(netlist_path, level)
    netlist = Netlist(ports, instances, aliases, directions)
    blocks = {cell for cell, _ in instances.values() if cell in SHIFT_CLOCKS}
    partitions = {}
    models = []
    for block in sorted(blocks):
        report = partition_checks / block / "chains.json"
        if not report.exists():
            raise CheckError(f"{level} holds {block}, whose chains are not checked yet ({report} missing)")
        partition = json.loads(report.read_text())
        if partition["result"] != "PASS":
            raise CheckError(f"{block}'s own scan check did not pass")
        partitions[block] = partition["chains"]
        model = work / f"{block}_chains.v"
        write_partition_model(model, block, partition["chains"], SHIFT_CLOCKS[block], port_declarations({name: tuple(value) for name, value in partition["ports"].items()}))
        models.append(model)
        say(f"{block}: chain model from its own check, lengths {[chain['length'] for chain in partition['chains']]}")

    chains = []
    problems = []
    on_chain = {}
    for index in range(chain_count(ports)):
        try:
            flops, length, inversions = trace_chain(netlist, index, partitions)
        except CheckError as error:
            problems.append(str(error))
            say(f"chain {index}: BROKEN: {error}")
            chains.append(None)
            continue
        for flop in flops:
            on_chain.setdefault(flop, []).append(index)
        clock = None
        if flops:
            clock = instances[flops[0]][1].get("CLK")
        chains.append({"length": length, "inversions": inversions, "flops": len(flops), "first": flops[0] if flops else None, "clock_net": clock})
        say(f"chain {index}: {length} stages ({len(flops)} flops here), {inversions} inversions, scan_out {'inverted' if inversions % 2 else 'true'}")
    scan_flops = [name for name, (cell, _) in instances.items() if is_scan_flop(cell)]
    missing = [name for name in scan_flops if name not in on_chain]
    twice = [name for name, found in on_chain.items() if len(found) > 1]
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, e.g. {missing[:3]}")
    if twice:
        problems.append(f"{len(twice)} scan flops on more than one chain")
    say(f"{len(scan_flops)} scan flops in the netlist, {len(on_chain)} on chains")
    if problems:
        raise CheckError("; ".join(problems))

    # Simulate
    streams, cycles = make_patterns(chains, args.seed)
    write_bench(work, level, ports, chains, streams, cycles, SHIFT_CLOCKS.get(level, ["scan_clk"]))
    sources = [work / "cells.v"] + [MACRO_MODELS[cell] for cell in sorted({cell for cell, _ in instances.values()} & set(MACRO_MODELS))]
    sources += models + [netlist_path, work / "scan_shift_tb.v"]
    say(f"shifting {cycles} cycles on scan_clk at {SCAN_PERIOD_NS} ns, walking one, walking zero and random bits")
    run(["iverilog", "-g2012", "-o", work / "scan_shift.vvp", "-s", "scan_shift_tb"] + sources, work / "compile.log", work, 600)
    output = run(["vvp", "-n", work / "scan_shift.vvp"], work / "simulate.log", work, args.timeout)
    if "DONE" not in output:
        raise CheckError("the simulation stopped early, see simulate.log")
    for line in output.splitlines():
        if line.startswith("MISMATCH"):
            say(line)
    failed = False
    results = {}
    for index, checked, mismatches in re.findall(r"CHAIN (\d+) checked (\d+) mismatches (\d+)", output):
        index, checked, mismatches = int(index), int(checked), int(mismatches)
        results[index] = (checked, mismatches)
        say(f"chain {index}: {checked} bits checked at scan_out, {mismatches} wrong")
        if mismatches or checked == 0:
            failed = True
    if len(results) != len(chains):
        raise CheckError("the simulation reported fewer chains than were traced")

    roots = chain_roots(level)
    report = {"level": level, "netlist": str(netlist_path), "result": "FAIL" if failed else "PASS",
              "chains": [{**chain, "checked": results[index][0], "mismatches": results[index][1],
                          "clock": roots.get(index, "scan_clk")}
                         for index, chain in enumerate(chains)],
              "ports": ports}
    if not broken:
        (work / "chains.json").write_text(json.dumps(report, indent=1) + "\n")
    if failed:
        raise CheckError("scan_out differs from the shifted pattern")
    return len(chains)


if __name__ == "__main__":
    try:
        count = main()
    except CheckError as error:
        say(f"error: {error}")
        print("SCAN SHIFT FAIL", flush=True)
        sys.exit(1)
    except Exception as error:
        say(f"crashed: {error!r}")
        print("SCAN SHIFT FAIL", flush=True)
        sys.exit(2)
    print(f"SCAN SHIFT PASS ({count} chains)", flush=True)
