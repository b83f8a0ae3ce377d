# ============================================================================
# def_prune.py : cut a rewired net's wiring back to the pins it keeps
# ============================================================================

"""A net that loses pins in a metal-only change and reaches a held layer
keeps its wiring, less the branches that led only to the pins it lost. A
net whose wiring stays below the held layers loses its wiring whole and is
routed anew, so that its old wires leave the router free around the pins of
the change.

The wiring of a net that reaches a held layer is read from the DEF as
elements: segments, vias and patches. Elements connect where they share a
metal layer and their centre lines meet. An element that touches none of
the net's pins and is a loose end, one whose neighbours all join one
another, is removed, and so on until none is left, so that only branches to
lost pins go. An element on a held layer is never removed, so that the held
masks stay as they are; a branch to a lost pin that reaches a held layer
ends there as a stub, and a held via at its end keeps the elements that
touched it on its other metal, so that its pad there keeps its area.

A net whose remaining wiring joins all its pins in one piece is complete:
the router then holds it as it is. The others keep what is left and are
routed on, as a net that gained a pin is. The table written to --report
gives each net's elements and those removed, the elements on held layers
kept, the loose ends kept, and whether it is complete.
"""

import argparse
import re
import sys

from def_nets import default_via_layers, read_sections, section_entries, via_layers

POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+(-?\d+))?\s*\)")


class Element:
    """One wiring element: a segment, a via or a patch, with its DEF text."""

    def __init__(self, kind, layer, points, text, via=None, rect=None):
        self.kind = kind
        self.layer = layer          # the metal the path was on
        self.points = points        # one point, or a segment's two
        self.text = text            # 'LAYER ...' as one DEF path
        self.via = via
        self.rect = rect
        self.metals = set()
        self.layers = set()

    def on(self, metal, x, y):
        """Whether the element's centre line on a metal holds a point."""
        if metal not in self.metals:
            return False
        if self.kind == "segment":
            (x1, y1), (x2, y2) = self.points
            return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2)
        if self.kind == "patch":
            px, py = self.points[0]
            a, b, c, d = self.rect
            return px + a <= x <= px + c and py + b <= y <= py + d
        return (x, y) == self.points[0]

    def meets_box(self, metal, box):
        """Whether the element's centre line on a metal meets a box."""
        if metal not in self.metals:
            return False
        x1, y1, x2, y2 = box
        if self.kind == "segment":
            (ax, ay), (bx, by) = self.points
            return min(ax, bx) <= x2 and max(ax, bx) >= x1 and min(ay, by) <= y2 and max(ay, by) >= y1
        if self.kind == "patch":
            px, py = self.points[0]
            a, b, c, d = self.rect
            return px + a <= x2 and px + c >= x1 and py + b <= y2 and py + d >= y1
        x, y = self.points[0]
        return x1 <= x <= x2 and y1 <= y <= y2


def parse_paths(text):
    """The ROUTED paths of a net entry as lists of tokens, and the entry's
    lines before its wiring."""
    body = " ".join(line.strip() for line in text)
    if body.rstrip().endswith(";"):
        body = body.rstrip()[:-1]
    parts = re.split(r"\s\+\s(?=ROUTED\b)", body, maxsplit=1)
    if len(parts) == 1:
        return body, []
    head, wiring = parts
    wiring = re.sub(r"^ROUTED\s+", "", wiring)
    if re.search(r"\s\+\s", " " + wiring + " "):
        raise ValueError("wiring is followed by other attributes")
    return head, [path.strip() for path in re.split(r"\bNEW\b", wiring)]


