# Routing of the release 1.2 ECO's nets with every other net's wiring held
#
# The detailed router rips up and moves neighbouring wires, and a FIXED wire type or dont_touch does
# not stop it. So every held net's wire is taken off its net for the run and its shapes stand in as
# special wiring, which the router treats as fixed. After routing the stand-ins are removed and each
# original wire goes back on its net unchanged, which the stage checks shape by shape.
import hashlib
import os
import sys

import odb
import openroad

output = os.environ["HOC_OUTPUT"]
output_base = os.path.splitext(output)[0]
threads = int(os.environ.get("HOC_THREADS", "8"))

tech = openroad.Tech()
design = openroad.Design(tech)


# A failing Tcl command stops the stage.
def tcl(command):
    design.evalTclString(f"set ::eco_status [catch {{{command}}} ::eco_message]")
    if design.evalTclString("set ::eco_status") != "0":
        sys.exit(f"eco route: {command.split()[0]} failed: {design.evalTclString('set ::eco_message')}")

tcl(f"read_db {os.environ['HOC_INPUT']}")
# The patch's wires stay on M5 and below: the 1.1 wires of the boundary and reset nets, which are
# destroyed, reach M5 already, so M6 and above keep their masks.
tcl("set_routing_layers -signal M2-M5 -clock M4-M5")
tcl(f"set_thread_count {threads}")
block = openroad.get_db_block()

with open(os.environ["HOC_NETS"]) as handle:
    patch_nets = {line.strip() for line in handle if line.strip()}
for name in patch_nets:
    net = block.findNet(name)
    if net is None or net.getWire() is not None:
        sys.exit(f"eco route: patch net {name} is missing or still has wires")


def wire_shapes(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                if shape.getTechVia() is not None:
                    shapes.append(("via", shape.getTechVia().getName(), x, y))
                else:
                    shapes.append(("block_via", shape.getVia().getName(), x, y))
            else:
                box = shape.getBox()
                shapes.append(("wire", shape.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def digest(shapes):
    return hashlib.sha256(repr(sorted(shapes)).encode()).hexdigest()


# Held nets: wires off, stand-ins on. Their guides from the 1.1 global route are dropped too, since
# the router reads every guide in the database; guides are not part of the layout.
held = []
for net in block.getNets():
    if net.isSpecial() or net.getName() in patch_nets:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    shapes = wire_shapes(wire)
    swire = odb.dbSWire_create(net, "ROUTED")
    for shape in shapes:
        if shape[0] == "via":
            odb.dbSBox_create(swire, tech.getDB().getTech().findVia(shape[1]), shape[2], shape[3], "NONE")
        elif shape[0] == "block_via":
            odb.dbSBox_create(swire, block.findVia(shape[1]), shape[2], shape[3], "NONE")
        else:
            layer = tech.getDB().getTech().findLayer(shape[1])
            odb.dbSBox_create(swire, layer, shape[2], shape[3], shape[4], shape[5], "NONE")
    wire.detach()
    net.clearGuides()
    net.setSpecial()
    held.append((net, wire, digest(shapes)))
print(f"eco route: {len(held)} nets held, {len(patch_nets)} to route")

# Guides for the patch nets only, then the detailed router on them
tcl("set_global_routing_layer_adjustment M2-M5 0.25")
tcl(f"global_route -verbose -congestion_report_file {output_base}.congestion.rpt")
drc_report = f"{output_base}.drc.rpt"
if os.path.exists(drc_report):
    os.remove(drc_report)
# The router's own pin access is not run: on a routed database its write-back of access points
# crashes, and every pin keeps the access points of the 1.1 route.
tcl(f"detailed_route -output_drc {drc_report} -verbose 1 -no_pin_access")

markers = 0
if os.path.exists(drc_report):
    with open(drc_report) as handle:
        markers = sum(1 for line in handle if line.strip().startswith("violation type:"))
open_nets = []
for name in sorted(patch_nets):
    net = block.findNet(name)
    if len(net.getITerms()) + len(net.getBTerms()) >= 2 and net.getWire() is None:
        open_nets.append(name)

# Held nets back as they were
changed = []
for net, wire, before in held:
    net.destroySWires()
    net.clearSpecial()
    wire.attach(net)
    if digest(wire_shapes(net.getWire())) != before:
        changed.append(net.getName())

# Layers and vias that the patch nets' new wires use
layers = set()
for name in patch_nets:
    wire = block.findNet(name).getWire()
    if wire is None:
        continue
    for shape in wire_shapes(wire):
        if shape[0] in ("via", "block_via"):
            via = tech.getDB().getTech().findVia(shape[1]) if shape[0] == "via" else block.findVia(shape[1])
            layers.update(box.getTechLayer().getName() for box in via.getBoxes())
        else:
            layers.add(shape[1])
with open(f"{output_base}.layers.txt", "w") as handle:
    handle.write("\n".join(sorted(layers)) + "\n")

tcl(f"write_db {output}")
print(f"eco route: {markers} router markers, {len(open_nets)} patch nets without wires, "
      f"{len(changed)} held nets changed; layers {' '.join(sorted(layers))}")
if markers or open_nets or changed:
    sys.exit(f"eco route: failed (open {open_nets[:10]}, changed {changed[:10]})")
