# Metal-only ECO on a routed top, in two steps run by OpenROAD's Python
#   ECO_STEP=plan: applies the plan's pin moves to the start DEF and decides how each changed net is wired
#     (edits.json, which eco/metal_edit.py turns into the edited DEF)
#   ECO_STEP=scratch: writes the scratch copy of the edited DEF that the router takes (eco/metal_route.tcl),
#     in which only the fix's nets are to be routed and every other net is special, with its wiring as fixed shapes
# Settings: ECO_STEP, ECO_DEF, ECO_PLAN, ECO_LEFS (space-separated), ECO_OUT

import json
import os
import re
import sys

import odb
from openroad import Design, Tech

step = os.environ["ECO_STEP"]
def_file = os.environ["ECO_DEF"]
plan = json.load(open(os.environ["ECO_PLAN"]))
out = os.environ["ECO_OUT"]
route_layers = plan["route_layers"]
os.makedirs(out, exist_ok=True)

tech = Tech()
for lef in os.environ["ECO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(def_file)
block = design.getBlock()
db_tech = block.getTech()


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def find_inst(name):
    inst = block.findInst(name) or block.findInst(escaped(name))
    if inst is None:
        sys.exit(f"metal: no instance {name}")
    return inst


def find_net(name):
    return block.findNet(name) or block.findNet(escaped(name))


def pin_name(iterm):
    return (iterm.getInst().getName(), iterm.getMTerm().getName())


def pins_of(net):
    return {pin_name(iterm) for iterm in net.getITerms()}


def routing_layer_names(net):
    """Routing layers that a net's wiring touches, vias counted by the layers that they join"""
    names = set()
    wire = net.getWire()
    if wire is None:
        return names
    for shape in wire_shapes(wire):
        if shape.isVia():
            names.add(shape.via.getTopLayer().getName())
            names.add(shape.via.getBottomLayer().getName())
        else:
            names.add(shape.layer.getName())
    return names


class Shape:
    """A copy of one shape of a wire, since the path iterator reuses its shape object"""

    def __init__(self, shape):
        self.via = None
        self.layer = None
        if shape.isVia():
            self.via = shape.getTechVia() or shape.getVia()
        else:
            self.layer = shape.getTechLayer()
        self.box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())

    def isVia(self):
        return self.via is not None


def wire_shapes(wire):
    path_iterator = odb.dbWirePathItr()
    path_iterator.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    shapes = []
    while path_iterator.getNextPath(path):
        while path_iterator.getNextShape(path_shape):
            shapes.append(Shape(path_shape.shape))
    return shapes


def pin_boxes(iterm):
    """M1 shapes of an instance pin in the design's coordinates"""
    return [rect for layer, rect in iterm.getGeometries() if layer.getName() == "M1"]