def path_elements(path, vias):
    """Elements of one DEF path, in order."""
    tokens = re.findall(r"\([^)]*\)|RECT|\S+", path)
    if not tokens or not re.match(r"^M\d$", tokens[0]):
        raise ValueError(f"path not understood: {path}")
    layer = tokens[0]
    elements = []
    last = None
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token.startswith("("):
            match = POINT.fullmatch(token)
            if not match:
                raise ValueError(f"point not understood in path: {path}")
            x, y, extension = match.groups()
            point = (int(x) if x != "*" else last[0], int(y) if y != "*" else last[1])
            if extension is not None:
                raise ValueError(f"a point with an extension is not handled: {path}")
            if last is not None and tokens[index - 1].startswith("("):
                text = f"{layer} ( {last[0]} {last[1]} ) ( {point[0]} {point[1]} )"
                elements.append(Element("segment", layer, [last, point], text))
            last = point
        elif token == "RECT":
            rect = tokens[index + 1] if index + 1 < len(tokens) else ""
            values = rect.strip("()").split()
            if last is None or len(values) != 4:
                raise ValueError(f"patch not understood in path: {path}")
            values = [int(value) for value in values]
            text = f"{layer} ( {last[0]} {last[1]} ) RECT ( {' '.join(str(value) for value in values)} )"
            elements.append(Element("patch", layer, [last], text, rect=values))
            index += 1
        elif re.match(r"^[A-Za-z_][\w\[\]./-]*$", token) and token not in ("MASK", "VIRTUAL", "STYLE", "TAPER",
                                                                            "TAPERRULE", "SHAPE"):
            touched = vias.get(token) or default_via_layers(token)
            if touched is None or last is None:
                raise ValueError(f"via {token} not understood in path: {path}")
            text = f"{layer} ( {last[0]} {last[1]} ) {token}"
            elements.append(Element("via", layer, [last], text, via=token))
            metals = sorted(name for name in touched if name.startswith("M"))
            others = [name for name in metals if name != layer]
            if layer not in metals or len(others) != 1:
                raise ValueError(f"via {token} does not join {layer} to one other metal: {path}")
            layer = others[0]
        else:
            raise ValueError(f"token {token} not handled in path: {path}")
        index += 1
    if not elements and last is not None:
        raise ValueError(f"path with a point alone: {path}")
    return elements


def element_layers(element, vias):
    if element.kind == "via":
        element.layers = set(vias.get(element.via) or default_via_layers(element.via))
        element.metals = {name for name in element.layers if name.startswith("M")}
    else:
        element.layers = {element.layer}
        element.metals = {element.layer}


def touches(first, second):
    """Whether two elements of one net join on a shared metal."""
    return any(touches_on(first, second, metal) for metal in first.metals & second.metals)


def touches_on(first, second, metal):
    """Whether two elements of one net join on one metal."""
    for metal in {metal} & first.metals & second.metals:
        if first.kind == "segment" and second.kind == "segment":
            (ax, ay), (bx, by) = first.points
            (cx, cy), (dx, dy) = second.points
            if min(ax, bx) <= max(cx, dx) and max(ax, bx) >= min(cx, dx) and \
               min(ay, by) <= max(cy, dy) and max(ay, by) >= min(cy, dy):
                return True
            continue
        for one, other in ((first, second), (second, first)):
            if one.kind != "segment":
                x, y = one.points[0]
                if other.on(metal, x, y):
                    return True
    return False


def prune(elements, pins, held):
    """Removes loose ends; returns the kept elements, the held elements left
    on removed branches' ends, and whether the rest is one piece joining
    every pin."""
    count = len(elements)
    neighbours = [set() for _ in range(count)]
    for first in range(count):
        for second in range(first + 1, count):
            if touches(elements[first], elements[second]):
                neighbours[first].add(second)
                neighbours[second].add(first)
    at_pin = [set() for _ in range(count)]
    for index, element in enumerate(elements):
        for number, shapes in enumerate(pins):
            if any(element.meets_box(metal, box) for metal, box in shapes):
                at_pin[index].add(number)

    # An element is a loose end when the elements it joins all join one
    # another, as at a segment's one end or a via's one metal: taking it away
    # then parts nothing.
    # Patches join nothing: they fill out a via's or a wire's metal, and go
    # with the last element that they touch.
    patches = {index for index, element in enumerate(elements) if element.kind == "patch"}

    def loose(index):
        others = sorted((neighbours[index] & alive) - patches)
        return all(second in neighbours[first] for number, first in enumerate(others) for second in others[number + 1:])

    alive = set(range(count))
    removed_any = True
    while removed_any:
        removed_any = False
        for index in sorted(alive - patches):
            if at_pin[index] or elements[index].layers & held:
                continue
            if loose(index):
                alive.discard(index)
                removed_any = True
    # A held via at the end of a removed branch keeps what touched it on its
    # other metal, so that its pad there keeps the area that the rules ask.
    for index in sorted(alive):
        element = elements[index]
        if element.kind != "via" or not element.layers & held:
            continue
        for metal in sorted(element.metals - held):
            if any(touches_on(element, elements[other], metal) for other in (neighbours[index] & alive) - patches):
                continue
            for other in sorted(neighbours[index] - alive - patches):
                if touches_on(element, elements[other], metal):
                    alive.add(other)
    for index in sorted(patches):
        if not elements[index].layers & held and not (neighbours[index] & alive) - patches:
            alive.discard(index)

    # Loose ends kept on removed branches: held elements, and what their
    # pads keep
    stubs = [index for index in alive - patches if not at_pin[index] and loose(index)]

    # One piece that reaches every pin
    complete = False
    if alive:
        start = min(alive)
        seen = {start}
        stack = [start]
        while stack:
            index = stack.pop()
            for other in neighbours[index] & alive:
                if other not in seen:
                    seen.add(other)
                    stack.append(other)
        reached = set()
        for index in seen:
            reached |= at_pin[index]
        complete = seen == alive and reached == set(range(len(pins)))
    return sorted(alive), stubs, complete


