#!/usr/bin/env python3
"""gbx_top_compact floorplan and spare gate check"""

import argparse
import os
import re
import sys

import odb

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402

PORT_MASTER = "rx_port"
BANK_MASTER = "fakeregfile_64x64"
LOGIC_TYPES = ("CORE", "CORE_TIEHIGH", "CORE_TIELOW")
TIE_TYPES = ("CORE_TIEHIGH", "CORE_TIELOW")
ODB_MAGIC = b"EHTABDAN"
WEST_PINS = r"(sync_n|reg_\w+|sysref_\w+|dev_clk|dev_rst_n|cfg_clk|cfg_rst_n)(\[\d+\])?$"

failures = []


class Parser(argparse.ArgumentParser):
    def error(self, message):
        print("FAIL %s" % message)
        sys.exit(1)


def report(ok, message):
    print("%s %s" % ("PASS" if ok else "FAIL", message))
    if not ok:
        failures.append(message)


def examples(items, count=4):
    return " (%s)" % ", ".join(items[:count]) if items else ""


def index_of(name):
    numbers = re.findall(r"\d+", name)
    return int(numbers[-1]) if numbers else None


def centre(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def pin_edge(box, die):
    x, y = centre(box)
    distances = {
        "west": x - die.xMin(),
        "east": die.xMax() - x,
        "south": y - die.yMin(),
        "north": die.yMax() - y,
    }
    return min(distances, key=distances.get), x


def inside(box, area):
    lx, ly, ux, uy = area
    return box.xMin() >= lx and box.xMax() <= ux and box.yMin() >= ly and box.yMax() <= uy


def is_logic(master):
    return master.getType() in LOGIC_TYPES and not re.match(r"(FILLER|DECAP)", master.getName())


def gate_kind(master):
    match = re.match(r"([A-Z0-9]+?)x\d+", master.getName())
    return match.group(1) if match else master.getName()


def signal_pins(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal() or iterm.isOutputSignal()]


def check_die(block, dbu, options):
    print("Checking the die")
    die = block.getDieArea()
    width = die.dx() / dbu
    height = die.dy() / dbu
    area = width * height
    report(area <= options.max_die_area,
           "die %.3f x %.3f um is %.0f um2, at most %.0f um2" % (width, height, area, options.max_die_area))
    given = options.die_area
    if given is None:
        report(False, "die equals DIE_AREA (no DIE_AREA given, pass --die-area or --config)")
        return
    try:
        wanted = [float(value) for value in given.split()]
    except ValueError:
        wanted = []
    if len(wanted) != 4:
        report(False, "die equals DIE_AREA (cannot read '%s')" % given)
        return
    actual = [die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu]
    same = all(abs(a - b) < 0.5 / dbu for a, b in zip(actual, wanted))
    report(same, "die %s equals DIE_AREA %s" % (" ".join("%.3f" % value for value in actual), given))


def check_partitions(block, dbu, options):
    print("Checking the partitions")
    die = block.getDieArea()
    ports = [inst for inst in block.getInsts() if inst.getMaster().getName() == PORT_MASTER]
    names = sorted(inst.getName() for inst in ports)
    wanted = ["u_port_%d" % n for n in range(8)]
    report(names == wanted, "eight %s instances u_port_0 to u_port_7, found %d%s"
           % (PORT_MASTER, len(ports), examples(names, 9) if names != wanted else ""))
    if not ports:
        for rule in ("partitions are R0", "partitions in one row along the south edge",
                     "partitions in lane order west to east", "channels between partitions"):
            report(False, "%s (no partitions)" % rule)
        return None, None
    turned = ["%s %s" % (inst.getName(), inst.getOrient()) for inst in ports if inst.getOrient() != "R0"]
    report(not turned, "partitions are R0%s" % examples(turned))

    levels = sorted({inst.getBBox().yMin() for inst in ports})
    gap = (levels[0] - die.yMin()) / dbu
    report(len(levels) == 1 and gap <= options.south_gap,
           "partitions in one row at one y, %.2f um above the south edge (at most %.2f), rows at %s um"
           % (gap, options.south_gap, " ".join("%.3f" % (level / dbu) for level in levels)))

    ordered = sorted(ports, key=lambda inst: inst.getBBox().xMin())
    order = [index_of(inst.getName()) for inst in ordered]
    report(order == sorted(order), "partitions in lane order west to east (%s)" % " ".join(str(n) for n in order))

    channels = [(right.getBBox().xMin() - left.getBBox().xMax()) / dbu for left, right in zip(ordered, ordered[1:])]
    wide = [width for width in channels if width > options.max_channel or width <= 0]
    report(not wide, "channels between partitions more than 0 and at most %.2f um (%s)"
           % (options.max_channel, " ".join("%.3f" % width for width in channels)))

    core = block.getCoreArea()
    band = (core.xMin(), max(inst.getBBox().yMax() for inst in ports), core.xMax(), core.yMax())
    print("band %.3f %.3f to %.3f %.3f um" % tuple(value / dbu for value in band))
    return ordered, band


def check_banks(block, dbu, band):
    print("Checking the banks")
    banks = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == BANK_MASTER:
            banks[index_of(inst.getName())] = inst
    report(sorted(banks) == list(range(16)), "sixteen %s banks indexed 0 to 15, found %d" % (BANK_MASTER, len(banks)))

    wrong = []
    facing = []
    southward = []
    for n, inst in sorted(banks.items()):
        wanted = "R180" if n % 2 == 0 else "MX"
        if inst.getOrient() != wanted:
            wrong.append("bank %d %s" % (n, inst.getOrient()))
        pins = signal_pins(inst)
        box = inst.getBBox()
        if not pins:
            facing.append("bank %d has no signal pins" % n)
            continue
        pins_x = sum(centre(iterm.getBBox())[0] for iterm in pins) / len(pins)
        east = pins_x > centre(box)[0]
        if east != (n % 2 == 0):
            facing.append("bank %d pins face %s" % (n, "east" if east else "west"))
        reads = [iterm for iterm in pins if iterm.getMTerm().getName().startswith("rdata_out")]
        if not reads or sum(centre(iterm.getBBox())[1] for iterm in reads) / len(reads) <= centre(box)[1]:
            southward.append("bank %d" % n)
    report(bool(banks) and not wrong, "even banks R180, odd banks MX%s" % examples(wrong))
    report(bool(banks) and not southward, "read data pins in the north half of every bank%s" % examples(southward))

    for n in range(0, 16, 2):
        if n not in banks or n + 1 not in banks:
            facing.append("pair %d-%d incomplete" % (n, n + 1))
            continue
        west = banks[n].getBBox()
        east = banks[n + 1].getBBox()
        overlap = min(west.yMax(), east.yMax()) - max(west.yMin(), east.yMin())
        if west.xMax() >= east.xMin() or overlap <= 0:
            facing.append("pair %d-%d not side by side" % (n, n + 1))
            continue
        channel = (west.xMax(), max(west.yMin(), east.yMin()), east.xMin(), min(west.yMax(), east.yMax()))
        for m, other in banks.items():
            box = other.getBBox()
            if m not in (n, n + 1) and box.xMin() < channel[2] and box.xMax() > channel[0] \
                    and box.yMin() < channel[3] and box.yMax() > channel[1]:
                facing.append("bank %d in the channel of pair %d-%d" % (m, n, n + 1))
    report(bool(banks) and not facing, "each pair's pins face a common channel%s" % examples(facing))

    if band is None:
        report(False, "banks inside the band (no partitions to bound it)")
        return
    outside = ["bank %d" % n for n, inst in sorted(banks.items()) if not inside(inst.getBBox(), band)]
    report(bool(banks) and not outside, "banks inside the band%s" % examples(outside))


def check_pins(block, dbu, ports):
    print("Checking the pins")
    die = block.getDieArea()
    rx = {}
    tx = {}
    wrong_side = []
    unknown = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            wrong_side.append("%s unplaced" % name)
            continue
        edge, x = pin_edge(boxes[0], die)
        rx_lane = re.match(r"rx_(?:data|lclk|rst_n)_(\d+)", name)
        tx_lane = re.match(r"tx_data_(\d+)", name)
        if rx_lane:
            want = "south"
            rx.setdefault(int(rx_lane.group(1)), []).append(x)
        elif tx_lane:
            want = "north"
            tx.setdefault(int(tx_lane.group(1)), []).append(x)
        elif name == "tx_frm_clk":
            want = "north"
        elif re.match(WEST_PINS, name):
            want = "west"
        elif name.startswith("scan_"):
            want = "east"
        else:
            unknown.append(name)
            continue
        if edge != want:
            wrong_side.append("%s on %s, wants %s" % (name, edge, want))
    report(not unknown, "every signal pin has a side rule%s" % examples(unknown))
    report(not wrong_side, "RX pins south, TX pins north, west-edge pins west, scan pins east%s" % examples(wrong_side))

    misplaced = []
    if sorted(rx) != list(range(16)):
        misplaced.append("RX lanes %s" % sorted(rx))
    for lane, xs in sorted(rx.items()):
        if ports is None or lane // 2 >= len(ports):
            misplaced.append("lane %d has no partition" % lane)
            continue
        box = ports[lane // 2].getBBox()
        if min(xs) < box.xMin() or max(xs) > box.xMax():
            misplaced.append("lane %d not under %s" % (lane, ports[lane // 2].getName()))
        if lane + 1 in rx and max(xs) >= min(rx[lane + 1]):
            misplaced.append("lane %d not west of lane %d" % (lane, lane + 1))
    report(not misplaced, "RX pins in PHY lane order, lane n under partition n/2%s" % examples(misplaced))

    disordered = []
    if sorted(tx) != list(range(8)):
        disordered.append("TX lanes %s" % sorted(tx))
    for lane, xs in sorted(tx.items()):
        if lane + 1 in tx and max(xs) >= min(tx[lane + 1]):
            disordered.append("lane %d not west of lane %d" % (lane, lane + 1))
    report(not disordered, "TX pins in lane order west to east%s" % examples(disordered))


def check_layers(block, tech, options):
    print("Checking the routing layers")
    top = check_floorplan.layer_number(options.top_layer)
    if top is None:
        report(False, "top layer '%s' is a routing layer name" % options.top_layer)
        return

    def level(layer):
        if layer is None:
            return None
        if layer.getType() == "ROUTING":
            return layer.getRoutingLevel()
        upper = layer.getUpperLayer()
        return upper.getRoutingLevel() if upper is not None else None

    above = []
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                number = level(box.getTechLayer())
                if number is None or number > top:
                    above.append("pin %s" % bterm.getName())
    special = 0
    wires = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                special += 1
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    number = level(via.getTopLayer()) if via is not None else None
                else:
                    number = level(box.getTechLayer())
                if number is None or number > top:
                    above.append("special wire of %s" % net.getName())
                    break
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            wires += 1
            number = level(decoder.getLayer())
            if number is None or number > top:
                above.append("wire of %s" % net.getName())
                break
    print("%d special shapes and %d wire steps read" % (special, wires))
    report(not above, "no pin or wire above %s%s" % (options.top_layer, examples(above)))

    found = []
    stored = block.getMaxRoutingLayer()
    if stored > 0:
        layer = tech.findRoutingLayer(stored)
        found.append(("database", layer.getName() if layer is not None else "level %d" % stored))
    if options.max_layer:
        found.append(("caller", options.max_layer))
    if not found:
        report(False, "max routing layer at most %s (neither the database nor --max-layer gives one)" % options.top_layer)
        return
    high = [(source, name) for source, name in found if check_floorplan.layer_number(name) is None or check_floorplan.layer_number(name) > top]
    report(not high, "max routing layer at most %s (%s)" % (options.top_layer, ", ".join("%s %s" % item for item in found)))


def check_spares(block, dbu, band, options):
    print("Checking the spare gates")
    spares = []
    ties = []
    logic = 0
    for inst in block.getInsts():
        name = inst.getName()
        if name.startswith("spare_tie_"):
            ties.append(inst)
        elif name.startswith("spare_"):
            spares.append(inst)
        elif is_logic(inst.getMaster()):
            logic += 1
    share = 100.0 * len(spares) / logic if logic else 0.0
    report(logic > 0 and options.spare_min <= share <= options.spare_max,
           "%d spare gates and %d tie cells for %d standard cells, %.2f%% (%.2f%% to %.2f%%)"
           % (len(spares), len(ties), logic, share, options.spare_min, options.spare_max))

    kinds = {}
    storage = []
    for inst in spares:
        master = inst.getMaster()
        kinds[gate_kind(master)] = kinds.get(gate_kind(master), 0) + 1
        if master.isSequential() or not is_logic(master) or master.getType() in TIE_TYPES:
            storage.append("%s %s" % (inst.getName(), master.getName()))
    print("kinds: %s" % " ".join("%s %d" % item for item in sorted(kinds.items())))
    report(len(kinds) >= options.spare_kinds and not storage,
           "%d kinds of combinational spare, at least %d%s" % (len(kinds), options.spare_kinds, examples(storage)))

    loose = []
    tie_nets = set()
    for inst in spares:
        for iterm in inst.getITerms():
            if not iterm.isInputSignal():
                continue
            net = iterm.getNet()
            drivers = [term for term in net.getITerms() if term.isOutputSignal()] if net is not None else []
            tied = len(drivers) == 1 and drivers[0].getInst().getMaster().getType() in TIE_TYPES
            if tied:
                tie_nets.add(net)
            else:
                loose.append("%s/%s" % (inst.getName(), iterm.getMTerm().getName()))
    report(bool(spares) and not loose, "every spare input on a tie net%s" % examples(loose))

    free = [inst.getName() for inst in spares + ties if not inst.isDoNotTouch()]
    free += [net.getName() for net in tie_nets if not net.isDoNotTouch()]
    report(bool(spares) and not free, "dont_touch on %d spares, %d tie cells and %d tie nets%s"
           % (len(spares), len(ties), len(tie_nets), examples(free)))

    if band is None:
        report(False, "spares inside the band (no partitions to bound it)")
        return
    outside = [inst.getName() for inst in spares + ties if not inst.isPlaced() or not inside(inst.getBBox(), band)]
    report(bool(spares) and not outside, "spares and tie cells placed inside the band%s" % examples(outside))


def main():
    parser = Parser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", help="settings file that gives DIE_AREA and MAX_ROUTING_LAYER as values")
    parser.add_argument("--die-area", help="DIE_AREA of the derivative, four numbers in um")
    parser.add_argument("--max-die-area", type=float, default=56000.0)
    parser.add_argument("--max-channel", type=float, default=12.0)
    parser.add_argument("--south-gap", type=float, default=10.0)
    parser.add_argument("--top-layer", default="M7")
    parser.add_argument("--max-layer", help="MAX_ROUTING_LAYER of the flow")
    # The spares are 1% of the cells at global placement, and the tree and the
    # hold repairs add some 4,000 cells after them
    parser.add_argument("--spare-min", type=float, default=0.75)
    parser.add_argument("--spare-max", type=float, default=1.5)
    parser.add_argument("--spare-kinds", type=int, default=8)
    parser.add_argument("--scan-config", default="flow/gbx_top/config.mk",
                        help="settings file that gives SCAN_CHAINS")
    options = parser.parse_args()

    print("Reading %s" % options.odb)
    if options.config:
        if not os.path.exists(options.config):
            print("FAIL %s not found" % options.config)
            return 1
        settings = check_floorplan.read_settings(options.config)
        if options.die_area is None and re.match(r"[\d.\s]+$", settings.get("DIE_AREA", "")):
            options.die_area = settings["DIE_AREA"]
        if options.max_layer is None and check_floorplan.layer_number(settings.get("MAX_ROUTING_LAYER")):
            options.max_layer = settings["MAX_ROUTING_LAYER"]
    if not os.path.exists(options.odb):
        print("FAIL %s not found" % options.odb)
        return 1

    # Test the header first, since odb aborts the whole process on a file that isn't a database
    with open(options.odb, "rb") as handle:
        if handle.read(len(ODB_MAGIC)) != ODB_MAGIC:
            print("FAIL %s is not an OpenDB database" % options.odb)
            return 1
    db = odb.dbDatabase.create()
    db = odb.read_db(db, options.odb)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        print("FAIL cannot read %s" % options.odb)
        return 1
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = tech.getDbUnitsPerMicron()

    check_die(block, dbu, options)
    ports, band = check_partitions(block, dbu, options)
    check_banks(block, dbu, band)
    check_pins(block, dbu, ports)
    check_layers(block, tech, options)
    check_spares(block, dbu, band, options)

    # Hold the top's own chains to the scan rules of the partition's check
    if not os.path.exists(options.scan_config):
        report(False, "%s not found" % options.scan_config)
    else:
        check_floorplan.check_chains(check_floorplan.read_settings(options.scan_config), block)
        failures.extend(check_floorplan.failures)

    if failures:
        print("check_compact: %d failed" % len(failures))
        return 1
    print("check_compact: all passed")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print("FAIL check_compact stopped: %s: %s" % (type(error).__name__, error))
        status = 1
    sys.exit(status)
