#!/usr/bin/env python3
"""Floorplan and scan check of a placed level"""

import argparse
import os
import re
import sys

import odb

ALLOWED_ORIENTATIONS = ("R0", "MY")
KEEPOUT_UM = 1.0
# The routed target is 54%. The clock tree, hold buffers and repair still add
# area after placement, so the placed figure must stay below it.
PLACED_UTILIZATION_BOUND = 54.0
ROUTING_LAYERS = ("M2", "M6")
SUPPLY_LAYER = "M6"

failures = []


def report(ok, message):
    print("%s %s" % ("pass" if ok else "FAIL", message))
    if not ok:
        failures.append(message)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match and not line.lstrip().startswith("#"):
                settings[match.group(1)] = match.group(2)
    return settings


def layer_number(name):
    match = re.match(r"M(\d+)$", name or "")
    return int(match.group(1)) if match else None


def pin_edge(box, die):
    centre_x = (box.xMin() + box.xMax()) / 2
    centre_y = (box.yMin() + box.yMax()) / 2
    distances = {
        "west": centre_x - die.xMin(),
        "east": die.xMax() - centre_x,
        "south": centre_y - die.yMin(),
        "north": die.yMax() - centre_y,
    }
    return min(distances, key=distances.get), centre_x, centre_y


def expected_edge(name, die_middle, x):
    if name.startswith("scan_"):
        return "east", True
    lane = re.match(r"rx_(?:data|lclk|rst_n)_(\d)", name)
    if lane:
        west = lane.group(1) == "0"
        return "south", (x < die_middle) == west
    lane = re.match(r"lane_data_(\d)", name)
    if lane:
        west = lane.group(1) == "0"
        return "north", (x < die_middle) == west
    return "north", True


def net_driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_storage(master):
    return master.isBlock() or re.match(r"(DFF|SDF|DHL|DLL)", master.getName())


def clock_roots(net, roots, depth=0):
    if net is None or depth > 64:
        return set()
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return {bterm.getName()} & roots
    driver = net_driver(net)
    if driver is None:
        return set()
    inst = driver.getInst()
    pin = "%s/%s" % (inst.getName(), driver.getMTerm().getName())
    if pin in roots:
        return {pin}
    if is_storage(inst.getMaster()):
        return set()
    if inst.getMaster().getName().startswith("ICG"):
        inputs = [inst.findITerm("CLK")]
    else:
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    found = set()
    for iterm in inputs:
        found |= clock_roots(iterm.getNet(), roots, depth + 1)
    return found


# Buffers and the hold repair's delay cells, which a chain passes through after the tree
BUFFERS = ("BUF", "HB")


def through_buffers_to_load(net):
    """Yield the non-buffer loads of a net, looking through buffers"""
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith(BUFFERS):
            output = inst.getFirstOutput()
            if output is not None and output.getNet() is not None:
                yield from through_buffers_to_load(output.getNet())
        else:
            yield iterm


def reaches_port(net, port_name):
    for bterm in net.getBTerms():
        if bterm.getName() == port_name:
            return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and inst.getMaster().getName().startswith(BUFFERS):
            output = inst.getFirstOutput()
            if output is not None and output.getNet() is not None and reaches_port(output.getNet(), port_name):
                return True
    return False


def check_layers(settings, block, tech):
    print("Checking routing layers")
    low, high = ROUTING_LAYERS
    report(settings.get("MIN_ROUTING_LAYER") == low, "MIN_ROUTING_LAYER is %s (%s)" % (low, settings.get("MIN_ROUTING_LAYER")))
    report(settings.get("MAX_ROUTING_LAYER") == high, "MAX_ROUTING_LAYER is %s (%s)" % (high, settings.get("MAX_ROUTING_LAYER")))
    top = layer_number(high)
    above = []
    supply_layers = set()
    for bterm in block.getBTerms():
        supply = bterm.getSigType() in ("POWER", "GROUND")
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                if supply:
                    supply_layers.add(layer)
                number = layer_number(layer)
                if number is None or number > top:
                    above.append("%s on %s" % (bterm.getName(), layer))
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING":
                    number = layer_number(layer.getName())
                    if number is None or number > top:
                        above.append("%s strap on %s" % (net.getName(), layer.getName()))
    report(not above, "no pin or strap above %s %s" % (high, above[:5]))
    report(supply_layers == {SUPPLY_LAYER}, "supply pins on %s only (%s)" % (SUPPLY_LAYER, sorted(supply_layers)))


def check_utilization(block, dbu):
    print("Checking utilization")
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macro_area += area
        else:
            cell_area += area
    utilization = 100.0 * (cell_area + macro_area) / core_area
    print("core %.1f um2, cells %.1f um2, macros %.1f um2, utilization %.1f%%" % (core_area, cell_area, macro_area, utilization))
    report(utilization <= PLACED_UTILIZATION_BOUND,
           "placed utilization %.1f%% is at most %.1f%%" % (utilization, PLACED_UTILIZATION_BOUND))


