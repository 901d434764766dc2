#!/usr/bin/env python3
# Partition exceptions for the flat top

import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PARTITION = "rx_port"
TOP = "gbx_top"
MODES = ("func", "shift")
COMMAND = "python3 scripts/flat_constraints.py"

EXCEPTIONS = ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path")
# Partition commands that the top's own constraints or the flat netlist replace
REPLACED = ("create_clock", "set_input_delay", "set_output_delay", "set_driving_cell", "set_load",
            "source", "set", "if", "}", "} else {")
OBJECT_OPTIONS = ("-from", "-to", "-through")
VALUE_COMMANDS = ("set_max_delay", "set_min_delay", "set_multicycle_path")


class GeneratorError(Exception):
    pass


def say(text):
    print(f"flat_constraints: {text}", flush=True)


# Tcl words of one command, with braces and brackets kept whole
def split_words(text):
    words = []
    word = ""
    depth = 0
    for char in text:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        if char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if depth != 0:
        raise GeneratorError(f"unbalanced brackets in: {text}")
    if word:
        words.append(word)
    return words


def strip_braces(word):
    if word.startswith("{") and word.endswith("}"):
        return word[1:-1]
    return word


# Object query such as [get_ports {a b*}], as (command, names)
def parse_query(word):
    match = re.fullmatch(r"\[(get_\w+)\s+(.+)\]", word.strip())
    if not match:
        raise GeneratorError(f"not an object query: {word}")
    command, argument = match.groups()
    names = strip_braces(argument.strip()).split()
    if any(name.startswith("-") for name in names):
        raise GeneratorError(f"query options are not handled: {word}")
    return command, names


# Commands of a file, each with its line number and the comment block above it
def read_commands(path):
    commands = []
    comments = []
    pending = ""
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if pending:
            text = pending + " " + text
            pending = ""
        if text.endswith("\\"):
            pending = text[:-1]
            continue
        if not text:
            comments = []
        elif text.startswith("#"):
            comments.append(text.lstrip("#").strip())
        else:
            commands.append((number, text, comments))
            comments = []
    return commands


# Reason of an exception: the comment above it, without a leading group label
def reason_of(comments):
    lines = list(comments)
    if len(lines) > 1 and not lines[0].endswith("."):
        lines = lines[1:]
    return " ".join(lines).strip()


# Ports of a module, with their direction and whether they are buses
def module_ports(path, module):
    text = path.read_text()
    match = re.search(rf"\bmodule\s+{module}\b.*?\((.*?)\);", text, re.S)
    if not match:
        raise GeneratorError(f"module {module} not found in {path}")
    ports = {}
    for line in match.group(1).splitlines():
        line = line.split("//")[0]
        found = re.match(r"\s*(input|output|inout)\s+(?:logic|wire)?\s*(\[[^\]]+\])?\s*(\w+)", line)
        if found:
            direction, width, name = found.groups()
            ports[name] = {"direction": direction, "bus": width is not None}
    return ports


# Partition instances of the top and the top net on each of their ports
def partition_instances(path):
    text = path.read_text()
    instances = {}
    for match in re.finditer(rf"\b{PARTITION}\s+(\w+)\s*\((.*?)\);", text, re.S):
        name, body = match.groups()
        instances[name] = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))
    if not instances:
        raise GeneratorError(f"no {PARTITION} instance in {path}")
    return instances


# Every connection of a top net to an instance port
def net_users(path):
    text = path.read_text()
    users = {}
    for match in re.finditer(r"^\s*(\w+)(?:\s*#\s*\(.*?\))?\s+(\w+)\s*\((.*?)\);", text, re.S | re.M):
        module, instance, body = match.groups()
        if module in ("module", "assign"):
            continue
        for port, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            users.setdefault(net, []).append((instance, port))
    return users


# Lines of a top SDC with each simple for loop unrolled
def unrolled_lines(path):
    lines = path.read_text().splitlines()
    result = []
    index = 0
    while index < len(lines):
        header = re.match(r"\s*for\s+\{set\s+(\w+)\s+(\d+)\}\s+\{\$(\w+)\s*<\s*(\d+)\}\s+\{incr\s+(\w+)\}\s+\{\s*$",
                          lines[index])
        if not header:
            result.append(lines[index])
            index += 1
            continue
        variable, first, _, last, _ = header.groups()
        depth = 1
        body = []
        index += 1
        while index < len(lines) and depth > 0:
            depth += lines[index].count("{") - lines[index].count("}")
            if depth > 0:
                body.append(lines[index])
            index += 1
        for value in range(int(first), int(last)):
            for line in body:
                line = line.replace("${" + variable + "}", str(value))
                result.append(re.sub(rf"\${variable}\b", str(value), line))
    return result


