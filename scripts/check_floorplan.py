#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed DEF against the floorplan and scan targets
# ============================================================================

import argparse
import fnmatch
import glob
import os
import re
import sys

# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------


def read_settings(path):
    """Read the `set NAME VALUE` lines of a flow settings file."""
    text = open(path).read()
    settings = {}
    position = 0
    line_number = 1
    pattern = re.compile(r"[ \t]*set[ \t]+(\w+)[ \t]+")
    while position < len(text):
        end = text.find("\n", position)
        end = len(text) if end < 0 else end
        line = text[position:end].strip()
        if line == "" or line.startswith("#"):
            line_number += 1
            position = end + 1
            continue
        match = pattern.match(text, position)
        if not match:
            raise SystemExit(f"{path}:{line_number}: line not understood: {line}")
        name = match.group(1)
        cursor = match.end()
        if text[cursor] == "{":
            depth = 0
            start = cursor
            while True:
                if text[cursor] == "{":
                    depth += 1
                elif text[cursor] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                cursor += 1
                if cursor >= len(text):
                    raise SystemExit(f"{path}:{line_number}: unbalanced braces")
            value = text[start + 1:cursor].split()
            cursor += 1
        else:
            word = re.match(r"\S+", text[cursor:]).group(0)
            value = word
            cursor += len(word)
        rest = text[cursor:text.find("\n", cursor) if text.find("\n", cursor) >= 0 else len(text)]
        if rest.strip() and not rest.strip().startswith(";#"):
            raise SystemExit(f"{path}:{line_number}: text after the value: {rest.strip()}")
        line_number += text.count("\n", position, cursor)
        settings[name] = value
        position = cursor
    return settings


