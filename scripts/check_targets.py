#!/usr/bin/env python3
# ============================================================================
# check_targets.py : utilization, channels, SLVT share and summed IR drop
# ============================================================================

import argparse
import csv
import glob
import json
import os
import re
import sys

CHECKS = ("utilization", "channels", "slvt", "ir")


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------


def read_text(path):
    if not os.path.isfile(path):
        raise CannotRun(f"missing file {path}")
    return open(path, errors="replace").read()


def read_lef(paths):
    """Size and class of every macro in the given LEF files."""
    macros = {}
    for path in paths:
        macro = None
        for number, line in enumerate(read_text(path).splitlines(), 1):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"size": None, "class": None}
            elif macro and words[:1] == ["SIZE"]:
                if len(words) < 4 or words[2] != "BY":
                    raise CannotRun(f"{path}:{number}: SIZE not understood: {line.strip()}")
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ["CLASS"]:
                macros[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words == ["END", macro]:
                macro = None
    return macros


def read_def(path, macros):
    """Components and row extent of a DEF, with every master's LEF entry."""
    text = re.sub(r"^[ \t]*#.*$", "", read_text(path), flags=re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CannotRun(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise CannotRun(f"{path}: no COMPONENTS section")
    statements = [s.strip() for s in section.group(2).split(";") if s.strip()]
    if len(statements) != int(section.group(1)):
        raise CannotRun(f"{path}: COMPONENTS declares {section.group(1)}, holds {len(statements)}")
    components = []
    for statement in statements:
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", statement, re.S)
        if not match:
            raise CannotRun(f"{path}: component not understood: {statement[:80]}")
        name, master, rest = match.groups()
        if master not in macros or macros[master]["size"] is None:
            raise CannotRun(f"{path}: no LEF size for {master}")
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        component = {"name": name, "master": master, "class": macros[master]["class"],
                     "size": macros[master]["size"]}
        if place:
            component.update(x=int(place.group(2)) / scale, y=int(place.group(3)) / scale,
                             orient=place.group(4))
        components.append(component)
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        if site not in macros or macros[site]["size"] is None:
            raise CannotRun(f"{path}: no LEF size for site {site}")
        rows.append((int(x) / scale, int(y) / scale,
                     int(x) / scale + int(count_x) * int(step_x) / scale,
                     int(y) / scale + macros[site]["size"][1]))
    return {"components": components, "rows": rows}


def read_sites(paths):
    """SITE sizes of the technology and cell LEFs, kept beside the macros."""
    sites = {}
    for path in paths:
        site = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "SITE":
                site = words[1]
            elif site and words[:1] == ["SIZE"] and len(words) >= 4:
                sites[site] = {"size": (float(words[1]), float(words[3])), "class": "SITE"}
            elif site and words == ["END", site]:
                site = None
    return sites


def read_figure(path, name):
    """A figure of a sign-off report, from its summary or from one of its checks."""
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise CannotRun(f"{path}: not JSON ({error})")
    if name in report.get("figures", {}):
        return float(report["figures"][name])
    for check in report.get("checks", {}).values():
        if name in check.get("figures", {}):
            return float(check["figures"][name])
    raise CannotRun(f"{path}: no figure {name}")


def read_voltages(path):
    """Rows of an IR voltage file: instance, position and voltage."""
    rows = []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        missing = {"Instance", "Voltage"} - set(reader.fieldnames or [])
        if missing:
            raise CannotRun(f"{path}: no column {', '.join(sorted(missing))}")
        for number, row in enumerate(reader, 2):
            try:
                voltage = float(row["Voltage"])
            except (TypeError, ValueError):
                raise CannotRun(f"{path}:{number}: voltage not understood: {row['Voltage']}")
            rows.append({"instance": (row["Instance"] or "").replace("\\", ""), "voltage": voltage,
                         "where": f"({row.get('X location', '?')}, {row.get('Y location', '?')})"})
    if not rows:
        raise CannotRun(f"{path}: no voltages")
    return rows


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------


class Report:
    def __init__(self):
        self.failed = []
        self.passed = []

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:16s} {detail}")
        (self.passed if passed else self.failed).append(name)


def footprint(component):
    width, height = component["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check_utilization(args, macros, report):
    if args.bank_report:
        value = read_figure(args.bank_report, "utilisation_pct")
        source = f"utilisation_pct of {args.bank_report}"
    else:
        design = read_def(args.bank_def, macros)
        if not design["rows"]:
            raise CannotRun(f"{args.bank_def}: no ROW statements")
        used = sum(c["size"][0] * c["size"][1] for c in design["components"] if c["class"] != "CORE SPACER")
        core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
                max(r[2] for r in design["rows"]), max(r[3] for r in design["rows"]))
        area = (core[2] - core[0]) * (core[3] - core[1])
        value = 100 * used / area
        source = f"cells, taps and SRAMs {used:.1f} um2 over the core {area:.1f} um2 of {args.bank_def}"
    low, high = args.utilization - args.utilization_tolerance, args.utilization + args.utilization_tolerance
    report.check("utilization", low <= value <= high,
                 f"bank {value:.1f}%, target {args.utilization:g}% within {low:g} to {high:g}% ({source})")


def check_channels(args, macros, report):
    design = read_def(args.top_def, macros)
    banks = [c for c in design["components"] if c["master"] == args.block_master]
    unplaced = [c["name"] for c in banks if "x" not in c]
    if not banks or unplaced:
        raise CannotRun(f"{args.top_def}: {len(banks)} instances of {args.block_master}, unplaced {unplaced}")
    boxes = sorted(((footprint(c), c["name"]) for c in banks), key=lambda item: (item[0][1], item[0][0]))

    # Banks whose vertical extents overlap share a row
    rows = []
    for box, name in boxes:
        for row in rows:
            if box[1] < row[0][0][3] and row[0][0][1] < box[3]:
                row.append((box, name))
                break
        else:
            rows.append([(box, name)])

    gaps = []
    for row in rows:
        row.sort(key=lambda item: item[0][0])
        for (west, west_name), (east, east_name) in zip(row, row[1:]):
            gaps.append((east[0] - west[2], west_name, east_name))
    shape = " and ".join(str(len(row)) for row in rows)
    wrong = [f"{west} to {east} {gap:.3f} um" for gap, west, east in gaps if not 0 <= gap <= args.channel_max]
    widest = max(gaps, default=(0.0, "-", "-"))
    report.check("channels", bool(gaps) and not wrong,
                 f"{len(banks)} banks in rows of {shape}, {len(gaps)} channels, widest {widest[0]:.3f} um"
                 f" ({widest[1]} to {widest[2]}), at most {args.channel_max:g} um"
                 + (f", wrong: {'; '.join(wrong[:3])}" if wrong else ""))
    if len(rows) == 2:
        south = max(box[3] for box, _ in rows[0])
        north = min(box[1] for box, _ in rows[1])
        print(f"      spine between the rows {north - south:.3f} um high, the top's logic, not a channel")


def check_slvt(args, macros, report):
    for level, path in (("bank", args.bank_def), ("top", args.top_def)):
        design = read_def(path, macros)
        logic = [c for c in design["components"]
                 if c["class"] not in ("BLOCK", "CORE SPACER", "CORE WELLTAP")]
        slvt = [c for c in logic if c["master"].endswith(args.slvt_suffix)]
        share = 100 * len(slvt) / len(logic) if logic else 100.0
        report.check(f"slvt_{level}", bool(logic) and share <= args.slvt_max,
                     f"{len(slvt)} of {len(logic)} cells SLVT ({share:.1f}%), at most {args.slvt_max:g}%"
                     f" ({path}, taps, fill, decaps and macros left out)")


def rail_files(folder):
    if not os.path.isdir(folder):
        raise CannotRun(f"missing folder {folder}")
    files = {os.path.basename(path)[:-len(".voltage.csv")]: path
             for path in glob.glob(os.path.join(folder, "*.voltage.csv"))}
    if not files:
        raise CannotRun(f"{folder}: no voltage files")
    return files


def check_ir(args, report):
    # The supply is the one that the sign-off run measured its share against
    supply = {}
    for level, path in (("bank", args.bank_report), ("top", args.top_report)):
        percent = read_figure(path, "ir_drop_pct")
        millivolts = read_figure(path, "ir_drop_mv")
        if percent <= 0:
            raise CannotRun(f"{path}: ir_drop_pct is {percent}, so the supply can't be derived")
        supply[level] = millivolts / percent / 10
    bank_files, top_files = rail_files(args.bank_ir), rail_files(args.top_ir)
    if set(bank_files) != set(top_files):
        raise CannotRun(f"rails differ: bank {sorted(bank_files)}, top {sorted(top_files)}")
    print(f"      supply {supply['bank']:.3f} V at the bank, {supply['top']:.3f} V at the top")

    for rail in sorted(bank_files):
        drops = {}
        for level, path in (("bank", bank_files[rail]), ("top", top_files[rail])):
            rows = read_voltages(path)
            high = max(row["voltage"] for row in rows)
            nominal = supply[level] if high > supply[level] / 2 else 0.0
            if level == "top":
                rows = [row for row in rows if re.fullmatch(args.bank_instances, row["instance"])]
                if not rows:
                    raise CannotRun(f"{path}: no row at an instance matching {args.bank_instances}")
            worst = max(rows, key=lambda row: abs(row["voltage"] - nominal))
            drops[level] = (100 * abs(worst["voltage"] - nominal) / supply[level], worst)
        total = drops["bank"][0] + drops["top"][0]
        report.check(f"ir_{rail}", total <= args.ir_max,
                     f"bank {drops['bank'][0]:.3f}% at {drops['bank'][1]['instance']} {drops['bank'][1]['where']}"
                     f" + top {drops['top'][0]:.3f}% at {drops['top'][1]['instance']} {drops['top'][1]['where']}"
                     f" = {total:.3f}%, at most {args.ir_max:g}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", default=",".join(CHECKS), help="comma-separated subset of " + ", ".join(CHECKS))
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--block-master", default="rxdll_bank")
    parser.add_argument("--bank-def")
    parser.add_argument("--top-def")
    parser.add_argument("--bank-report", help="the bank's sign-off report.json")
    parser.add_argument("--top-report", help="the top's sign-off report.json")
    parser.add_argument("--bank-ir", help="the bank's sign-off ir folder")
    parser.add_argument("--top-ir", help="the top's sign-off ir folder")
    parser.add_argument("--bank-instances", default=r"u_bank\d+")
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--utilization-tolerance", type=float, required=True)
    parser.add_argument("--channel-max", type=float, required=True)
    parser.add_argument("--slvt-max", type=float, required=True)
    parser.add_argument("--slvt-suffix", default="_ASAP7_75t_SL")
    parser.add_argument("--ir-max", type=float, required=True)
    args = parser.parse_args()

    selected = [name for name in args.only.split(",") if name]
    unknown = set(selected) - set(CHECKS)
    if unknown or not selected:
        print(f"check_targets: FAIL (unknown checks {sorted(unknown)})")
        return 1
    needs = {"utilization": ["bank_def"] if not args.bank_report else [],
             "channels": ["top_def"], "slvt": ["bank_def", "top_def"],
             "ir": ["bank_report", "top_report", "bank_ir", "top_ir"]}
    report = Report()
    try:
        for name in selected:
            for option in needs[name]:
                if getattr(args, option) is None:
                    raise CannotRun(f"{name} needs --{option.replace('_', '-')}")
        macros = read_lef(args.lef)
        macros.update(read_sites(args.lef))
        print(f"check_targets: {len(args.lef)} LEF files, {', '.join(selected)}")
        if "utilization" in selected:
            check_utilization(args, macros, report)
        if "channels" in selected:
            check_channels(args, macros, report)
        if "slvt" in selected:
            check_slvt(args, macros, report)
        if "ir" in selected:
            check_ir(args, report)
    except CannotRun as reason:
        print(f"check_targets: FAIL (cannot run: {reason})")
        return 1

    left_out = [name for name in CHECKS if name not in selected]
    if report.failed:
        print(f"check_targets: FAIL ({', '.join(report.failed)})")
        return 1
    if left_out:
        print(f"check_targets: PARTIAL, {len(report.passed)} passed, not run: {', '.join(left_out)}")
        return 0
    print("check_targets: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