# Clocks of the top in one mode, each with the query of its source
def top_clocks(path):
    variables = {}
    clocks = {}
    for line in unrolled_lines(path):
        text = line.strip()
        assignment = re.match(r"set\s+(\w+)\s+(\[get_\w+\s+[^\]]+\])$", text)
        if assignment:
            # Keep only the queries that can name a clock source
            try:
                variables[assignment.group(1)] = parse_query(assignment.group(2))
            except GeneratorError:
                variables[assignment.group(1)] = None
            continue
        if not re.match(r"create_(generated_)?clock\b", text):
            continue
        words = split_words(text)
        name = words[words.index("-name") + 1]
        target = words[-1]
        if target.startswith("$"):
            query = variables.get(target[1:])
            if query is None:
                raise GeneratorError(f"clock {name}: variable {target} is not set to a query that is handled in {path}")
        else:
            query = parse_query(target)
        clocks[name] = query
    return clocks


# Top clocks that reach a partition port from the top net on it
def clocks_on_net(net, clocks, users):
    found = set()
    for name, (command, objects) in clocks.items():
        if command == "get_ports" and any(fnmatch.fnmatchcase(net, pattern) for pattern in objects):
            found.add(name)
        if command == "get_pins" and name == net:
            drivers = {instance for instance, _ in users.get(net, []) if not instance.startswith("u_port_")}
            if any(pin.split("/")[0] in drivers for pin in objects):
                found.add(name)
    return found


# Partition clocks mapped to top clocks, and the top nets they come by, per instance
def clock_map(partition_sdc, top_sdc, instances, users):
    top = top_clocks(top_sdc)
    sources = {}
    for _, text, _ in read_commands(partition_sdc):
        if text.startswith("create_clock"):
            words = split_words(text)
            name = words[words.index("-name") + 1]
            command, ports = parse_query(words[-1])
            if command != "get_ports":
                raise GeneratorError(f"{partition_sdc.name}: clock {name} is not on a port")
            sources[name] = ports
    mapping = {}
    nets = {}
    for instance, connections in instances.items():
        mapping[instance] = {}
        nets[instance] = {}
        for name, ports in sources.items():
            found = set()
            nets[instance][name] = set()
            for port in ports:
                net = connections.get(port)
                if net is None:
                    raise GeneratorError(f"{instance}: clock port {port} is not connected in {TOP}.sv")
                on_net = clocks_on_net(net, top, users)
                if on_net:
                    nets[instance][name].add(net)
                found |= on_net
            if len(found) != 1:
                raise GeneratorError(f"{instance}: clock {name} maps to {sorted(found) or 'no clock'} "
                                     f"of {top_sdc.name}")
            mapping[instance][name] = found.pop()
    return mapping, nets


# A partition clock whose top nets reach this instance alone
def private_clock(name, instance, nets, users):
    return all({user for user, _ in users.get(net, [])} == {instance} for net in nets[instance][name])


# Case analysis of the partition must come from the top's own on the same net
def check_case(words, instance, connections, top_sdc):
    value = words[1]
    command, ports = parse_query(words[2])
    for port in ports:
        net = connections.get(port)
        pattern = rf"set_case_analysis\s+{value}\s+\[get_ports\s+{re.escape(net or '')}\]"
        if net is None or not re.search(pattern, top_sdc.read_text()):
            raise GeneratorError(f"{instance}: case analysis {value} on {port} is not set by {top_sdc.name}")


