# GCell usage by band at global route

import os
import sys
from collections import defaultdict

import odb


def fail(message):
    print("FAIL gcell_usage: %s" % message)
    sys.exit(1)


for name in ("ODB", "TABLE", "ADJUSTMENT"):
    if name not in os.environ:
        fail("set %s" % name)
if not os.path.exists(os.environ["ODB"]):
    fail("%s not found" % os.environ["ODB"])
adjustment = float(os.environ["ADJUSTMENT"])

# Read the database
print("gcell_usage: reading %s" % os.environ["ODB"])
database = odb.dbDatabase.create()
odb.read_db(database, os.environ["ODB"])
block = database.getChip().getBlock()
tech = database.getTech()
micron = float(block.getDbUnitsPerMicron())

# Find the bands between the partitions, the banks and the core's top
port_top = None
bank_bottom = None
bank_top = None
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    box = inst.getBBox()
    if master.getName() == "rx_port":
        port_top = max(port_top or box.yMax(), box.yMax())
    else:
        bank_bottom = min(bank_bottom or box.yMin(), box.yMin())
        bank_top = max(bank_top or box.yMax(), box.yMax())
if port_top is None or bank_bottom is None:
    fail("no partitions or no banks in the database")
core_top = block.getCoreArea().yMax()
bands = [
    ("gearbox_in strip", port_top, bank_bottom),
    ("bank row", bank_bottom, bank_top),
    ("north band", bank_top, core_top),
]

# Take the GCell size and each routing layer's tracks
grid = block.getGCellGrid()
if grid is None:
    fail("no GCell grid, so the database was not globally routed")
xs = grid.getGridX()
ys = grid.getGridY()
if len(xs) < 2 or len(ys) < 2:
    fail("GCell grid of %d x %d lines" % (len(xs), len(ys)))
step = xs[1] - xs[0]
layers = {}
for layer in tech.getLayers():
    if layer.getType() != "ROUTING":
        continue
    tracks = block.findTrackGrid(layer)
    if tracks is None:
        continue
    horizontal = layer.getDirection() == "HORIZONTAL"
    pitch = layer.getPitchY() if horizontal else layer.getPitchX()
    if pitch <= 0:
        continue
    layers[layer.getName()] = {"horizontal": horizontal, "capacity": step / pitch * (1.0 - adjustment)}
used = os.environ.get("LAYERS", "M2 M3 M4 M5 M6 M7").split()
for name in used:
    if name not in layers:
        fail("no tracks on layer %s" % name)

# Count each net's guides in every GCell
demand = defaultdict(int)
guided = 0
for net in block.getNets():
    guides = net.getGuides()
    if not guides:
        continue
    guided += 1
    cells = set()
    for guide in guides:
        name = guide.getLayer().getName()
        if name not in layers:
            continue
        box = guide.getBox()
        for column in range((box.xMin() - xs[0]) // step, (box.xMax() - 1 - xs[0]) // step + 1):
            for row in range((box.yMin() - ys[0]) // step, (box.yMax() - 1 - ys[0]) // step + 1):
                cells.add((name, column, row))
    for cell in cells:
        demand[cell] += 1
if guided == 0:
    fail("no net carries a routing guide")
print("gcell_usage: %d nets with guides, GCells of %.2f um" % (guided, step / micron))

# Sum the usage of each band by layer, and the GCells over 90% in each direction
columns = len(xs)
lines = []
lines.append("# %s" % os.path.normpath(os.environ["ODB"]))
lines.append("# guide count against the tracks of a GCell less the adjustment %.2f, blockages not counted" % adjustment)
lines.append("%-18s %8s %8s %6s" % ("band", "from_um", "to_um", "layer") + "%9s %9s" % ("usage", "over_90"))
summary = []
for band, low, high in bands:
    rows = range((low - ys[0]) // step, (high - ys[0]) // step)
    for name in used:
        capacity = layers[name]["capacity"]
        total = 0
        over = 0
        count = 0
        for row in rows:
            for column in range(columns):
                value = demand.get((name, column, row), 0)
                total += value
                count += 1
                if value >= 0.9 * capacity:
                    over += 1
        lines.append("%-18s %8.2f %8.2f %6s %8.1f%% %9d" % (band, low / micron, high / micron, name,
                                                         100.0 * total / (count * capacity), over))
    for horizontal, label in ((True, "horizontal"), (False, "vertical")):
        names = [name for name in used if layers[name]["horizontal"] == horizontal]
        capacity = sum(layers[name]["capacity"] for name in names)
        hot = 0
        for row in rows:
            for column in range(columns):
                if sum(demand.get((name, column, row), 0) for name in names) >= 0.9 * capacity:
                    hot += 1
        summary.append("%-18s %-10s %6d GCells at 90%% or more of %d" % (band, label, hot, len(rows) * columns))
lines.append("")
lines.extend(summary)
with open(os.environ["TABLE"], "w") as channel:
    channel.write("\n".join(lines) + "\n")
print("\n".join(lines))
print("gcell_usage: wrote %s" % os.environ["TABLE"])
