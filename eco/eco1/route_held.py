# rx_port ECO 1 routing with every other net held
#
# On release 1.0's routed database the detailed router finds 49 violations of
# its own with no edit at all (run 20), at pins whose access points it now picks
# differently, and clears them by rerouting some 44 nets, the lane and frame
# clock trees among them. To reroute only the edited nets, every other routed
# net is held as a special net whose shapes copy its wires, and gets its own
# wires back after routing.

import os
import sys

import odb
from openroad import Design, Tech


def say(message):
    print(f"[INFO FLW-1120] ECO 1: {message}", flush=True)


def fail(message):
    print(f"[ERROR FLW-1121] ECO 1: {message}", flush=True)
    sys.exit(1)


results = os.environ["RESULTS_DIR"]
reports = os.environ["REPORTS_DIR"]
tech = Tech()
design = Design(tech)
design.readDb(f"{results}/5_route_edit.odb")
block = design.getBlock()
db_tech = block.getDataBase().getTech()

# Read the nets to route
with open(f"{results}/eco1_nets.txt") as handle:
    routed_names = [line.strip() for line in handle if line.strip()]
for name in routed_names:
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name}")
    if net.getWire() is not None:
        fail(f"net {name} still has wires")

# Copy every other net's wires into special shapes, and take its wires and cell pins off it
# The router writes an access point for every pin of a net that it reads, and
# stops on a pin of a held net, which it gave none.
held = []
shapes = 0
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or wire is None or net.getName() in routed_names:
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                box = via.getBBox()
                odb.dbSBox_create(special, via, shape.xMin() - box.xMin(), shape.yMin() - box.yMin(), "NONE")
            else:
                odb.dbSBox_create(special, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(),
                                  shape.yMax(), "NONE")
            shapes += 1
    wire.detach()
    net.clearGuides()
    terms = list(net.getITerms())
    for term in terms:
        term.disconnect()
    net.setSpecial()
    held.append((net, wire, terms))
say(f"{len(held)} routed nets held with {shapes} shapes; routing {' '.join(routed_names)}")

# Route the edited nets on the flow's layers
low = os.environ["MIN_ROUTING_LAYER"]
high = os.environ["MAX_ROUTING_LAYER"]
design.evalTclString(f"set_routing_layers -signal {low}-{high}")
design.evalTclString(f"set_global_routing_layer_adjustment {low}-{high} {os.environ['ROUTING_LAYER_ADJUSTMENT']}")
design.evalTclString("global_route -verbose")
drc_report = f"{reports}/5_eco1_drc.rpt"
design.evalTclString(f"detailed_route -output_drc {drc_report} -droute_end_iter 64 -verbose 1")
if os.path.exists(drc_report) and os.path.getsize(drc_report) > 0:
    fail(f"detailed routing left violations in {drc_report}")
for name in routed_names:
    if block.findNet(name).getWire() is None:
        fail(f"net {name} has no wires after routing")

# Give the held nets their wires back
for net, wire, terms in held:
    net.destroySWires()
    net.clearSpecial()
    for term in terms:
        term.connect(net)
    wire.attach(net)
say(f"{len(held)} held nets have their own wires again")

# Put the fill and decap cells back, all but the one replaced
restored = 0
with open(f"{results}/eco1_fill.tsv") as handle:
    for line in handle:
        name, master_name, x, y, orient, status, source = line.rstrip("\n").split("\t")
        master = block.getDataBase().findMaster(master_name)
        if master is None:
            fail(f"no master {master_name} for {name}")
        inst = odb.dbInst_create(block, master, name)
        inst.setOrient(orient)
        inst.setLocation(int(x), int(y))
        inst.setPlacementStatus(status)
        inst.setSourceType(source)
        restored += 1
design.evalTclString("global_connect")
design.evalTclString("check_placement -verbose")
say(f"{restored} fill and decap cells put back")
design.writeDb(f"{results}/5_route.odb")