# Leaf pins inside an instance on the nets of partition ports, as a variable name and its query
def leaf_pins(instance, names, ports, side):
    nets = []
    matched = []
    for pattern in names:
        found = [name for name in ports if fnmatch.fnmatchcase(name, pattern)]
        if not found:
            raise GeneratorError(f"port pattern {pattern} matches no {PARTITION} port")
        if any(ports[name]["direction"] != side for name in found):
            raise GeneratorError(f"port pattern {pattern} matches a port that is not an {side}")
        matched += found
        for name in found:
            nets.append(f"{instance}/{name}[*]" if ports[name]["bus"] else f"{instance}/{name}")
    stem = os.path.commonprefix(matched).rstrip("_") or matched[0]
    variable = f"{stem}_{'loads' if side == 'input' else 'drivers'}"
    query = f"[get_pins -of_objects [get_nets {{{' '.join(nets)}}}] -filter \"direction == {side}\"]"
    return variable, query


# One exception re-rooted under one instance
def reroot(words, instance, clocks, ports, nets, users, variables):
    options = []
    objects = {"-from": [], "-through": [], "-to": []}
    value = None
    index = 1
    while index < len(words):
        word = words[index]
        if word in OBJECT_OPTIONS:
            objects[word].append(parse_query(words[index + 1]))
            index += 2
            continue
        if word.startswith("-") and not re.fullmatch(r"-?[\d.]+", word):
            if word.startswith(("-rise", "-fall")) and word not in ("-rise", "-fall"):
                raise GeneratorError(f"option {word} is not handled")
            options.append(word)
        elif value is None and words[0] in VALUE_COMMANDS:
            value = word
        else:
            raise GeneratorError(f"unexpected word {word}")
        index += 1
    if not any(objects.values()):
        raise GeneratorError("blanket exception")

    # Clocks map to the top's clocks, ports to leaf pins on their nets
    parts = {"-from": [], "-through": [], "-to": []}
    through_first = []
    through_last = []
    shared = True
    for option, queries in objects.items():
        for command, names in queries:
            if command == "get_clocks":
                top = []
                for name in names:
                    if name not in clocks:
                        raise GeneratorError(f"clock {name} is not defined in the mode")
                    top.append(clocks[name])
                    shared = shared and not private_clock(name, instance, nets, users)
                parts[option].append(f"[get_clocks {{{' '.join(top)}}}]" if len(top) > 1
                                     else f"[get_clocks {top[0]}]")
            elif command == "get_ports":
                side = {"-from": "input", "-to": "output"}.get(option)
                if side is None:
                    raise GeneratorError("-through a port is not handled")
                variable, query = leaf_pins(instance, names, ports, side)
                if variables.setdefault(variable, query) != query:
                    raise GeneratorError(f"two port sets would be named {variable}")
                (through_first if option == "-from" else through_last).append(f"${variable}")
                shared = False
            else:
                raise GeneratorError(f"{command} is not handled; name the partition's ports or clocks")
    if shared:
        raise GeneratorError("the exception names only clocks that other instances share, so it can't be "
                             f"kept inside {instance}")

    command = [words[0]] + options
    command += [f"-from {part}" for part in parts["-from"]]
    command += [f"-through {part}" for part in through_first + parts["-through"] + through_last]
    command += [f"-to {part}" for part in parts["-to"]]
    if value is not None:
        command.append(value)
    return " ".join(command)


# Clock uncertainties of a file: [(kind, clock patterns, value)]
def uncertainties(lines):
    found = []
    for line in lines:
        match = re.match(r"\s*set_clock_uncertainty\s+-(setup|hold)\s+([\d.]+)\s+(\[get_clocks\s+.+\])\s*$", line)
        if match:
            kind, value, query = match.groups()
            found.append((kind, parse_query(query)[1], float(value)))
    return found


# Uncertainty of a clock, from the last setting that names it
def uncertainty(settings, kind, clock):
    value = None
    for setting_kind, patterns, setting in settings:
        if setting_kind == kind and any(fnmatch.fnmatchcase(clock, pattern) for pattern in patterns):
            value = setting
    return value


# The top's uncertainty on a mapped clock must cover the partition's own
def check_uncertainty(partition_sdc, top_sdc, mapping):
    inner = uncertainties(partition_sdc.read_text().splitlines())
    outer = uncertainties(unrolled_lines(top_sdc))
    for instance, clocks in mapping.items():
        for name, top in clocks.items():
            for kind in ("setup", "hold"):
                own = uncertainty(inner, kind, name)
                given = uncertainty(outer, kind, top)
                if own is not None and (given is None or given < own):
                    raise GeneratorError(f"{instance}: {kind} uncertainty of {top} in {top_sdc.name} is {given}, "
                                         f"below {own} on {name} in {partition_sdc.name}")


