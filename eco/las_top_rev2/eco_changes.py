#!/usr/bin/env python3
"""Change list of a metal-only revision against the release that it started from.

Writes PREFIX_spares.csv (the spares that the ECO map uses), PREFIX_nets.csv
(the touched nets' wires per layer before and after, from the DEFs),
PREFIX_masks.csv (each routing and via layer, and whether its GDS shapes
differ) and PREFIX_summary.txt (what was compared, and the DEFs' cross-checks).
"""

import argparse
import csv
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spares  # noqa: E402

# GDS layer/datatype of each mask layer, from the platform's layer map
# (flow/platforms/asap7/KLayout/asap7.lyt): drawing on datatype 0, pin shapes
# of the metals on 251, which are metal of the mask too. Labels (datatype 2) are
# text, not mask. ASAP7's map has no pad layer.
METALS = {f"M{n}": number for n, number in enumerate((19, 20, 30, 40, 50, 60, 70, 80, 90), start=1)}
CUTS = {f"V{n}": number for n, number in enumerate((21, 25, 35, 45, 55, 65, 75, 85), start=1)}
PIN_DATATYPE = 0, 251
MASK_LAYERS = {**{name: [(number, datatype) for datatype in PIN_DATATYPE] for name, number in METALS.items()},
               **{name: [(number, 0)] for name, number in CUTS.items()}}

# logic of the cells by type (the master without its drive and Vt), from the
# platform's Liberty functions: output pin and expression over the input pins
LOGIC = {
    "INV": ("Y", "!A"), "BUF": ("Y", "A"), "HB1": ("Y", "A"), "HB2": ("Y", "A"), "HB3": ("Y", "A"), "HB4": ("Y", "A"),
    "AND2": ("Y", "A & B"), "AND3": ("Y", "A & B & C"), "AND4": ("Y", "A & B & C & D"),
    "OR2": ("Y", "A | B"), "OR3": ("Y", "A | B | C"), "OR4": ("Y", "A | B | C | D"),
    "NAND2": ("Y", "!(A & B)"), "NAND3": ("Y", "!(A & B & C)"), "NOR2": ("Y", "!(A | B)"), "NOR3": ("Y", "!(A | B | C)"),
    "XOR2": ("Y", "A ^ B"), "XNOR2": ("Y", "!(A ^ B)"),
    "AO21": ("Y", "(A1 & A2) | B"), "AO22": ("Y", "(A1 & A2) | (B1 & B2)"),
    "AOI21": ("Y", "!((A1 & A2) | B)"), "AOI22": ("Y", "!((A1 & A2) | (B1 & B2))"),
    "OA21": ("Y", "(A1 | A2) & B"), "OA22": ("Y", "(A1 | A2) & (B1 | B2)"),
    "OAI21": ("Y", "!((A1 | A2) & B)"), "OAI22": ("Y", "!((A1 | A2) & (B1 | B2))"),
    "TIEHI": ("H", "1"), "TIELO": ("L", "0"),
    "SDFH": ("QN", "!(SE ? SI : D) at the rising edge of CLK"),
    "DFFHQN": ("QN", "!D at the rising edge of CLK"),
    "DFFASRHQN": ("QN", "!D at the rising edge of CLK, 0 while !SETN, 1 while !RESETN"),
}


def fail(message):
    sys.exit(f"FAIL eco changes: {message}")


def read_text(path, what):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read the {what} {path}: {error}")


def cell_type(master):
    base = re.sub(r"_ASAP7_75t_\w+$", "", master)
    match = re.match(r"^(.*?)x(?:p?\d+)[a-z]*$", base)
    return match.group(1) if match else base


def section(text, name, path):
    match = re.search(rf"\n{name} (\d+) ;\n(.*?)\nEND {name}\n", text, re.S)
    if not match:
        fail(f"{path} has no {name} section")
    return int(match.group(1)), match.group(2)


def entries(body):
    """Entries of a DEF section by name, each the text from its '-' to its ';'."""
    named = {}
    for item in re.split(r"\n(?=\s*- )", body):
        match = re.match(r"\s*- (\S+)", item)
        if match:
            named[match.group(1)] = item.strip()
    return named


