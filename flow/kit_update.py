#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import re
import shutil
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

# KIT LAYOUT
# The flow's five Liberty groups in each threshold voltage, by the date in their names
GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
VOLTAGES = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
CORNERS = ("SS", "TT", "FF")

# BANNED CELLS
WEAK_DRIVE = re.compile(r"^\w+xp33_ASAP7_75t_(L|R|SL)$")
SLVT_GATE = re.compile(r"^ICG\w*_ASAP7_75t_SL$")
CELL_START = re.compile(r'^[ \t]*cell[ \t]*\([ \t]*"?([A-Za-z0-9_]+)"?[ \t]*\)[ \t]*\{', re.M)
LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:\\.|[^"\\])*"|[{}]', re.S)


class KitError(Exception):
    pass


def fail(message):
    raise KitError(message)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def liberty_path(lib_dir, group, voltage, corner):
    stem = f"asap7sc7p5t_{group}_{voltage}_{corner}_nldm_{GROUPS[group]}.lib"
    for name in (stem, stem + ".gz"):
        if (lib_dir / name).is_file():
            return lib_dir / name
    return lib_dir / stem


def inputs(args):
    libs = {(corner, voltage, group): liberty_path(args.lib_dir, group, voltage, corner)
            for corner in CORNERS for voltage in VOLTAGES for group in GROUPS}
    return libs, [args.tech_lef, args.rules, args.layer_rc, *libs.values()]


# TECHNOLOGY LEF
# OpenRCX numbers the routing layers in their LEF order, so the rules' "Metal 3" is the
# third routing layer; the mapping is read from the LEF instead of assumed.
def routing_layers(text):
    layers = []
    for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", match.group(2), re.M):
            layers.append(match.group(1))
    return layers


def scale_lef(text, layers, scale):
    changes = []

    def scale_value(layer, match):
        old = float(match.group(3))
        new = old * scale
        changes.append((layer, match.group(2), old, new))
        return f"{match.group(1)}{new:.6g}{match.group(4)}"

    def scale_block(match):
        if match.group(1) not in layers:
            return match.group(0)
        return re.sub(r"^(\s*(CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+)([-0-9.eE+]+)(\s*;)",
                      lambda value: scale_value(match.group(1), value), match.group(0), flags=re.M)

    text = re.sub(r"^LAYER\s+(\S+)\s*$.*?^END\s+\1\s*$", scale_block, text, flags=re.M | re.S)
    return text, changes


# EXTRACTION RULES
# In every table of a metal, a row holds distance, coupling, fringe and resistance. The
# RESOVER tables carry resistance only and stay as they are.
def scale_rules(text, metal_layers, scale):
    lines = text.split("\n")
    metal, kind, in_table, table_start = None, None, False, 0
    stats = {}
    header = re.compile(r"^Metal\s+(\d+)\s+(RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b")
    structure = re.compile(r"^(Extraction Rules|DIAGMODEL|LayerCount|DensityRate|DensityModel|END DensityModel"
                           r"|WIDTH Table)\b")
    layer_count = re.search(r"^LayerCount\s+(\d+)", text, re.M)
    if not layer_count:
        fail("extraction rules: no LayerCount line")

    for index, line in enumerate(lines):
        match = header.match(line)
        if match:
            metal, kind, in_table, table_start = int(match.group(1)), match.group(2), False, index
            continue
        if line.startswith("DIST count"):
            in_table = True
            if kind != "RESOVER" and metal in metal_layers:
                stats.setdefault(metal, {"tables": 0, "values": 0, "old": 0.0, "new": 0.0, "sample": None})
                stats[metal]["tables"] += 1
            continue
        if line.startswith("END DIST"):
            in_table = False
            continue
        if not in_table:
            if line.strip() and not structure.match(line):
                fail(f"extraction rules: line {index + 1} is not understood: {line!r}")
            continue
        if kind == "RESOVER" or metal not in metal_layers:
            continue

        fields, changed = line.split(), False
        if len(fields) != 4:
            fail(f"extraction rules: line {index + 1} is not a table row: {line!r}")
        for column in (1, 2):
            old = float(fields[column])
            if old == 0.0:
                continue
            new = old * scale
            fields[column] = f"{new:.6g}"
            entry = stats[metal]
            entry["values"] += 1
            entry["old"] += old
            entry["new"] += float(fields[column])
            if entry["sample"] is None:
                entry["sample"] = (f"{lines[table_start]}, distance {fields[0]}", old, float(fields[column]))
            changed = True
        if changed:
            lines[index] = " ".join(fields)

    return "\n".join(lines), int(layer_count.group(1)), stats


# LAYER RC OF THE ESTIMATES
def scale_layer_rc(text, layers, scale):
    changes = []

    def scale_line(match):
        command, target = match.group(1), match.group(2)
        if command == "set_layer_rc -layer" and target not in layers:
            return match.group(0)
        old = float(match.group(4))
        new = old * scale
        changes.append((command.split()[0], target, old, new))
        return f"{command} {target}{match.group(3)}{new:.6g}"

    pattern = r"^(set_layer_rc -layer|set_wire_rc) (\S+)(.*?-capacitance )([-0-9.eE+]+)"
    text = re.sub(pattern, scale_line, text, flags=re.M)
    return text, changes


# LIBERTY
def cell_end(text, start):
    depth = 0
    for token in LIBERTY_TOKEN.finditer(text, text.index("{", start)):
        if token.group(0) == "{":
            depth += 1
        elif token.group(0) == "}":
            depth -= 1
            if depth == 0:
                end = token.end()
                return end + 1 if text.startswith("\n", end) else end
    fail("unbalanced braces")


def strip_liberty(job):
    source, target, suffix = job
    opener = gzip.open if source.suffix == ".gz" else open
    with opener(source, "rt") as file:
        text = file.read()

    kept, weak, gates = [], [], []
    pieces, position = [], 0
    for match in CELL_START.finditer(text):
        if match.start() < position:
            continue
        name = match.group(1)
        weak_match = WEAK_DRIVE.match(name)
        if weak_match and weak_match.group(1) != suffix:
            fail(f"{source.name}: cell {name} does not carry the file's suffix _{suffix}")
        if not weak_match and not SLVT_GATE.match(name):
            kept.append(name)
            continue
        try:
            end = cell_end(text, match.start())
        except KitError:
            fail(f"{source.name}: unbalanced braces in cell {name}")
        pieces.append(text[position:match.start()])
        position = end
        (weak if weak_match else gates).append(name)
    pieces.append(text[position:])
    text = "".join(pieces)

    leftover = [name for name in CELL_START.findall(text) if WEAK_DRIVE.match(name) or SLVT_GATE.match(name)]
    if leftover:
        fail(f"{source.name}: banned cells left after removal: {' '.join(leftover)}")
    if text.count("{") != text.count("}"):
        fail(f"{source.name}: braces no longer balance after removal")

    with open(target, "w") as file:
        file.write(text)
    return source.name, kept, weak, gates


# REPORT
def report_lines(args, libs, lib_results, rules_result, rc_changes, lef_changes, layer_names, banned):
    layer_count, stats = rules_result
    lines = ["Kit update, written by flow/kit_update.py", "",
             f"platform        {args.platform}",
             f"capacitance     x{args.scale:g} on {' '.join(args.layers)}", "",
             "INPUTS"]
    for path in [args.tech_lef, args.rules, args.layer_rc, *libs.values()]:
        lines.append(f"  {sha256(path)[:16]}  {path}")

    lines += ["", "LIBERTY: CELLS REMOVED",
              f"  {'corner':6} {'Vt':5} {'cells':>6} {'xp33':>6} {'ICG':>6} {'left':>6}"]
    for corner in CORNERS:
        for voltage in VOLTAGES:
            entry = lib_results[(corner, voltage)]
            lines.append(f"  {corner:6} {voltage:5} {entry['cells']:6d} {len(entry['weak']):6d} "
                         f"{len(entry['gates']):6d} {entry['cells'] - len(entry['weak']) - len(entry['gates']):6d}")
    lines.append(f"  banned cell names, every corner alike: {len(banned)} (dont_use.txt)")

    lines += ["", f"EXTRACTION RULES: COUPLING AND FRINGE SCALED ({layer_count} metals in the rules)",
              f"  {'layer':5} {'tables':>6} {'values':>7} {'sum old':>12} {'sum new':>12} {'ratio':>7}  first value"]
    for metal, name in sorted(layer_names.items()):
        entry = stats[metal]
        table, old, new = entry["sample"]
        lines.append(f"  {name:5} {entry['tables']:6d} {entry['values']:7d} {entry['old']:12.6g} "
                     f"{entry['new']:12.6g} {entry['new'] / entry['old']:7.4f}  {table}: {old:g} -> {new:g}")
    lines.append("  unchanged: resistance columns, RESOVER tables and every other metal")

    lines += ["", "LAYER RC OF THE ESTIMATES (setRC.tcl, capacitance in fF/um)"]
    for command, target, old, new in rc_changes:
        lines.append(f"  {command:12} {target:7} {old:12.6g} -> {new:12.6g}")
    lines.append("  unchanged: resistances, vias and every other layer")
    lines.append("  M1 carries the platform's placeholder of 1e-10, since its fitted value was negative")

    lines += ["", "TECHNOLOGY LEF"]
    if lef_changes:
        for layer, statement, old, new in lef_changes:
            lines.append(f"  {layer:5} {statement:16} {old:12.6g} -> {new:12.6g}")
    else:
        lines.append("  no CAPACITANCE CPERSQDIST or EDGECAPACITANCE on any routing layer: written unchanged")
    return lines


def build(args):
    libs, files = inputs(args)
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        fail(f"{len(missing)} of {len(files)} inputs not found: {' '.join(missing[:3])}"
             + (" and more" if len(missing) > 3 else ""))

    stage = args.out / ".partial"
    shutil.rmtree(stage, ignore_errors=True)
    (stage / "lib").mkdir(parents=True)

    # LAYERS
    lef_text = args.tech_lef.read_text()
    routing = routing_layers(lef_text)
    absent = [layer for layer in args.layers if layer not in routing]
    if absent:
        fail(f"{args.tech_lef}: no routing layer {' '.join(absent)}")
    layer_names = {routing.index(layer) + 1: layer for layer in args.layers}

    # RULES
    rules_text, layer_count, stats = scale_rules(args.rules.read_text(), layer_names, args.scale)
    if layer_count != len(routing):
        fail(f"{args.rules}: LayerCount {layer_count}, but the LEF has {len(routing)} routing layers")
    for metal, name in layer_names.items():
        if not stats.get(metal) or not stats[metal]["values"]:
            fail(f"{args.rules}: no capacitance values for {name} (Metal {metal})")
    (stage / "rules").write_text(rules_text)

    # SETRC
    rc_text, rc_changes = scale_layer_rc(args.layer_rc.read_text(), args.layers, args.scale)
    for layer in args.layers:
        count = sum(1 for command, target, _, _ in rc_changes if command == "set_layer_rc" and target == layer)
        if count != 1:
            fail(f"{args.layer_rc}: {count} capacitance values for {layer}, expected one")
    (stage / "setRC.tcl").write_text(rc_text)

    # Where the LEF states capacitance it must do so on every scaled layer
    lef_text, lef_changes = scale_lef(lef_text, args.layers, args.scale)
    scaled = {layer for layer, _, _, _ in lef_changes}
    if scaled and scaled != set(args.layers):
        fail(f"{args.tech_lef}: capacitance on {' '.join(sorted(scaled))} only")
    (stage / "tech.lef").write_text(lef_text)

    # LIBERTY
    jobs = [(path, stage / "lib" / path.name.removesuffix(".gz"), VOLTAGES[voltage])
            for (corner, voltage, group), path in libs.items()]
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        results = dict(zip(libs.keys(), pool.map(strip_liberty, jobs)))

    lib_results = {}
    for (corner, voltage, group), (name, kept, weak, gates) in results.items():
        entry = lib_results.setdefault((corner, voltage), {"cells": 0, "weak": [], "gates": []})
        entry["cells"] += len(kept) + len(weak) + len(gates)
        entry["weak"] += weak
        entry["gates"] += gates
    for (corner, voltage), entry in lib_results.items():
        if not entry["weak"]:
            fail(f"no xp33 cells in the {voltage} {corner} Liberty")
        if voltage == "SLVT" and not entry["gates"]:
            fail(f"no ICG cells in the SLVT {corner} Liberty")
    for voltage in VOLTAGES:
        sets = {corner: sorted(lib_results[(corner, voltage)]["weak"] + lib_results[(corner, voltage)]["gates"])
                for corner in CORNERS}
        if any(names != sets[CORNERS[0]] for names in sets.values()):
            fail(f"the {voltage} corners ban different cells")

    banned = sorted({name for entry in lib_results.values() for name in entry["weak"] + entry["gates"]})
    (stage / "dont_use.txt").write_text("\n".join(banned) + "\n")

    lines = report_lines(args, libs, lib_results, (layer_count, stats), rc_changes, lef_changes, layer_names, banned)
    (stage / "kit.rpt").write_text("\n".join(lines) + "\n")

    # Move into place only once every part is written
    for path in stage.iterdir():
        target = args.out / path.name
        if target.is_dir():
            shutil.rmtree(target)
        path.replace(target)
    stage.rmdir()
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--out", type=Path)
    parser.add_argument("--scale", type=float, default=1.12)
    parser.add_argument("--layers", nargs="+", default=[f"M{i}" for i in range(1, 8)])
    parser.add_argument("--lib-dir", type=Path)
    parser.add_argument("--rules", type=Path)
    parser.add_argument("--layer-rc", type=Path)
    parser.add_argument("--tech-lef", type=Path)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--list-inputs", action="store_true")
    args = parser.parse_args()

    args.lib_dir = args.lib_dir or args.platform / "lib" / "NLDM"
    args.rules = args.rules or args.platform / "rcx_patterns.rules"
    args.layer_rc = args.layer_rc or args.platform / "setRC.tcl"
    args.tech_lef = args.tech_lef or args.platform / "lef" / "asap7_tech_1x_201209.lef"

    if args.list_inputs:
        print(" ".join(str(path) for path in inputs(args)[1]))
        return 0
    if args.out is None:
        parser.error("--out is required")

    try:
        build(args)
    except KitError as error:
        shutil.rmtree(args.out / ".partial", ignore_errors=True)
        print(f"ERROR: kit update: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