def by_index(name):
    return int(name.rsplit("_", 1)[1])


def generate(mode, output_dir):
    partition_sdc = ROOT / "constraints" / f"{PARTITION}.{mode}.sdc"
    top_sdc = ROOT / "constraints" / f"{TOP}.{mode}.sdc"
    top_rtl = ROOT / "rtl" / TOP / f"{TOP}.sv"
    partition_rtl = ROOT / "rtl" / PARTITION / f"{PARTITION}.sv"

    # Map the partition's clocks onto the top's
    ports = module_ports(partition_rtl, PARTITION)
    instances = partition_instances(top_rtl)
    users = net_users(top_rtl)
    mapping, nets = clock_map(partition_sdc, top_sdc, instances, users)
    check_uncertainty(partition_sdc, top_sdc, mapping)
    say(f"{mode}: {len(instances)} instances of {PARTITION}")
    for instance in sorted(mapping, key=by_index):
        say(f"{mode}: {instance} " + ", ".join(f"{inner} is {top}" for inner, top in mapping[instance].items()))

    # Carry the derates that the top lacks
    top_lines = {" ".join(line.split()) for line in top_sdc.read_text().splitlines()}
    derates = []
    commands = read_commands(partition_sdc)
    for number, text, comments in commands:
        if not text.startswith("set_timing_derate") or " ".join(text.split()) in top_lines:
            continue
        if "[get_lib_cells" not in text:
            raise GeneratorError(f"{partition_sdc.name} line {number}: {top_sdc.name} lacks the derate {text}")
        reason = reason_of(comments)
        if reason:
            derates.append(f"# {reason}")
        derates.append(text)

    # Re-root every exception under each instance
    blocks = []
    carried = 0
    for instance in sorted(instances, key=by_index):
        clocks = mapping[instance]
        summary = ", ".join(f"{inner} is {top}" for inner, top in clocks.items() if inner != top)
        lines = [f"# {instance}" + (f" ({summary})" if summary else "")]
        variables = {}
        for number, text, comments in commands:
            first = text.split()[0]
            if first in REPLACED or first in ("set_timing_derate", "set_clock_uncertainty"):
                continue
            try:
                words = split_words(text)
                if first == "set_case_analysis":
                    check_case(words, instance, instances[instance], top_sdc)
                    continue
                if first not in EXCEPTIONS:
                    raise GeneratorError(f"{first} can't be carried into the flat netlist")
                reason = reason_of(comments)
                if not reason:
                    raise GeneratorError("no written reason above the exception")
                known = set(variables)
                command = reroot(words, instance, clocks, ports, nets, users, variables)
                for variable in variables:
                    if variable not in known:
                        lines.append(f"set {variable} {variables[variable]}")
                lines.append(f"# {reason}")
                lines.append(command)
                carried += 1
            except GeneratorError as error:
                raise GeneratorError(f"{partition_sdc.name} line {number}: {error}") from None
        blocks.append("\n".join(lines))

    # Write the file
    output = output_dir / f"{PARTITION}.{mode}.sdc"
    header = (f"# Generated by {COMMAND} from {partition_sdc.name}, {top_sdc.name} and {top_rtl.name}. "
              "Do not edit.\n")
    title = f"\n# {PARTITION} constraints in the flat {TOP}, {mode} mode\n"
    note = ("# Read after the top's SDC. Each partition exception is repeated for every instance, with the\n"
            "# partition's clocks named by the top clocks that drive them and its ports by the leaf pins on\n"
            "# their nets.\n\n")
    sections = []
    if derates:
        sections.append("# Derates\n" + "\n".join(derates))
    sections += blocks
    output.write_text(header + title + note + "\n\n".join(sections) + "\n")
    say(f"{mode}: wrote {carried} exceptions and {len([line for line in derates if not line.startswith('#')])} "
        f"derates to {output}")
    return output


def main():
    parser = argparse.ArgumentParser(description=f"{PARTITION} exceptions for the flat {TOP}")
    parser.add_argument("--out", type=Path, default=ROOT / "constraints" / "flat", help="output folder")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    try:
        for mode in arguments.modes:
            generate(mode, arguments.out.resolve())
    except (GeneratorError, OSError) as error:
        print(f"FAIL flat_constraints: {error}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
