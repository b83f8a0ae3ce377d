# ============================================================================
# def_nets.py : DEF sections and net wiring by layer
# ============================================================================

import re

NET_NAME = re.compile(r"^\s*-\s+(\S+)")


def read_sections(path):
    """The DEF's lines, and each section's first and last line index."""
    with open(path) as file:
        lines = file.read().split("\n")
    sections = {}
    for index, line in enumerate(lines):
        match = re.match(r"^(\w+) (\d+) ;$", line)
        if match and match.group(1) in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES",
                                         "REGIONS", "GROUPS", "NONDEFAULTRULES", "FILLS"):
            start = index
            name = match.group(1)
        elif line == "END " + locals().get("name", ""):
            sections[name] = (start, index)
    return lines, sections


def section_entries(lines, span):
    """Entries of a section, by name, each as its lines in order."""
    entries = {}
    order = []
    start, end = span
    current = None
    for line in lines[start + 1:end]:
        match = NET_NAME.match(line)
        if match and line.lstrip().startswith("- "):
            current = match.group(1)
            if current in entries:
                raise ValueError(f"entry {current} appears twice")
            entries[current] = [line]
            order.append(current)
        elif current is None:
            raise ValueError(f"line outside an entry: {line}")
        else:
            entries[current].append(line)
    return entries, order


def via_layers(lines, sections, tech_vias):
    """Layers that each via touches: its cut and both metals."""
    layers = dict(tech_vias)
    if "VIAS" in sections:
        entries, _ = section_entries(lines, sections["VIAS"])
        for name, text in entries.items():
            body = " ".join(text)
            found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
            if found:
                layers[name] = set(found.groups())
            else:
                layers[name] = set(re.findall(r"\bRECT (\S+)", body)) | set(re.findall(r"\bPOLYGON (\S+)", body))
    return layers


def default_via_layers(name):
    """Layers of a kit via from its name (VIA45, VIA45_1_2_58_58)."""
    match = re.match(r"VIA(\d)(\d)", name)
    if not match:
        return None
    low, high = match.groups()
    return {f"M{low}", f"V{low}", f"M{high}"}


def connections(text):
    """Pins of a net entry, as (instance, pin) pairs."""
    body = " ".join(text)
    head = re.split(r"\s\+\s", body, maxsplit=1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def wiring(text, vias):
    """Wire elements of a net or special net entry, by layer: segments,
    patches and vias with their places, as comparable tuples."""
    body = " ".join(line.strip() for line in text)
    by_layer = {}
    for part in re.split(r"\+ (?=(?:ROUTED|FIXED|COVER|NOSHIELD|SHIELD)\b)|\bNEW\b", body):
        part = re.sub(r"^(ROUTED|FIXED|COVER|NOSHIELD)\s+", "", part.strip())
        tokens = part.replace(";", " ").split()
        if not tokens or not re.match(r"^(M\d|V\d|Pad)$", tokens[0]):
            continue
        layer = tokens[0]
        rest = " ".join(tokens[1:])
        rest = re.split(r"\s\+\s(?!SHAPE|MASK)", " " + rest)[0]
        last = None
        prior = None
        for item in re.finditer(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+(-?\d+))?\s*\)|RECT\s*\(\s*([-\d\s]+)\)|(\S+)", rest):
            x, y, extension, rect, word = item.groups()
            if x is not None:
                point = (int(x) if x != "*" else last[0], int(y) if y != "*" else last[1], extension)
                if last is not None and prior == "point":
                    by_layer.setdefault(layer, set()).add(("wire", rest_width(tokens), tuple(sorted([last, point]))))
                last = point
                prior = "point"
            elif rect is not None:
                by_layer.setdefault(layer, set()).add(("patch", last[:2], tuple(int(v) for v in rect.split())))
                prior = "rect"
            elif word in ("+", "SHAPE", "MASK", "VIRTUAL", "STYLE", "TAPER", "TAPERRULE") or re.match(r"^\d+$", word) \
                    or word in ("RING", "PADRING", "BLOCKRING", "STRIPE", "FOLLOWPIN", "IOWIRE", "COREWIRE",
                                "BLOCKWIRE", "BLOCKAGEWIRE", "FILLWIRE", "FILLWIREOPC", "DRCFILL"):
                prior = "word"
            else:
                touched = vias.get(word) or default_via_layers(word)
                if touched is None:
                    raise ValueError(f"via {word} has no known layers")
                for via_layer in touched:
                    by_layer.setdefault(via_layer, set()).add(("via", word, last[:2]))
                prior = "via"
    return by_layer


def rest_width(tokens):
    """Width of a special wire (the token after the layer), or None."""
    if len(tokens) > 1 and re.match(r"^\d+$", tokens[1]):
        return int(tokens[1])
    return None
