"""NETS sections of a DEF as text: entries, their wiring elements, and the pruning of a branch that a lost pin
leaves dangling. Shared by eco/metal_edit.py and eco/metal_splice.py."""

import re
import sys

VIA_NAME = re.compile(r"^VIA(\d)(\d)")
WIRING = re.compile(r"\+ (ROUTED|FIXED|COVER) (.*?)(?=\n\s*\+ (?!ROUTED|FIXED|COVER)|\s*;\n$)", re.S)


def nets_section(text):
    """Match of the NETS line and the index of the line that ends the section"""
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = text.index("\nEND NETS", start.end())
    return start, end


def split_entries(body):
    entries = {}
    order = []
    for match in re.finditer(r"^    - (\S+)(.*?);\n", body, re.M | re.S):
        entries[match.group(1)] = match.group(0)
        order.append(match.group(1))
    return entries, order


def wiring_of(entry):
    """The regular wiring of an entry as elements, each a string without ROUTED or NEW"""
    match = WIRING.search(entry)
    if match is None:
        return []
    return [" ".join(element.split()) for element in re.split(r"\s+NEW\s+", match.group(2).strip())]


def properties_of(entry):
    header = WIRING.sub("", entry).rstrip().rstrip(";")
    return [" ".join(prop.split()) for prop in re.findall(r"\+ [^+]+", header)]


def format_entry(name, pins, properties, elements):
    lines = [f"    - {name}"]
    line = ""
    for inst, pin in pins:
        item = f" ( {inst} {pin} )"
        if len(line) + len(item) > 100:
            lines[-1] += line
            lines.append("     ")
            line = ""
        line += item
    lines[-1] += line
    for prop in properties:
        lines.append(f"      {prop}")
    for number, element in enumerate(elements):
        lines.append(f"      {'+ ROUTED' if number == 0 else 'NEW'} {element}")
    return "\n".join(lines) + " ;\n"


class Element:
    """One wiring element: a layer, its points and what follows the last point (a via or a patch)"""

    def __init__(self, text):
        self.text = text
        tokens = text.replace("(", " ( ").replace(")", " ) ").split()
        self.layer = tokens[0]
        self.points = []
        self.point_texts = []
        index = 1
        # A net with a non-default rule has its wires that follow the default width marked TAPER
        while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
            index += 1 if tokens[index] == "TAPER" else 2
        self.prefix = " ".join(tokens[1:index])
        self.layer_text = " ".join(tokens[:index])
        last = [None, None]
        while index < len(tokens) and tokens[index] == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            point = tuple(last[axis] if values[axis] == "*" else int(values[axis]) for axis in range(2))
            last = list(point)
            self.points.append(point)
            extension = f" {values[2]}" if len(values) > 2 else ""
            self.point_texts.append(f"( {point[0]} {point[1]}{extension} )")
            index = close + 1
        self.rest = tokens[index:]
        self.via = None
        self.patch = False
        if self.rest and VIA_NAME.match(self.rest[0]) and len(self.rest) == 1:
            self.via = self.rest[0]
        elif self.rest and self.rest[0] == "RECT":
            self.patch = True
        elif self.rest:
            self.via = "?"

    def via_layers(self):
        match = VIA_NAME.match(self.via)
        return f"M{match.group(1)}", f"M{match.group(2)}"


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def on_segment(point, a, b):
    """Whether a point lies on the segment from a to b, ends excluded"""
    if a[0] == b[0] == point[0]:
        return min(a[1], b[1]) < point[1] < max(a[1], b[1])
    if a[1] == b[1] == point[1]:
        return min(a[0], b[0]) < point[0] < max(a[0], b[0])
    return False


def prune(texts, cuts, kept_shapes, layers):
    """Removes the vias in cuts, given as (x, y, via), and the branch of wiring that each leaves dangling, up to
    the first junction, kept pin or shape off the given layers, which stay as a stub. kept_shapes are (layer, box)
    of the pins that stay on the net. Returns the new elements and the number of removed segments and vias."""
    elements = [Element(text) for text in texts]
    edges = []
    for number, element in enumerate(elements):
        for index in range(len(element.points) - 1):
            edges.append([(element.layer, element.points[index]), (element.layer, element.points[index + 1]),
                          number, index])
        if element.via and element.via != "?":
            lower, upper = element.via_layers()
            point = element.points[-1]
            edges.append([(lower, point), (upper, point), number, "via"])
    removed = set()

    def incident(node):
        return [position for position, edge in enumerate(edges) if position not in removed and node in edge[:2]]

    def crossed(node):
        layer, point = node
        return any(position not in removed and edge[3] != "via" and edge[0][0] == layer
                   and on_segment(point, edge[0][1], edge[1][1]) for position, edge in enumerate(edges))

    def protected(node):
        layer, point = node
        return any(shape_layer == layer and inside(point, box) for shape_layer, box in kept_shapes)

    for x, y, via in cuts:
        start = [position for position, edge in enumerate(edges)
                 if edge[3] == "via" and edge[0][1] == (x, y) and elements[edge[2]].via == via]
        if len(start) != 1:
            sys.exit(f"prune: via {via} at ({x} {y}) found {len(start)} times")
        removed.add(start[0])
        frontier = list(edges[start[0]][:2])
        while frontier:
            node = frontier.pop()
            if protected(node) or crossed(node):
                continue
            left = incident(node)
            if len(left) != 1:
                continue
            other = edges[left[0]][1] if edges[left[0]][0] == node else edges[left[0]][0]
            if node[0] not in layers or other[0] not in layers or protected(other):
                continue
            removed.add(left[0])
            edge = edges[left[0]]
            frontier.append(edge[1] if edge[0] == node else edge[0])

    out = []
    kept_nodes = set()
    removed_nodes = set()
    for position, edge in enumerate(edges):
        (removed_nodes if position in removed else kept_nodes).update(edge[:2])
    for number, element in enumerate(elements):
        own = [position for position, edge in enumerate(edges) if edge[2] == number]
        if not any(position in removed for position in own):
            node = (element.layer, element.points[0])
            if element.patch and node in removed_nodes and node not in kept_nodes:
                continue
            out.append(element.text)
            continue
        if element.via == "?":
            sys.exit(f"prune: cannot cut the element '{element.text}'")
        via_kept = any(edges[position][3] == "via" and position not in removed for position in own)
        segments = [edges[position][3] for position in own if edges[position][3] != "via" and position not in removed]
        runs = []
        for index in segments:
            if runs and runs[-1][-1] == index - 1:
                runs[-1].append(index)
            else:
                runs.append([index])
        last = len(element.points) - 1
        for run in runs:
            texts = element.point_texts[run[0]:run[-1] + 2]
            via = f" {element.via}" if via_kept and run[-1] + 1 == last else ""
            out.append(f"{element.layer_text} {' '.join(texts)}{via}")
        if via_kept and not (runs and runs[-1][-1] + 1 == last):
            out.append(f"{element.layer_text} {element.point_texts[-1]} {element.via}")
    return out, len(removed)