def via_center(shape):
    return ((shape.box[0] + shape.box[2]) // 2, (shape.box[1] + shape.box[3]) // 2)


def pin_vias(net, iterm):
    """Vias down to M1 of a net's wiring that land on one instance pin"""
    boxes = pin_boxes(iterm)
    found = []
    wire = net.getWire()
    if wire is None:
        return found
    for shape in wire_shapes(wire):
        if not shape.isVia() or shape.via.getBottomLayer().getName() != "M1":
            continue
        x, y = via_center(shape)
        if any(box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax() for box in boxes):
            found.append((x, y, shape.via.getName()))
    return found


def plan_step():
    global edits
    # Pins before the edits, and the vias of each released net onto the pins that will leave it
    touched = {}
    leaving_vias = {}
    for inst_name, pin, net_name in plan["moves"]:
        iterm = find_inst(inst_name).findITerm(pin)
        if iterm is None:
            sys.exit(f"metal: no pin {inst_name}/{pin}")
        for net in (iterm.getNet(), find_net(net_name)):
            if net is not None and net.getName() not in touched:
                touched[net.getName()] = (pins_of(net), net.getWire() is not None)
        old = iterm.getNet()
        if old is not None and old.getName() != net_name:
            leaving_vias.setdefault(old.getName(), {})[pin_name(iterm)] = pin_vias(old, iterm)

    # The edits: a spare's pin leaves its tie net or the open state, a released pin moves between nets
    created = []
    for inst_name, pin, net_name in plan["moves"]:
        iterm = find_inst(inst_name).findITerm(pin)
        net = find_net(net_name)
        if net is None:
            net = odb.dbNet_create(block, net_name)
            net.setSigType("SIGNAL")
            created.append(net_name)
            touched[net.getName()] = (set(), False)
        if iterm.getNet() is not None:
            iterm.disconnect()
        iterm.connect(net)

    # Released neighbours that the plan names are routed again whole, to make room at a crowded pin
    for name in plan.get("reroute", []):
        net = find_net(name)
        if net is None or net.getWire() is None:
            sys.exit(f"metal: {name}, named for rerouting, is no routed net")
        if name in touched:
            sys.exit(f"metal: {name}, named for rerouting, is changed by the fix already")
        touched[net.getName()] = (pins_of(net), True)

    # How each changed net is wired. A released net keeps its wiring, loses the vias onto the pins that left it,
    # and reaches the pins that it gained through a net of its own (a tap) that lands on its kept wire.
    allowed = set(route_layers) | {"M1"}
    edits = {}
    for name, (before, had_wire) in touched.items():
        net = block.findNet(name)
        after = pins_of(net)
        if after == before and name not in plan.get("reroute", []):
            continue
        lost = sorted(before - after)
        gained = sorted(after - before)
        layers = routing_layer_names(net)
        # A released net loses only the branches to pins that left it, found from their vias. Where a lost pin
        # has no via of its own (a flop's pin on M2, joined by a wire over it), the net is routed whole, which
        # needs its wiring to lie on the fix's layers.
        viable = all(leaving_vias.get(name, {}).get(pin) for pin in lost)
        if not had_wire:
            mode = "new"
        elif name in plan.get("reroute", []) and not layers <= allowed:
            sys.exit(f"metal: {name}, named for rerouting, has wiring above the fix's layers")
        elif name in plan.get("reroute", []):
            mode = "reroute"
        elif viable:
            mode = "keep"
        elif layers <= allowed:
            mode = "reroute"
        else:
            sys.exit(f"metal: {name} loses a pin without a via and has wiring above the fix's layers")
        kept = [(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
                for iterm in net.getITerms() for layer, rect in iterm.getGeometries()]
        edits[name] = {"mode": mode, "layers": sorted(layers), "lost": lost, "gained": gained, "cut": [],
                       "pins": sorted(after), "kept_shapes": kept}

    # Vias onto lost pins
    for name, edit in edits.items():
        if edit["mode"] != "keep":
            continue
        for pin in edit["lost"]:
            vias = leaving_vias.get(name, {}).get(tuple(pin), [])
            if not vias:
                sys.exit(f"metal: no via of {name} found on its lost pin {pin[0]}/{pin[1]}")
            edit["cut"] += vias

    json.dump({"edits": edits, "created": created}, open(f"{out}/edits.json", "w"), indent=1)
    for name, edit in sorted(edits.items()):
        print(f"metal net {name}: {edit['mode']}, layers {','.join(edit['layers']) or '-'}, lost {len(edit['lost'])}, "
              f"gained {len(edit['gained'])}, cut {len(edit['cut'])}")
    print(f"metal: {len(edits)} changed nets, {len(created)} new")

# Scratch: every net outside the fix becomes special with its wiring as fixed shapes, so that the router keeps
# it exactly; so does each kept net, whose pruned wiring the edited DEF holds.
def add_special(swire, shape):
    if shape.isVia():
        x, y = via_center(shape)
        odb.dbSBox_create(swire, shape.via, x, y, "NONE")
    else:
        odb.dbSBox_create(swire, shape.layer, *shape.box, "NONE")


LANDING_MIN = 300
LANDING_END = 100
LANDING_WEIGHTS = {layer: weight for layer, weight in plan.get("landing_weights", {}).items()}


class Piece:
    """A rectangle of held wire, shaped as a wire shape"""

    def __init__(self, layer, box):
        self.via = None
        self.layer = layer
        self.box = box

    def isVia(self):
        return False


def landing_segment(net, boxes):
    """The straight wire piece of a net on the fix's layers nearest to the new pins' centre, at least LANDING_MIN
    long. Returns its layer name, its box, the middle given to the tap and the ends kept as held shapes."""
    cx = sum((box.xMin() + box.xMax()) / 2 for box in boxes) / len(boxes)
    cy = sum((box.yMin() + box.yMax()) / 2 for box in boxes) / len(boxes)
    best = None
    for shape in wire_shapes(net.getWire()):
        if shape.isVia() or shape.layer.getName() not in route_layers:
            continue
        x0, y0, x1, y1 = shape.box
        if max(x1 - x0, y1 - y0) < LANDING_MIN:
            continue
        if x1 - x0 >= y1 - y0:
            middle = (x0 + LANDING_END, y0, x1 - LANDING_END, y1)
            ends = [(x0, y0, x0 + LANDING_END, y1), (x1 - LANDING_END, y0, x1, y1)]
        else:
            middle = (x0, y0 + LANDING_END, x1, y1 - LANDING_END)
            ends = [(x0, y0, x1, y0 + LANDING_END), (x0, y1 - LANDING_END, x1, y1)]
        px = min(max(cx, middle[0]), middle[2])
        py = min(max(cy, middle[1]), middle[3])
        # Nearest first, but a short piece, or one low among the pins, is taken only if it is far nearer
        distance = abs(px - cx) + abs(py - cy) + LANDING_WEIGHTS.get(shape.layer.getName(), 0) \
            + 5 * max(0, 2 * LANDING_MIN - max(x1 - x0, y1 - y0))
        if best is None or distance < best[0]:
            best = (distance, shape.layer.getName(), shape.box, middle, [Piece(shape.layer, end) for end in ends])
    return None if best is None else best[1:]


def scratch_step():
    """The edited DEF has the final pins, the kept nets' pruned wiring and no wiring on the nets to route"""
    edits = json.load(open(f"{out}/edits.json"))["edits"]
    route_nets = []
    taps = {}
    whole = []
    for net in list(block.getNets()):
        name = net.getName()
        if net.isSpecial():
            continue
        edit = edits.get(name)
        if edit is not None and edit["mode"] in ("new", "reroute"):
            if net.getWire() is not None:
                sys.exit(f"metal: {name} is to be routed but has wiring in the edited DEF")
            route_nets.append(name)
            continue
        landing = None
        if edit is not None and edit["gained"] and net.getWire() is not None \
                and landing_segment(net, [find_inst(i).findITerm(p).getBBox() for i, p in edit["gained"]]) is None \
                and routing_layer_names(net) <= set(route_layers) | {"M1"}:
            # What pruning left of the net is too short to land on: the net is routed again whole
            odb.dbWire_destroy(net.getWire())
            route_nets.append(name)
            whole.append(name)
            continue
        if edit is not None and edit["gained"]:
            tap = odb.dbNet_create(block, name + "__eco_tap")
            tap.setSigType(net.getSigType())
            boxes = []
            for inst_name, pin in edit["gained"]:
                iterm = find_inst(inst_name).findITerm(pin)
                boxes.append(iterm.getBBox())
                iterm.disconnect()
                iterm.connect(tap)
            route_nets.append(tap.getName())
            landing = landing_segment(net, boxes)
            if landing is None:
                sys.exit(f"metal: {name} has no wire segment of {LANDING_MIN} dbu or more on the fix's layers")
            taps[name] = landing
        # The tap ends on a straight piece of its net's kept wire near its new pins, which the router gets as a
        # pin of the tap's own; the piece's ends stay among the held shapes. The final layout keeps the whole
        # wire, and the tap's route joins it there.
        wire = net.getWire()
        if wire is not None:
            swire = None
            for shape in wire_shapes(wire):
                pieces = [shape]
                if landing is not None and not shape.isVia() and shape.box == landing[1]:
                    pieces = landing[3]
                    bterm = odb.dbBTerm_create(tap, name + "__eco_tap_landing")
                    bterm.setSigType(net.getSigType())
                    bpin = odb.dbBPin_create(bterm)
                    odb.dbBox_create(bpin, shape.layer, *landing[2])
                    bpin.setPlacementStatus("FIRM")
                    landing = None
                for piece in pieces:
                    if swire is None:
                        swire = odb.dbSWire_create(net, "ROUTED")
                    add_special(swire, piece)
            odb.dbWire_destroy(wire)
            if landing is not None:
                sys.exit(f"metal: the landing of {name} was not found again")
        net.setSpecial()
    print(f"metal: {len(route_nets)} nets to route: {' '.join(route_nets)}")
    for name, landing in sorted(taps.items()):
        print(f"metal tap {name}: lands on {landing[0]} {landing[2]}")
    with open(f"{out}/route_nets.txt", "w") as names:
        names.write("\n".join(route_nets) + "\n")
    json.dump(whole, open(f"{out}/whole.json", "w"))
    json.dump({name: [landing[0], landing[2]] for name, landing in taps.items()}, open(f"{out}/landings.json", "w"))
    # Keep-outs that the plan names, where the router's first route of the fix broke a rule against a held
    # wire that it does not check against special wiring (the rule check of the final layout found them)
    tech = block.getTech()
    for layer, x0, y0, x1, y1 in plan.get("keepouts", []):
        scale = block.getDbUnitsPerMicron()
        odb.dbObstruction_create(block, tech.findLayer(layer), int(x0 * scale), int(y0 * scale), int(x1 * scale),
                                 int(y1 * scale))
    design.evalTclString(f"write_def {out}/scratch.def")
    print("metal: scratch written")


if step == "plan":
    plan_step()
elif step == "scratch":
    scratch_step()

else:
    sys.exit(f"metal: unknown step {step}")