class Design:
    """The parts of a final DEF that the change list reads."""

    def __init__(self, path):
        self.path = path
        text = read_text(path, "DEF")
        units = re.search(r"\nUNITS DISTANCE MICRONS (\d+) ;", text)
        if not units:
            fail(f"{path} has no UNITS DISTANCE MICRONS")
        self.units = int(units.group(1))
        count, body = section(text, "COMPONENTS", path)
        self.components = entries(body)
        if len(self.components) != count:
            fail(f"{path}: {len(self.components)} components read, the section header says {count}")
        self.placements = {}
        for name, entry in self.components.items():
            match = re.match(r"- \S+ (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
            if match:
                master, x, y, orient = match.groups()
                self.placements[name.replace("\\", "")] = (master, int(x) / self.units, int(y) / self.units, orient)
        count, body = section(text, "NETS", path)
        self.nets = entries(body)
        if len(self.nets) != count:
            fail(f"{path}: {len(self.nets)} nets read, the section header says {count}")
        self.net_of = {}
        for name, entry in self.nets.items():
            header = re.split(r"\s\+ ", entry, maxsplit=1)[0]
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", header):
                self.net_of[(inst.replace("\\", ""), pin)] = name.replace("\\", "")
        self.special = re.search(r"\nSPECIALNETS \d+ ;\n(.*?)\nEND SPECIALNETS\n", text, re.S)
        self.special = self.special.group(1) if self.special else ""
        self.pins = re.search(r"\nPINS \d+ ;\n(.*?)\nEND PINS\n", text, re.S)
        self.pins = self.pins.group(1) if self.pins else ""
        # cut layer of each via: the DEF's own vias by their layers, the technology's by name
        self.via_cut = {}
        vias = re.search(r"\nVIAS \d+ ;\n(.*?)\nEND VIAS\n", text, re.S)
        for name, entry in entries(vias.group(1) if vias else "").items():
            cut = re.search(r"\+ LAYERS \S+ (V\d+) \S+", entry) or re.search(r"\+ RECT (V\d+) ", entry)
            if cut:
                self.via_cut[name] = cut.group(1)

    def cut_of(self, via):
        if via in self.via_cut:
            return self.via_cut[via]
        match = re.match(r"(?i)^via(\d)", via)
        return f"V{match.group(1)}" if match else f"via {via}"

    def routing(self, name):
        """Wire length (um) per layer, vias per cut layer and the wires' boxes (um) of a net."""
        entry = self.nets.get(name) or self.nets.get(name.replace("[", "\\[").replace("]", "\\]"))
        lengths, vias, boxes = {}, {}, []
        if entry is None:
            return lengths, vias, boxes
        entry = entry.rstrip(";")
        start = re.search(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s", entry)
        if not start:
            return lengths, vias, boxes
        wiring = entry[start.start():]
        end = re.search(r"\s\+ (?!ROUTED|FIXED|COVER|NOSHIELD)\w", wiring)
        if end:
            wiring = wiring[:end.start()]
        scale = 1.0 / self.units
        for element in re.split(r"(?:^|\s)(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s", wiring):
            tokens = element.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer, points, index, last = tokens[0], [], 1, None
            while index < len(tokens):
                token = tokens[index]
                if token in ("TAPER",):
                    index += 1
                elif token in ("TAPERRULE", "STYLE", "MASK"):
                    index += 2
                elif token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    x = last[0] if values[0] == "*" else int(values[0]) * scale
                    y = last[1] if values[1] == "*" else int(values[1]) * scale
                    if last is not None and points:
                        lengths[layer] = lengths.get(layer, 0.0) + abs(x - last[0]) + abs(y - last[1])
                        boxes.append((min(x, last[0]), min(y, last[1]), max(x, last[0]), max(y, last[1])))
                    last = (x, y)
                    points.append(last)
                    index = close + 1
                elif token == "RECT":
                    close = tokens.index(")", index)
                    dx1, dy1, dx2, dy2 = (int(v) * scale for v in tokens[index + 2:close])
                    if last is not None:
                        boxes.append((last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
                    index = close + 1
                elif token == "VIRTUAL":
                    close = tokens.index(")", index)
                    values = tokens[index + 2:close]
                    last = (last[0] if values[0] == "*" else int(values[0]) * scale,
                            last[1] if values[1] == "*" else int(values[1]) * scale)
                    points = []
                    index = close + 1
                elif token in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    index += 1
                else:
                    cut = self.cut_of(token)
                    vias[cut] = vias.get(cut, 0) + 1
                    if last is not None:
                        boxes.append((last[0], last[1], last[0], last[1]))
                    index += 1
            if len(points) == 1 and not boxes:
                boxes.append((points[0][0], points[0][1], points[0][0], points[0][1]))
        return lengths, vias, boxes


def read_eco_map(path):
    text = read_text(path, "ECO map")
    text = re.sub(r"\\\n", " ", "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#")))
    connections = []
    for command in re.findall(r"^\s*lappend\s+eco_connections\s+(.*)$", text, re.M):
        for entry in re.findall(r"\{([^{}]*)\}", command):
            fields = entry.replace("\\", "").split()
            if len(fields) != 3:
                fail(f"{path} has the entry {{{entry}}}, not {{instance pin net}}")
            connections.append(tuple(fields))
    if not connections:
        fail(f"no connections (lappend eco_connections {{instance pin net}}) in {path}")
    return connections


def read_touched(path):
    names = [line.strip() for line in read_text(path, "touched-net list").splitlines() if line.strip()]
    if not names:
        fail(f"no nets in {path}")
    return names


# the GDS comparison, run where klayout.db (or KLayout's pya) can be imported

def gds_compare(kdb, job):
    """Per mask layer: flat shape count and drawn area of each layout from its hierarchy,
    a cell-by-cell diff of shapes and instances (LayoutDiff) placed inside or outside
    the windows, and the flattened XOR inside the windows."""
    started = time.time()
    layouts = []
    for path in (job["before"], job["after"]):
        layout = kdb.Layout()
        try:
            layout.read(path)
        except Exception as error:  # KLayout raises its own RuntimeError
            return {"error": f"cannot read the GDS {path}: {error}"}
        if len(layout.top_cells()) != 1:
            return {"error": f"{path} has {len(layout.top_cells())} top cells, not one"}
        layouts.append(layout)
    before, after = layouts
    top_name = before.top_cells()[0].name
    if after.top_cells()[0].name != top_name:
        return {"error": f"top cells differ: {top_name} and {after.top_cells()[0].name}"}
    read_seconds = time.time() - started
    dbu = before.dbu
    if abs(after.dbu - dbu) > 1e-12:
        return {"error": f"database units differ: {dbu} and {after.dbu}"}

    layer_of = {}
    for name, pairs in job["layers"].items():
        for number, datatype in pairs:
            layer_of[(number, datatype)] = name
    name_of = lambda info: layer_of.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")

    window = kdb.Region()
    margin = job["margin"]
    for x1, y1, x2, y2 in job["boxes"]:
        window.insert(kdb.Box(round((x1 - margin) / dbu), round((y1 - margin) / dbu),
                              round((x2 + margin) / dbu), round((y2 + margin) / dbu)))
    window.merge()

    # flat shape counts and drawn area (overlaps counted per shape) from each cell's own
    # shapes times the number of its placements in the top cell
    def flat(layout):
        top = layout.top_cells()[0]
        placements = {top.cell_index(): 1}
        for index in layout.each_cell_top_down():
            count = placements.get(index, 0)
            if not count:
                continue
            for inst in layout.cell(index).each_inst():
                size = inst.na * inst.nb if inst.is_regular_array() else 1
                child = inst.cell_index
                placements[child] = placements.get(child, 0) + count * size
        stats = {}
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            shapes = area = 0
            for index, count in placements.items():
                own = layout.cell(index).shapes(layer)
                if own.is_empty():
                    continue
                region = kdb.Region(own)
                region.merged_semantics = False
                shapes += count * own.size()
                area += count * region.area()
            name = name_of(info)
            total = stats.setdefault(name, [0, 0])
            total[0] += shapes
            total[1] += area * dbu * dbu
        return stats

    flat_before, flat_after = flat(before), flat(after)
    flat_seconds = time.time() - started - read_seconds

    # cell-by-cell diff; a difference in the top cell is inside the windows when its
    # box is, any in another cell counts as outside them
    diff = kdb.LayoutDiff()
    state = {"cell": None, "top": False, "layer": None}
    found = {}
    elsewhere = []
    window_of = lambda box: (kdb.Region(box.enlarged(1, 1)) - window).is_empty()

    def begin_cell(cell_a, cell_b):
        cell = cell_a or cell_b
        state["cell"] = cell.name
        state["top"] = cell.name == top_name

    def begin_layer(info, _index_a, _index_b):
        state["layer"] = name_of(info)

    def record(layer, box):
        inside = state["top"] and box is not None and window_of(box)
        counts = found.setdefault(layer, [0, 0])
        counts[0 if inside else 1] += 1
        if not inside and len(elsewhere) < 20:
            where = (f" at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f}) um"
                     if box is not None else "")
            elsewhere.append(f"{layer} in {state['cell']}{where}")

    def shape(kind):
        return lambda item, _prop: record(state["layer"], item.bbox() if kind != "text" else None)

    def instance(layout):
        def handler(array, _prop):
            cell = layout.cell(array.cell_index)
            box = array.bbox(layout)
            for layer in layout.layer_indexes():
                if not cell.bbox_per_layer(layer).empty():
                    record(name_of(layout.get_info(layer)), box)
        return handler

    diff.on_begin_cell(begin_cell)
    diff.on_begin_layer(begin_layer)
    for side in ("a", "b"):
        for kind in ("polygon", "path", "box", "edge", "text"):
            getattr(diff, f"on_{kind}_in_{side}_only")(shape(kind))
    diff.on_instance_in_a_only(instance(before))
    diff.on_instance_in_b_only(instance(after))
    diff.on_cell_in_a_only(lambda cell: elsewhere.append(f"cell {cell.name} in the release only"))
    diff.on_cell_in_b_only(lambda cell: elsewhere.append(f"cell {cell.name} in the revision only"))
    diff.on_layer_in_a_only(lambda info: elsewhere.append(f"layer {info} in the release only"))
    diff.on_layer_in_b_only(lambda info: elsewhere.append(f"layer {info} in the revision only"))
    identical = diff.compare(before, after, kdb.LayoutDiff.Verbose | kdb.LayoutDiff.NoTextOrientation)
    diff_seconds = time.time() - started - read_seconds - flat_seconds

    # flattened XOR inside the windows, mask layers alone: the cells' own layers are
    # left to the diff, which finds any difference of theirs
    xor = {}
    names = {}
    for layout in layouts:
        for layer in layout.layer_indexes():
            if name_of(layout.get_info(layer)) in job["layers"]:
                names.setdefault(name_of(layout.get_info(layer)), []).append((layout, layer))
    for name, places in names.items():
        regions = []
        for layout in layouts:
            region = kdb.Region()
            for other, layer in places:
                if other is layout:
                    region += kdb.Region(kdb.RecursiveShapeIterator(layout, layout.top_cells()[0], layer, window, False))
            regions.append(region & window)
        xor[name] = (regions[0] ^ regions[1]).area() * dbu * dbu
    xor_seconds = time.time() - started - read_seconds - flat_seconds - diff_seconds

    return {"identical": identical, "flat_before": flat_before, "flat_after": flat_after, "diffs": found,
            "elsewhere": elsewhere, "xor": xor, "window_area": window.area() * dbu * dbu,
            "window_count": window.count(), "window_bbox": [v * dbu for v in (window.bbox().left, window.bbox().bottom,
                                                                            window.bbox().right, window.bbox().top)],
            "seconds": {"read": read_seconds, "flat": flat_seconds, "diff": diff_seconds, "xor": xor_seconds}}


def run_gds_compare(job):
    """The comparison in this interpreter if it has klayout.db, else in $PYTHON_EXE or KLayout."""
    try:
        import klayout.db as kdb
    except ImportError:
        kdb = None
    if kdb is not None:
        return gds_compare(kdb, job)
    with tempfile.TemporaryDirectory(prefix="eco_changes_") as folder:
        job_file, result_file = Path(folder) / "job.json", Path(folder) / "result.json"
        job_file.write_text(json.dumps(job))
        commands = []
        if os.environ.get("PYTHON_EXE"):
            commands.append([os.environ["PYTHON_EXE"], __file__, "--gds-job", str(job_file)])
        if shutil.which("klayout"):
            commands.append(["klayout", "-b", "-r", __file__, "-rd", f"gds_job={job_file}"])
        if not commands:
            fail("no klayout.db here, no $PYTHON_EXE and no klayout on PATH for the GDS comparison")
        tried = []
        for command in commands:
            result_file.unlink(missing_ok=True)
            run = subprocess.run(command, capture_output=True, text=True)
            if result_file.exists():
                return json.loads(result_file.read_text())
            tried.append(f"{' '.join(command[:2])}: {(run.stderr or run.stdout).strip()[-300:]}")
        fail(f"the GDS comparison did not run: {'; '.join(tried)}")


def gds_worker(job_file):
    job = json.loads(Path(job_file).read_text())
    try:
        import klayout.db as kdb
    except ImportError:
        import pya as kdb
    result = gds_compare(kdb, job)
    Path(job_file).with_name("result.json").write_text(json.dumps(result))


# the change list

def spare_rows(before, after, connections):
    wired = {}
    for inst, pin, net in connections:
        if spares.is_spare(inst):
            wired.setdefault(inst, {})[pin] = net
    rows = []
    for name, pins in sorted(wired.items(), key=lambda item: (spares.cluster_of(item[0]) or 0, item[0])):
        if name not in after.placements:
            fail(f"the map's spare {name} is not placed in {after.path}")
        master, x, y, orient = after.placements[name]
        if before.placements.get(name) != after.placements[name]:
            fail(f"the spare {name} is not the same cell at the same place in {before.path} and {after.path}")
        kind = cell_type(master)
        output, expression = LOGIC.get(kind, ("", ""))
        nets = {pin: after.net_of.get((name, pin)) for pin in set(pins) | set(re.findall(r"\b[A-Z]+\d?N?\b", expression))
                | ({output} if output else set())}
        nets = {pin: net for pin, net in nets.items() if net}
        if expression:
            logic = f"{output} = {expression}"
            function = f"{nets.get(output, output + ' (open)')} = " + re.sub(
                r"\b(A1|A2|B1|B2|A|B|C|D|SE|SI|CLK|SETN|RESETN)\b", lambda m: nets.get(m.group(1), m.group(1)), expression)
        else:
            logic = function = f"the logic of {master} (not in this script's table)"
        was = {pin: before.net_of.get((name, pin)) for pin in sorted(nets)}
        tied = all(net is None or re.fullmatch(rf"{spares.PREFIX}c\d+_tie(lo|hi)", net) or pin == output
                   for pin, net in was.items()) and was.get(output) is None
        rows.append((name, master, spares.cluster_of(name), f"{x:.3f}", f"{y:.3f}", orient, logic, function,
                     " ".join(f"{pin}={net}" for pin, net in sorted(nets.items())),
                     "unused, inputs tied" if tied else " ".join(f"{pin}={net or 'open'}" for pin, net in was.items())))
    return rows


class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        fail(message)


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--gds-job":
        gds_worker(sys.argv[2])
        return
    parser = Parser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--before-def", required=True, help="the release's final DEF")
    parser.add_argument("--before-gds", required=True, help="the release's final GDS")
    parser.add_argument("--after-def", required=True, help="the revision's final DEF")
    parser.add_argument("--after-gds", required=True, help="the revision's final GDS")
    parser.add_argument("--eco-map", required=True, help="the revision's ECO map, {instance pin net} connections")
    parser.add_argument("--touched", required=True, help="the nets whose pins the ECO changed, one a line")
    parser.add_argument("-o", "--output", required=True, help="prefix of the files written: PREFIX_spares.csv and so on")
    parser.add_argument("--margin", type=float, default=1.0, help="um around the touched nets' wires for the XOR")
    args = parser.parse_args()
    started = time.time()

    for label, path in (("release's DEF", args.before_def), ("release's GDS", args.before_gds),
                        ("revision's DEF", args.after_def), ("revision's GDS", args.after_gds),
                        ("ECO map", args.eco_map), ("touched-net list", args.touched)):
        if not Path(path).is_file() or not os.access(path, os.R_OK):
            fail(f"the {label} {path} is missing or unreadable")
        if Path(path).stat().st_size == 0:
            fail(f"the {label} {path} is empty")
    connections = read_eco_map(args.eco_map)
    touched = read_touched(args.touched)
    before, after = Design(args.before_def), Design(args.after_def)
    if before.units != after.units:
        fail(f"DEF units differ: {before.units} and {after.units}")
    def_seconds = time.time() - started

    # the revision's DEF must make the map's connections
    unmade = [f"{inst}/{pin} on {after.net_of.get((inst, pin)) or 'no net'}, the map says {net}"
              for inst, pin, net in connections if after.net_of.get((inst, pin)) != net]
    if unmade:
        fail(f"{args.after_def} does not make {len(unmade)} of the map's connections: {', '.join(unmade[:3])}")

    # cross-checks: no cell, port or supply changed, and no net but the touched ones
    plain = lambda name: name.replace("\\", "")
    changed_components = sorted(name for name in set(before.components) | set(after.components)
                                if before.components.get(name) != after.components.get(name))
    changed_nets = sorted(plain(name) for name in set(before.nets) | set(after.nets)
                          if before.nets.get(name) != after.nets.get(name))
    touched_set = set(touched)
    untouched_changed = [name for name in changed_nets if name not in touched_set]
    touched_same = [name for name in touched if name not in changed_nets]

    # (a) spares
    spares_rows = spare_rows(before, after, connections)

    # (b) nets
    def_name = lambda name: name.replace("[", "\\[").replace("]", "\\]")
    net_rows, boxes = [], []
    for name in touched + untouched_changed:
        in_before = def_name(name) in before.nets or name in before.nets
        in_after = def_name(name) in after.nets or name in after.nets
        status = ("existing" if in_before and in_after else "new" if in_after else "removed" if in_before
                  else "in neither DEF")
        if name in untouched_changed:
            status += ", not in the touched list"
        length_before, vias_before, boxes_before = before.routing(name)
        length_after, vias_after, boxes_after = after.routing(name)
        boxes += boxes_before + boxes_after
        metal_key = lambda layer: (int(layer[1:]) if re.fullmatch(r"[MV]\d+", layer) else 99, layer)
        total_before, total_after = sum(length_before.values()), sum(length_after.values())
        net_rows.append((name, status, "all metal", f"{total_before:.3f}", f"{total_after:.3f}", "um"))
        for layer in sorted(set(length_before) | set(length_after), key=metal_key):
            net_rows.append((name, status, layer, f"{length_before.get(layer, 0.0):.3f}",
                             f"{length_after.get(layer, 0.0):.3f}", "um"))
        for layer in sorted(set(vias_before) | set(vias_after), key=metal_key):
            net_rows.append((name, status, layer, vias_before.get(layer, 0), vias_after.get(layer, 0), "vias"))

    # (c) masks
    job = {"before": str(args.before_gds), "after": str(args.after_gds), "layers": MASK_LAYERS,
           "boxes": boxes, "margin": args.margin}
    result = run_gds_compare(job)
    if "error" in result:
        fail(result["error"])
    compared = (f"every layer, whole: flat shape count and drawn area (each cell's shapes times its placements) and a "
                f"cell-by-cell diff of shapes and instances (KLayout LayoutDiff), each difference placed inside or "
                f"outside the windows; inside the windows (the touched nets' wires in both DEFs plus {args.margin:g} um: "
                f"{result['window_count']} merged polygon(s), {result['window_area']:.1f} um2): XOR of the flattened "
                f"shapes of M1..M9 (drawing and pin datatypes) and V1..V8. 'yes': the XOR has area or the diff found a "
                f"difference outside the windows; 'data only': shapes differ but merge to the same geometry")
    mask_rows, changed_layers, data_layers = [], [], []
    for name in list(MASK_LAYERS):
        before_count, before_area = result["flat_before"].get(name, (0, 0.0))
        after_count, after_area = result["flat_after"].get(name, (0, 0.0))
        inside, outside = result["diffs"].get(name, (0, 0))
        xor_area = result["xor"].get(name, 0.0)
        # the geometry differs where the XOR finds area or the diff finds a difference
        # outside the windows; the data alone where shapes differ but merge to the same
        if xor_area > 0 or outside > 0:
            changed = "yes"
            changed_layers.append(name)
        elif inside or before_count != after_count or abs(before_area - after_area) > 1e-6:
            changed = "data only"
            data_layers.append(name)
        else:
            changed = "no"
        gds = " ".join(f"{number}/{datatype}" for number, datatype in MASK_LAYERS[name])
        mask_rows.append((name, gds, changed, before_count, after_count, f"{before_area:.4f}",
                          f"{after_area:.4f}", inside, outside, f"{xor_area:.6f}"))
    others = sorted(name for name in set(result["flat_before"]) | set(result["flat_after"]) | set(result["diffs"])
                    if name not in MASK_LAYERS)
    other_changed = [name for name in others
                     if sum(result["diffs"].get(name, (0, 0))) > 0
                     or result["flat_before"].get(name) != result["flat_after"].get(name)]

    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    files = {}
    for part, header, rows in (
            ("spares", ("name", "cell", "cluster", "x_um", "y_um", "orientation", "logic", "function", "connections",
                        "in_release"), spares_rows),
            ("nets", ("net", "status", "layer", "before", "after", "unit"), net_rows),
            ("masks", ("layer", "gds", "changed", "shapes_before", "shapes_after", "drawn_area_before_um2",
                       "drawn_area_after_um2", "diffs_in_windows", "diffs_elsewhere", "xor_area_in_windows_um2"),
             mask_rows)):
        path = output.with_name(f"{output.name}_{part}.csv")
        with open(path, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(header)
            writer.writerows(rows)
        files[part] = path

    seconds = result["seconds"]
    summary = [
        f"release: {args.before_def}, {args.before_gds}",
        f"revision: {args.after_def}, {args.after_gds}",
        f"map: {args.eco_map}, {len(connections)} connections, {len(spares_rows)} spares used; "
        f"touched: {args.touched}, {len(touched)} nets",
        f"components: {len(changed_components)} differ of {len(after.components)}"
        + (f" ({', '.join(changed_components[:5])})" if changed_components else "")
        + f"; ports: {'same' if before.pins == after.pins else 'DIFFER'}; supply nets: "
        + ('same' if before.special == after.special else 'DIFFER'),
        f"nets: {len(changed_nets)} differ, {len(untouched_changed)} of them not in the touched list"
        + (f" ({', '.join(untouched_changed[:5])})" if untouched_changed else "")
        + f"; {len(touched_same)} touched nets the same in both" + (f" ({', '.join(touched_same[:5])})" if touched_same else ""),
        f"masks compared: {compared}",
        f"windows' bounding box: ({', '.join(f'{v:.2f}' for v in result['window_bbox'])}) um",
        f"layers whose shapes changed: {' '.join(changed_layers) or 'none'}; shape data changed, merged geometry "
        f"the same: {' '.join(data_layers) or 'none'}; unchanged: "
        + (" ".join(name for name in MASK_LAYERS if name not in changed_layers + data_layers) or "none")
        + "; Pad: no such layer in the ASAP7 layer map",
        f"other GDS layers (labels, V0, V9, cell layers): {len(others)}, changed: {' '.join(other_changed) or 'none'}",
        f"layout diff: {'identical' if result['identical'] else 'differs'}"
        + (f"; outside the windows: {'; '.join(result['elsewhere'][:5])}" if result["elsewhere"] else ""),
        f"files: {', '.join(str(path) for path in files.values())}",
        f"time: {time.time() - started:.1f} s (DEFs {def_seconds:.1f} s, GDS read {seconds['read']:.1f} s, "
        f"flat counts {seconds['flat']:.1f} s, diff {seconds['diff']:.1f} s, XOR {seconds['xor']:.1f} s)",
    ]
    summary_path = output.with_name(f"{output.name}_summary.txt")
    summary_path.write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    beyond = untouched_changed or changed_components or result["elsewhere"] or other_changed \
        or before.pins != after.pins or before.special != after.special
    if beyond:
        print("FAIL eco changes: the revision differs from the release beyond the touched nets' wires; see above")
        sys.exit(1)
    print("ECO CHANGES PASS: only the touched nets' wires differ")


if "gds_job" in globals():
    # run by `klayout -b -r eco_changes.py -rd gds_job=FILE`
    gds_worker(globals()["gds_job"])
elif __name__ == "__main__":
    main()
