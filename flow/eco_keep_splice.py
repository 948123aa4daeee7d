# ECO ROUTE THAT KEEPS EVERY OTHER WIRE, THIRD SESSION: SPLICE (openroad -python)
# Each net that the scratch session routed gets its wire rebuilt here, item by item, in the
# ECO's database, and no other wire is written. The session runs in Python because a point
# with an extension (DEF's '( x y ext )') cannot be encoded from Tcl: the encoder's
# four-argument addPoint is refused there, and with three arguments Tcl calls the overload
# that takes the extension for a property. The check (flow/eco_keep_check.tcl) compares each
# spliced wire's items with the scratch session's.
import os
import sys

import odb


def setting(name, default):
    value = os.environ.get(name, "")
    return value if value else default


def fail(message):
    print(f"eco keep splice: {message}", flush=True)
    sys.exit(1)


build_dir = setting("BUILD_DIR", "build/gossamer_lbt")
eco_input = setting("ECO_KEEP_INPUT", f"{build_dir}/eco_grouted.odb")
eco_output = setting("ECO_KEEP_OUTPUT", f"{build_dir}/eco.odb")
eco_dir = setting("ECO_KEEP_DIR", f"{build_dir}/eco_keep")
for name in ("route_summary.txt", "routed_nets.tsv", "routed_vias.tsv"):
    if not os.path.isfile(f"{eco_dir}/{name}"):
        fail(f"no {eco_dir}/{name}, so the scratch session did not end")

db = odb.dbDatabase.create()
odb.read_db(db, eco_input)
block = db.getChip().getBlock()
tech = db.getTech()


def tech_layer(name):
    layer = tech.findLayer(name)
    if layer is None:
        fail(f"no layer {name}")
    return layer


# BLOCK VIAS
# A via that the router made in the scratch session is made here with the same boxes; one
# of the same name must have the same boxes.
with open(f"{eco_dir}/routed_vias.tsv") as handle:
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        name, boxes = fields[0], [box.split(" ") for box in fields[1:]]
        boxes = sorted((layer, int(x1), int(y1), int(x2), int(y2)) for layer, x1, y1, x2, y2 in boxes)
        via = block.findVia(name)
        if via is None:
            via = odb.dbVia_create(block, name)
            for layer, x1, y1, x2, y2 in boxes:
                odb.dbBox_create(via, tech_layer(layer), x1, y1, x2, y2)
            print(f"eco keep splice: via {name} made")
            continue
        present = sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                         for box in via.getBoxes())
        if present != boxes:
            fail(f"via {name} differs from the scratch session's")


def layer_rule(rule, layer):
    definition = block.findNonDefaultRule(rule)
    if definition is None:
        definition = tech.findNonDefaultRule(rule)
    if definition is None:
        fail(f"no rule {rule}")
    return definition.getLayerRule(tech_layer(layer))


def rule_args(rule, layer):
    return [] if rule == "-" else [layer_rule(rule, layer)]


# A new wire for the net from its items. Junction ids in the items are the scratch wire's,
# so each is mapped to the id that the encoder gives.
def encode_wire(net, items):
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    for item in items:
        kind, *fields = item.split(" ")
        if kind == "path":
            layer, wire_type, rule = fields
            encoder.newPath(tech_layer(layer), wire_type, *rule_args(rule, layer))
        elif kind == "junction":
            junction, layer, wire_type, rule = fields
            encoder.newPath(junctions[junction], wire_type, *rule_args(rule, layer))
        elif kind == "short":
            junction, layer, wire_type, rule = fields
            encoder.newPathShort(junctions[junction], tech_layer(layer), wire_type, *rule_args(rule, layer))
        elif kind == "virtual":
            junction, layer, wire_type, rule = fields
            encoder.newPathVirtualWire(junctions[junction], tech_layer(layer), wire_type, *rule_args(rule, layer))
        elif kind == "point":
            if len(fields) == 3:
                junction, x, y = fields
                junctions[junction] = encoder.addPoint(int(x), int(y))
            elif len(fields) == 4:
                junction, x, y, extension = fields
                junctions[junction] = encoder.addPoint(int(x), int(y), int(extension), 0)
            else:
                fail(f"point item not read in {net.getName()}: {item}")
        elif kind == "via":
            junction, name = fields
            via = block.findVia(name)
            if via is None:
                fail(f"no via {name} for {net.getName()}")
            junctions[junction] = encoder.addVia(via)
        elif kind == "tech_via":
            junction, name = fields
            via = tech.findVia(name)
            if via is None:
                fail(f"no tech via {name} for {net.getName()}")
            junctions[junction] = encoder.addTechVia(via)
        elif kind == "rect":
            junction, dx1, dy1, dx2, dy2 = fields
            encoder.addRect(int(dx1), int(dy1), int(dx2), int(dy2))
        elif kind == "iterm":
            (name,) = fields
            iterm = block.findITerm(name)
            if iterm is None:
                fail(f"no pin {name} for {net.getName()}")
            encoder.addITerm(iterm)
        elif kind == "bterm":
            (name,) = fields
            bterm = block.findBTerm(name)
            if bterm is None:
                fail(f"no port {name} for {net.getName()}")
            encoder.addBTerm(bterm)
        else:
            fail(f"item not read in {net.getName()}: {item}")
    encoder.end()
    return wire


# CHANGED NETS
# A net in the scratch output that has a wire here loses it, and the check at the end fails
# on it if it was a held net.
spliced = 0
replaced = []
with open(f"{eco_dir}/routed_nets.tsv") as handle:
    for line in handle:
        name, *items = line.rstrip("\n").split("\t")
        net = block.findNet(name)
        if net is None:
            fail(f"no net {name} in {eco_input}")
        if net.getWire() is not None:
            replaced.append(name)
            odb.dbWire_destroy(net.getWire())
        encode_wire(net, items)
        spliced += 1
if replaced:
    print(f"eco keep splice: {len(replaced)} nets had wires, which are replaced: {' '.join(replaced[:5])}")
print(f"eco keep splice: {spliced} wires spliced into the ECO's database", flush=True)
odb.write_db(db, eco_output)