def read_lef_sizes(folder):
    """Size and class of every LEF macro in a folder."""
    sizes = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.lef"))):
        macro = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                sizes[macro] = {"width": None, "height": None, "class": None}
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro]["width"] = float(words[1])
                sizes[macro]["height"] = float(words[3])
            elif macro and len(words) >= 2 and words[0] == "CLASS":
                sizes[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
    return sizes


DEF_ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
              "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}


def def_statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path):
    text = re.sub(r"^[ \t]*#.*$", "", open(path).read(), flags=re.M)
    design = {"components": [], "pins": [], "blockages": [], "rows": [], "special_layers": set()}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise SystemExit(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise SystemExit(f"{path}: no rectangular DIEAREA")
    design["die"] = [int(value) / scale for value in die.groups()]

    for statement in def_statements(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise SystemExit(f"{path}: component not understood: {statement[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        component = {"name": name, "master": master, "status": None}
        if place:
            component.update(status=place.group(1), x=int(place.group(2)) / scale,
                             y=int(place.group(3)) / scale, orient=DEF_ORIENT.get(place.group(4), place.group(4)))
        design["components"].append(component)

    for statement in def_statements(text, "PINS"):
        match = re.match(r"-\s+(\S+)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        shape = re.search(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        pin = {"name": match.group(1), "layer": layer.group(1) if layer else None,
               "use": use.group(1) if use else "SIGNAL"}
        if place:
            pin.update(x=int(place.group(2)) / scale, y=int(place.group(3)) / scale)
            if shape:
                pin["box"] = pin_box(pin["x"], pin["y"], place.group(4),
                                     [int(value) / scale for value in shape.groups()])
        design["pins"].append(pin)

    for statement in def_statements(text, "BLOCKAGES"):
        if "PLACEMENT" not in statement:
            continue
        for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            design["blockages"].append([int(value) / scale for value in rect])

    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append({"x": int(x) / scale, "y": int(y) / scale,
                               "width": int(count_x) * int(step_x) / scale})

    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    design["straps"] = []
    if special:
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+\d+", special.group(1)):
            design["special_layers"].add(layer)
        wire = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(?:\s+\+\s+SHAPE\s+\w+)?"
                          r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")
        for layer, wire_width, x1, y1, x2, y2 in wire.findall(special.group(1)):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = int(wire_width) / scale / 2
            xs = sorted([int(x1) / scale, int(x2) / scale])
            ys = sorted([int(y1) / scale, int(y2) / scale])
            if xs[0] == xs[1]:
                box = [xs[0] - half, ys[0], xs[0] + half, ys[1]]
            else:
                box = [xs[0], ys[0] - half, xs[1], ys[0] + half]
            design["straps"].append({"layer": layer, "box": box})
    return design


def pin_box(x, y, orient, shape):
    """A pin shape moved to its placed location and orientation."""
    x1, y1, x2, y2 = shape
    turned = {"N": (x1, y1, x2, y2), "S": (-x2, -y2, -x1, -y1), "W": (-y2, x1, -y1, x2),
              "E": (y1, -x2, y2, -x1), "FN": (-x2, y1, -x1, y2), "FS": (x1, -y2, x2, -y1),
              "FW": (y1, x1, y2, x2), "FE": (-y2, -x2, -y1, -x1)}[orient]
    return [x + turned[0], y + turned[1], x + turned[2], y + turned[3]]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------


class Report:
    def __init__(self):
        self.failed = []

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:18s} {detail}")
        if not passed:
            self.failed.append(name)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def covered(box, rects):
    """True if the union of rects covers box, judged on a 0.1 um grid."""
    step = 0.1
    x = box[0] + step / 2
    while x < box[2]:
        y = box[1] + step / 2
        while y < box[3]:
            if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rects):
                return False
            y += step
        x += step
    return True


def footprint(component, size):
    width, height = size["width"], size["height"]
    if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def layer_level(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--package", required=True, help="rxdll_pkg.sv, for the declared scan chains")
    parser.add_argument("--chains-constant", required=True)
    parser.add_argument("--limits", required=True, help="the level's locked limits, for the top layer")
    parser.add_argument("--band", nargs=2, type=float, default=[0.53, 0.59])
    parser.add_argument("--slvt-max", type=float, default=0.28)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef_dir)
    design = read_def(args.def_file)
    report = Report()
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"check_floorplan: {args.def_file}, die {width:.3f} x {height:.3f} um")

    missing = sorted({c["master"] for c in design["components"] if c["master"] not in sizes})
    if missing:
        raise SystemExit(f"check_floorplan: no LEF size for {', '.join(missing[:5])}")

    sram_master = settings["sram_master"]
    halo = float(settings["sram_halo"])
    srams = [c for c in design["components"] if c["master"] == sram_master]
    cells = [c for c in design["components"] if sizes[c["master"]]["class"] != "BLOCK"]

    # Utilization
    unplaced = [c["name"] for c in design["components"] if c["status"] is None]
    report.check("placed", not unplaced, f"{len(design['components'])} components, {len(unplaced)} unplaced")
    cell_area = sum(sizes[c["master"]]["width"] * sizes[c["master"]]["height"] for c in cells)
    macro_area = sum(sizes[c["master"]]["width"] * sizes[c["master"]]["height"] for c in srams)
    core_area = width * height
    keepouts = []
    for sram in srams:
        if sram["status"] is None:
            continue
        box = footprint(sram, sizes[sram_master])
        keepouts.append([max(die[0], box[0] - halo), max(die[1], box[1] - halo),
                         min(die[2], box[2] + halo), min(die[3], box[3] + halo)])
    keepout_area = sum((k[2] - k[0]) * (k[3] - k[1]) for k in keepouts)
    # The sign-off measure: cells, taps and macros over the core
    utilization = (cell_area + macro_area) / core_area
    report.check("utilization", args.band[0] <= utilization <= args.band[1],
                 f"(cells and taps {cell_area:.1f} + SRAMs {macro_area:.1f}) / core {core_area:.1f}"
                 f" = {100 * utilization:.1f}%, band {100 * args.band[0]:.0f} to {100 * args.band[1]:.0f}%"
                 f" (SRAM keep-outs {keepout_area:.1f} um2)")

    # SRAM placement, orientation and keep-outs
    report.check("sram_count", len(srams) == 2, f"{len(srams)} instances of {sram_master}")
    centre_x = (die[0] + die[2]) / 2
    allowed = {settings["sram_west_orient"]: "east", settings["sram_east_orient"]: "west"}
    for sram in srams:
        if sram["status"] is None:
            continue
        box = footprint(sram, sizes[sram_master])
        # The LEF puts every signal pin on the macro's own west edge.
        pin_side = {"R0": "west", "MX": "west", "MY": "east", "R180": "east"}.get(sram["orient"], "turned")
        wanted = "east" if (box[0] + box[2]) / 2 < centre_x else "west"
        report.check("sram_orientation", sram["orient"] in allowed and pin_side == wanted,
                     f"{sram['name']} {sram['orient']}, pin edge {pin_side}, centre to the {wanted}")
        report.check("sram_outer_edge", abs(box[1] - die[1]) < 1e-3 and sram["status"] in ("FIXED", "FIRM"),
                     f"{sram['name']} lower edge at y {box[1]:.3f}, die at {die[1]:.3f}, {sram['status']}")
        keepout = [max(die[0], box[0] - halo), max(die[1], box[1] - halo),
                   min(die[2], box[2] + halo), min(die[3], box[3] + halo)]
        report.check("sram_keepout", covered(keepout, design["blockages"]),
                     f"{sram['name']} keep-out {keepout[0]:.2f} {keepout[1]:.2f} {keepout[2]:.2f} {keepout[3]:.2f}"
                     " against the placement blockages")
        intruders = [c["name"] for c in cells if c["status"] is not None
                     and overlaps(footprint(c, sizes[c["master"]]), keepout)]
        report.check("sram_halo_cells", not intruders,
                     f"{sram['name']}: {len(intruders)} cells inside the {halo} um halo {intruders[:3]}")
        rows_in = [r for r in design["rows"] if overlaps([r["x"], r["y"], r["x"] + r["width"], r["y"] + 0.27], keepout)]
        report.check("sram_halo_rows", not rows_in, f"{sram['name']}: {len(rows_in)} rows inside the halo")

    # Pin sides and layers
    sides = {"west": settings["west_pins"], "east": settings["east_pins"], "north": settings["north_pins"]}
    layers = {"west": settings["pin_layer_vertical_edge"], "east": settings["pin_layer_vertical_edge"],
              "north": settings["pin_layer_horizontal_edge"]}
    floor = max((k[3] for k in keepouts), default=die[1])
    wrong = []
    signal_pins = [p for p in design["pins"] if p["use"] not in ("POWER", "GROUND")]
    for pin in signal_pins:
        name = pin["name"]
        if "x" not in pin:
            wrong.append(f"{name} unplaced")
            continue
        listed = [side for side, patterns in sides.items()
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        at = ("west" if abs(pin["x"] - die[0]) < 0.1 else "east" if abs(pin["x"] - die[2]) < 0.1
              else "south" if abs(pin["y"] - die[1]) < 0.1 else "north" if abs(pin["y"] - die[3]) < 0.1 else "inside")
        if len(listed) != 1:
            wrong.append(f"{name} listed for {listed or 'no side'}")
        elif at != listed[0]:
            wrong.append(f"{name} on the {at} edge, listed {listed[0]}")
        elif pin["layer"] != layers[at]:
            wrong.append(f"{name} on {pin['layer']}, wanted {layers[at]}")
        elif at in ("west", "east") and pin["y"] < floor:
            wrong.append(f"{name} beside the SRAM keep-out at y {pin['y']:.2f}")
    report.check("pin_sides", not wrong, f"{len(signal_pins)} signal pins; {len(wrong)} misplaced {wrong[:4]}")

    # Pins clear of the supply straps by the straps' own spacing, which is the
    # layer's spacing beside a wide wire
    clearance = float(settings["strap_spacing"])
    crowded = []
    for pin in signal_pins:
        if "box" not in pin:
            continue
        grown = [pin["box"][0] - clearance, pin["box"][1] - clearance,
                 pin["box"][2] + clearance, pin["box"][3] + clearance]
        if any(strap["layer"] == pin["layer"] and overlaps(grown, strap["box"]) for strap in design["straps"]):
            crowded.append(pin["name"])
    report.check("pin_straps", not crowded,
                 f"{len(crowded)} signal pins within {clearance} um of a supply strap {crowded[:4]}")

    # Scan
    package = open(args.package).read()
    declared = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % re.escape(args.chains_constant), package)
    chains = int(settings["scan_chains"])
    scan_in = [p for p in signal_pins if re.fullmatch(r"scan_in\[\d+\]", p["name"])]
    scan_out = [p for p in signal_pins if re.fullmatch(r"scan_out\[\d+\]", p["name"])]
    report.check("scan_chains", declared is not None and int(declared.group(1)) == chains == len(scan_in) == len(scan_out),
                 f"{args.chains_constant} = {declared.group(1) if declared else 'missing'}, settings {chains},"
                 f" ports scan_in {len(scan_in)} and scan_out {len(scan_out)}")
    swap = settings["scan_swap"]
    scan_masters = set(swap[1::2])
    plain = [c["name"] for c in cells if c["master"] in set(swap[0::2])
             or re.match(r"(DFF|DHL|DLL)", c["master"])]
    flops = [c for c in cells if c["master"] in scan_masters]
    report.check("scan_flops", not plain and flops, f"{len(flops)} scan flops, {len(plain)} flops without scan {plain[:3]}")

    # Threshold mix
    logic = [c for c in cells if sizes[c["master"]]["class"] != "CORE WELLTAP"]
    slvt = [c for c in logic if c["master"].endswith("_ASAP7_75t_SL")]
    share = len(slvt) / len(logic) if logic else 1.0
    report.check("slvt_share", logic and share <= args.slvt_max,
                 f"{len(slvt)} of {len(logic)} cells SLVT ({100 * share:.1f}%), at most {100 * args.slvt_max:.0f}%")

    # Routing layers
    limits = open(args.limits).read()
    top_layer = re.search(r'^\s*top_layer\s*=\s*"(\w+)"', limits, re.M)
    top_supply = re.search(r'^\s*top_supply_layer\s*=\s*"(\w+)"', limits, re.M)
    if not top_layer or not top_supply:
        raise SystemExit(f"check_floorplan: {args.limits} gives no top_layer or top_supply_layer")
    highest = layer_level(top_layer.group(1))
    used_pins = {p["layer"] for p in signal_pins if p["layer"]}
    report.check("routing_layers",
                 layer_level(settings["max_routing_layer"]) == highest
                 and layer_level(settings["min_routing_layer"]) >= 1
                 and all(layer_level(layer) is not None and layer_level(layer) <= highest for layer in used_pins),
                 f"settings {settings['min_routing_layer']} to {settings['max_routing_layer']},"
                 f" limit {top_layer.group(1)}, pin layers {sorted(used_pins)}")
    supply_highest = layer_level(top_supply.group(1))
    report.check("supply_layers",
                 design["special_layers"] != set()
                 and all(layer_level(layer) is not None and layer_level(layer) <= supply_highest
                         for layer in design["special_layers"]),
                 f"grid on {sorted(design['special_layers'], key=lambda l: layer_level(l) or 99)},"
                 f" limit {top_supply.group(1)}")

    if report.failed:
        print(f"check_floorplan: FAIL ({', '.join(sorted(set(report.failed)))})")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