def read_pins(path):
    """Pins of each net, each as its (metal, box) shapes, from rows of
    'net pin metal x1 y1 x2 y2'."""
    shapes = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) == 2 and fields[1] == "-":
                shapes.setdefault(fields[0], {})
                continue
            if len(fields) != 7:
                raise ValueError(f"{path}:{number}: line not understood: {line.strip()}")
            net, pin, metal = fields[:3]
            shapes.setdefault(net, {}).setdefault(pin, []).append((metal, tuple(int(value) for value in fields[3:])))
    return {net: [by_pin[pin] for pin in sorted(by_pin)] for net, by_pin in shapes.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with the ECO's connections")
    parser.add_argument("--pins", required=True, help="each pruned net's pins after the change, by metal and box")
    parser.add_argument("--held", nargs="+", required=True, help="layers whose wiring is never removed")
    parser.add_argument("--out", required=True, help="DEF with the pruned wiring")
    parser.add_argument("--report", required=True, help="table of the pruned nets")
    args = parser.parse_args()

    pins = read_pins(args.pins)
    lines, sections = read_sections(args.def_file)
    vias = via_layers(lines, sections, {})
    entries, order = section_entries(lines, sections["NETS"])
    held = set(args.held)

    missing = sorted(name for name in pins if name not in entries)
    if missing:
        sys.exit(f"def_prune: nets not in {args.def_file}: {' '.join(missing[:10])}")

    rows = []
    for name in sorted(pins):
        head, paths = parse_paths(entries[name])
        elements = []
        for path in paths:
            elements.extend(path_elements(path, vias))
        for element in elements:
            element_layers(element, vias)
        if any(element.layers & held for element in elements):
            kept, stubs, complete = prune(elements, pins[name], held)
        else:
            kept, stubs, complete = [], [], False
        removed = len(elements) - len(kept)
        if removed:
            # The entry is written again, one element a path, in the form
            # that the layout tool writes.
            indent = re.match(r"^(\s*)", entries[name][0]).group(1)
            rebuilt = [indent + head]
            for number, index in enumerate(kept):
                rebuilt.append(indent + "  " + ("+ ROUTED " if number == 0 else "NEW ") + elements[index].text)
            rebuilt[-1] += " ;"
            entries[name] = rebuilt
        held_kept = sum(1 for index in kept if elements[index].layers & held)
        rows.append((name, len(elements), removed, held_kept, len(stubs), "yes" if complete else "no"))
        print(f"def_prune: {name}: {len(elements)} elements, {removed} removed, {held_kept} on held layers kept, "
              f"{len(stubs)} loose ends kept, {'complete' if complete else 'to be routed on'}")

    start, end = sections["NETS"]
    body = []
    for name in order:
        body.extend(entries[name])
    with open(args.out, "w") as file:
        file.write("\n".join(lines[:start + 1] + body + lines[end:]))
    with open(args.report, "w") as file:
        file.write("# Nets cut back to the pins they keep, written by flow/top/def_prune.py\n")
        file.write("net\telements\tremoved\theld_kept\tloose_ends\tcomplete\n")
        for row in rows:
            file.write("\t".join(str(value) for value in row) + "\n")


if __name__ == "__main__":
    try:
        main()
    except ValueError as error:
        sys.exit(f"def_prune: {error}")
