# Metal-only ECO on a routed top, in two steps run by OpenROAD's Python
#   ECO_STEP=plan: applies the plan's pin moves to the start DEF and decides how each changed net is wired
#     (edits.json, which eco/metal_edit.py turns into the edited DEF)
#   ECO_STEP=route: routes only the changed nets of the edited DEF, with every other net held as fixed wiring
# Settings: ECO_STEP, ECO_DEF, ECO_PLAN, ECO_LEFS (space-separated), ECO_OUT, THREADS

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
threads = int(os.environ.get("THREADS", "4"))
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
    # and reaches the pins that it gained through a net of its own that ends on its nearest kept pin (the anchor).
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
                       "anchor": None, "anchor_vias": [], "pins": sorted(after), "kept_shapes": kept}

    iterms_by_name = {}
    for name in edits:
        for iterm in block.findNet(name).getITerms():
            iterms_by_name[pin_name(iterm)] = iterm

    # Vias onto lost pins
    for name, edit in edits.items():
        if edit["mode"] != "keep":
            continue
        for pin in edit["lost"]:
            vias = leaving_vias.get(name, {}).get(tuple(pin), [])
            if not vias:
                sys.exit(f"metal: no via of {name} found on its lost pin {pin[0]}/{pin[1]}")
            edit["cut"] += vias

    # Anchors of the kept nets that gained pins: the nearest pin with a via of its own, unless the plan names one
    # whose access is freer
    for name, edit in edits.items():
        if edit["mode"] != "keep" or not edit["gained"]:
            continue
        net = block.findNet(name)
        gained_boxes = [iterms_by_name[pin].getBBox() for pin in edit["gained"]]
        cx = sum((box.xMin() + box.xMax()) // 2 for box in gained_boxes) / len(gained_boxes)
        cy = sum((box.yMin() + box.yMax()) // 2 for box in gained_boxes) / len(gained_boxes)
        best = None
        chosen = plan.get("anchors", {}).get(name)
        for iterm in net.getITerms():
            if pin_name(iterm) in edit["gained"] or not pin_boxes(iterm):
                continue
            if chosen and pin_name(iterm) != (escaped(chosen[0]), chosen[1]) and pin_name(iterm) != tuple(chosen):
                continue
            vias = pin_vias(net, iterm)
            if not vias:
                continue
            box = iterm.getBBox()
            distance = abs((box.xMin() + box.xMax()) / 2 - cx) + abs((box.yMin() + box.yMax()) / 2 - cy)
            if best is None or distance < best[0]:
                best = (distance, iterm, vias)
        if best is None:
            sys.exit(f"metal: {name} has no pin to anchor its new pins")
        edit["anchor"] = pin_name(best[1])
        edit["anchor_vias"] = best[2]
        edit["anchor_um"] = round(best[0] / 1000.0, 2)


    json.dump({"edits": edits, "created": created}, open(f"{out}/edits.json", "w"), indent=1)
    for name, edit in sorted(edits.items()):
        print(f"metal net {name}: {edit['mode']}, layers {','.join(edit['layers']) or '-'}, lost {len(edit['lost'])}, "
              f"gained {len(edit['gained'])}, cut {len(edit['cut'])}, anchor {edit['anchor']}")
    print(f"metal: {len(edits)} changed nets, {len(created)} new")

# Scratch: every net outside the fix becomes special with its wiring as fixed shapes, so that the router keeps
# it exactly; so does each kept net, without the vias onto pins that it lost or onto its anchor.
def add_special(swire, shape):
    if shape.isVia():
        x, y = via_center(shape)
        odb.dbSBox_create(swire, shape.via, x, y, "NONE")
    else:
        odb.dbSBox_create(swire, shape.layer, *shape.box, "NONE")


def route_step():
    """The edited DEF has the final pins, the kept nets' pruned wiring and no wiring on the nets to route"""
    edits = json.load(open(f"{out}/edits.json"))["edits"]
    route_nets = []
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
        if edit is not None and edit["gained"]:
            tap = odb.dbNet_create(block, name + "__eco_tap")
            tap.setSigType(net.getSigType())
            for inst_name, pin in edit["gained"]:
                iterm = find_inst(inst_name).findITerm(pin)
                iterm.disconnect()
                iterm.connect(tap)
            route_nets.append(tap.getName())
            landing = tuple(edit["anchor_vias"][0][:2])
        # The tap ends on the upper pad of its anchor's via, given to the router as a pin of the tap's own, so
        # that it neither shares the anchor pin's access nor touches its net's held shapes. The final layout
        # keeps the via, and the tap's wire joins its pad.
        wire = net.getWire()
        if wire is not None:
            swire = odb.dbSWire_create(net, "ROUTED")
            for shape in wire_shapes(wire):
                if landing is not None and shape.isVia() and via_center(shape) == landing:
                    upper = shape.via.getTopLayer()
                    for box in shape.via.getBoxes():
                        if box.getTechLayer() is not None and box.getTechLayer().getName() == upper.getName():
                            bterm = odb.dbBTerm_create(tap, name + "__eco_tap_pad")
                            bterm.setSigType(net.getSigType())
                            bpin = odb.dbBPin_create(bterm)
                            odb.dbBox_create(bpin, upper, landing[0] + box.xMin(), landing[1] + box.yMin(),
                                             landing[0] + box.xMax(), landing[1] + box.yMax())
                            bpin.setPlacementStatus("FIRM")
                    landing = None
                    continue
                add_special(swire, shape)
            odb.dbWire_destroy(wire)
            if landing is not None:
                sys.exit(f"metal: no via of {name} at its anchor {landing}")
        net.setSpecial()
    print(f"metal: routing {len(route_nets)} nets: {' '.join(route_nets)}")

    tcl = design.evalTclString
    tcl(f"set_thread_count {threads}")
    tcl(f"set_routing_layers -signal {route_layers[0]}-{route_layers[-1]}")
    margin = plan.get("guide_margin_um")
    if margin is None:
        tcl(f"global_route -guide_file {out}/route.guide -allow_congestion -verbose")
    else:
        # The global router does not see the held wiring, which is all special, and leads the nets through the
        # busiest channels. Each net is given instead the box around its pins, widened by the margin, on every
        # layer of the fix, so that the detailed router finds its own way round the held wires.
        grow = int(margin * block.getDbUnitsPerMicron())
        with open(f"{out}/route.guide", "w") as guides:
            for name in route_nets:
                boxes = [iterm.getBBox() for iterm in block.findNet(name).getITerms()]
                x0 = min(box.xMin() for box in boxes) - grow
                y0 = min(box.yMin() for box in boxes) - grow
                x1 = max(box.xMax() for box in boxes) + grow
                y1 = max(box.yMax() for box in boxes) + grow
                guides.write(f"{name}\n(\n")
                for layer in ["M1"] + route_layers:
                    guides.write(f"{x0} {y0} {x1} {y1} {layer}\n")
                guides.write(")\n")
        tcl(f"read_guides {out}/route.guide")
    tcl(f"detailed_route -output_drc {out}/route_drc.rpt -droute_end_iter {plan['route_iterations']} -verbose 1")
    tcl(f"write_def {out}/scratch_routed.def")

    unrouted = [name for name in route_nets if block.findNet(name).getWire() is None]
    if unrouted:
        sys.exit(f"metal: nets left without wiring: {' '.join(unrouted)}")

    # Every violation that the router left fails the step, but a short between a tap and its own net
    real = []
    joined = 0
    with open(f"{out}/route_drc.rpt") as report:
        text = report.read()
    for kind, sources in re.findall(r"violation type: (.*?)\n\s*srcs: (.*?)\n", text):
        nets = sorted(re.findall(r"net:(\S+)", sources))
        if kind.strip() == "Short" and len(nets) == 2 and nets[1] == nets[0] + "__eco_tap":
            joined += 1
        else:
            real.append(f"{kind.strip()} {' '.join(sources.split())}")
    print(f"metal: {len(real)} router violations, {joined} shorts of a tap onto its own net")
    for line in real:
        print(f"metal violation: {line}")
    if real:
        sys.exit("metal: the route left violations")
    print("metal: routed")


if step == "plan":
    plan_step()
elif step == "route":
    route_step()
else:
    sys.exit(f"metal: unknown step {step}")