def check_macros(block, dbu):
    print("Checking macros")
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    margin = int(KEEPOUT_UM * dbu)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    report(len(macros) > 0, "%d macros found" % len(macros))
    for inst in macros:
        name = inst.getName()
        orientation = inst.getOrient()
        report(orientation in ALLOWED_ORIENTATIONS, "%s is %s" % (name, orientation))
        report(inst.isFixed(), "%s is fixed (%s)" % (name, inst.getPlacementStatus()))

        # Pins must face the die centre line
        box = inst.getBBox()
        pin_x = [(iterm.getBBox().xMin() + iterm.getBBox().xMax()) / 2
                 for iterm in inst.getITerms() if iterm.isInputSignal() or iterm.isOutputSignal()]
        pins_centre = sum(pin_x) / max(len(pin_x), 1)
        macro_centre = (box.xMin() + box.xMax()) / 2
        facing = (pins_centre > macro_centre) == (macro_centre < middle)
        report(facing, "%s pins face the centre" % name)

        # Nothing within the keep-out
        grown = odb.Rect(box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
        intruders = []
        for other in block.getInsts():
            if other.getMaster().isBlock() or not other.isPlaced():
                continue
            bbox = other.getBBox()
            if bbox.xMax() > grown.xMin() and bbox.xMin() < grown.xMax() and bbox.yMax() > grown.yMin() and bbox.yMin() < grown.yMax():
                intruders.append(other.getName())
        report(not intruders, "%s keeps %.2f um clear %s" % (name, KEEPOUT_UM, intruders[:3]))
        blocked = False
        for blockage in block.getBlockages():
            area = blockage.getBBox()
            if area.xMin() <= grown.xMin() and area.yMin() <= grown.yMin() and area.xMax() >= grown.xMax() and area.yMax() >= grown.yMax():
                blocked = True
        report(blocked, "%s has a placement keep-out" % name)


def check_pins(block, dbu):
    print("Checking pin sides")
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    wrong = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            wrong.append("%s unplaced" % bterm.getName())
            continue
        edge, x, _ = pin_edge(boxes[0], die)
        want, in_half = expected_edge(bterm.getName(), middle, x)
        count += 1
        if edge != want or not in_half:
            wrong.append("%s on %s at x %.2f" % (bterm.getName(), edge, x / dbu))
    report(count > 0 and not wrong, "%d signal pins on their edges %s" % (count, wrong[:5]))


def check_chains(settings, block):
    print("Checking scan chains")
    chains = settings.get("SCAN_CHAINS", "").split()
    report(len(chains) >= 2 and len(chains) % 2 == 0, "SCAN_CHAINS lists chains (%s)" % " ".join(chains))
    pairs = list(zip(chains[0::2], chains[1::2]))
    roots = {root for _, root in pairs}
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"DFF", inst.getMaster().getName()) and not inst.getMaster().getName().startswith("DFFASRHQN")]
    asynchronous = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFASRHQN")]
    report(not plain, "every synchronous flop is a scan flop %s" % plain[:3])
    print("%d scan flops, %d asynchronous reset synchronizer flops" % (len(scan_flops), len(asynchronous)))
    stitched = set()
    root_cache = {}
    for index, root in pairs:
        scan_in = block.findBTerm("scan_in[%s]" % index)
        scan_out = "scan_out[%s]" % index
        if scan_in is None or scan_in.getNet() is None:
            report(False, "chain %s has its scan_in" % index)
            continue
        net = scan_in.getNet()
        length = 0
        other_domain = []
        last = None
        seen = set()
        while True:
            loads = [iterm for iterm in through_buffers_to_load(net)
                     if iterm.getMTerm().getName() == "SI" and iterm.getInst().getMaster().getName().startswith("SDFH")]
            if len(loads) != 1:
                break
            inst = loads[0].getInst()
            if inst.getName() in seen:
                break
            seen.add(inst.getName())
            length += 1
            last = inst
            clock_net = inst.findITerm("CLK").getNet()
            key = clock_net.getName()
            if key not in root_cache:
                root_cache[key] = clock_roots(clock_net, roots)
            if root_cache[key] != {root}:
                other_domain.append(inst.getName())
            net = inst.findITerm("QN").getNet()
            if net is None:
                break
        stitched |= seen
        ends = net is not None and reaches_port(net, scan_out)
        report(length > 0 and ends, "chain %s (%s) runs from scan_in to %s through %d flops" % (index, root, scan_out, length))
        report(not other_domain, "chain %s stays on %s %s" % (index, root, other_domain[:3]))
        ends_on_first_stage = last is not None and "sync_stage1_q" in last.getName()
        report(not ends_on_first_stage, "chain %s does not end on a synchronizer first stage" % index)
    missing = sorted(scan_flops - stitched)
    report(not missing, "every scan flop is on a chain (%d left out) %s" % (len(missing), missing[:3]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    arguments = parser.parse_args()

    print("Reading %s and %s" % (arguments.config, arguments.odb))
    for path in (arguments.config, arguments.odb):
        if not os.path.exists(path):
            print("FAIL %s not found" % path)
            return 1
    settings = read_settings(arguments.config)
    db = odb.dbDatabase.create()
    db = odb.read_db(db, arguments.odb)
    if db is None or db.getChip() is None:
        print("FAIL cannot read %s" % arguments.odb)
        return 1
    block = db.getChip().getBlock()
    dbu = db.getTech().getDbUnitsPerMicron()

    check_layers(settings, block, db.getTech())
    check_utilization(block, dbu)
    check_macros(block, dbu)
    check_pins(block, dbu)
    check_chains(settings, block)

    if failures:
        print("check_floorplan: %d failed" % len(failures))
        return 1
    print("check_floorplan: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
