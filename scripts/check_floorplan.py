#!/usr/bin/env python3
"""Holds a placed level's DEF and the flow's settings to the floorplan and scan plan."""

import argparse
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

import spares

UTILIZATION_TARGET = 54.0
# placement comes before the tree, hold buffers and repair, which the
# outline allows 10% of area for; below this the outline is too large
UTILIZATION_FLOOR = 44.0
CHAIN_LIMIT = 250
CHANNEL_LIMIT = 12.0
BANK_CHANNEL = (4.5, 5.5)
ORIENTATIONS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        self.units = int(self._one(text, r"UNITS DISTANCE MICRONS (\d+)"))
        self.die = [self.um(v) for v in self._one(
            text, r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", groups=True)]
        self.components, self.status = {}, {}
        for name, master, status, x, y, orient in re.findall(
                r"\n    - (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)",
                self._section(text, "COMPONENTS")):
            self.components[name] = (master, self.um(x), self.um(y), orient)
            self.status[name] = status
        self.component_names = re.findall(r"\n    - (\S+)", self._section(text, "COMPONENTS"))
        self.unplaced = len(re.findall(r"\+ UNPLACED", self._section(text, "COMPONENTS")))
        self.pins = {}
        for block in self._section(text, "PINS").split("\n    - ")[1:]:
            name = block.split()[0]
            layers = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
            places = re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
            use = re.search(r"\+ USE (\w+)", block)
            direction = re.search(r"\+ DIRECTION (\w+)", block)
            self.pins[name] = {
                "direction": direction.group(1) if direction else "",
                "layers": sorted({layer[0] for layer in layers}),
                "places": [(self.um(x), self.um(y)) for x, y in places],
                "use": use.group(1) if use else "SIGNAL"}
        self.blockages = [tuple(self.um(v) for v in box) for box in re.findall(
            r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", self._section(text, "BLOCKAGES", True))]
        self.nets = {}
        for block in self._section(text, "NETS").split("\n    - ")[1:]:
            name = block.split()[0]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0])

    def um(self, value):
        return int(value) / self.units

    @staticmethod
    def _one(text, pattern, groups=False):
        match = re.search(pattern, text)
        if not match:
            sys.exit(f"FAIL def: no match for {pattern}")
        return match.groups() if groups else match.group(1)

    @staticmethod
    def _section(text, name, optional=False):
        match = re.search(rf"\n{name} \d+ ;(.*?)\nEND {name}", text, re.S)
        if not match:
            if optional:
                return ""
            sys.exit(f"FAIL def: no {name} section")
        return match.group(1)


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"\nMACRO (\S+)(.*?)\nEND \1", text, re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+(?: \w+)?)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
                classes[name] = kind.group(1) if kind else ""
    return sizes, classes


def read_lef_pins(paths):
    """Direction of every signal pin of every master; supply pins are left out."""
    pins = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"\nMACRO (\S+)(.*?)\nEND \1", text, re.S):
            pins[name] = {}
            for pin, pin_body in re.findall(r"\n\s*PIN (\S+)(.*?)\n\s*END \1\b", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                if not (use and use.group(1) in ("POWER", "GROUND")):
                    pins[name][pin] = direction.group(1) if direction else ""
    return pins


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(?:override\s+)?(\w+)\s*\??=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        self.failed += not passed


def box_of(design, sizes, name):
    master, x, y, orient = design.components[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def index_of(name):
    match = re.search(r"\[(\d+)\\?\]", name) or re.search(r"(\d+)$", name)
    return int(match.group(1)) if match else None


def check_layers(report, design, settings, limits):
    top_layer = limits["routing"]["top_layer"]
    report.check("routing layers", settings.get("MAX_ROUTING_LAYER") == top_layer,
                 f"flow routes to {settings.get('MAX_ROUTING_LAYER')}, the limit is {top_layer}")
    level = lambda layer: int(layer[1:]) if re.fullmatch(r"M\d+", layer) else 99
    high = [name for name, pin in design.pins.items()
            if pin["use"] == "SIGNAL" and any(level(layer) > level(top_layer) for layer in pin["layers"])]
    report.check("pin layers", not high, f"{len(high)} signal pins above {top_layer}" + (f", such as {high[0]}" if high else ""))


def check_utilization(report, design, sizes, classes, settings):
    core = [float(v) for v in settings["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = macros = 0.0
    for name, (master, *_rest) in design.components.items():
        if master not in sizes:
            sys.exit(f"FAIL lef: no size for {master}")
        area = sizes[master][0] * sizes[master][1]
        if classes[master].startswith("BLOCK"):
            macros += area
        elif not master.startswith(("FILL", "DECAP")):
            cells += area
    utilization = 100.0 * cells / (core_area - macros)
    report.check("utilization", UTILIZATION_FLOOR <= utilization <= UTILIZATION_TARGET,
                 f"{utilization:.1f}% of the core less the macros, placed; the target is "
                 f"{UTILIZATION_TARGET}% after routing, so {UTILIZATION_FLOOR}% to {UTILIZATION_TARGET}% here")
    report.check("placement", design.unplaced == 0, f"{design.unplaced} unplaced instances")


def check_keepouts(report, design, sizes, classes, keepout, core):
    macros = [name for name, (master, *_r) in design.components.items() if classes[master].startswith("BLOCK")]
    boxes = {name: box_of(design, sizes, name) for name in macros}
    zones = {name: (b[0] - keepout, b[1] - keepout, b[2] + keepout, b[3] + keepout) for name, b in boxes.items()}
    intruders = []
    for name, (master, *_r) in design.components.items():
        if name in boxes:
            continue
        cell = box_of(design, sizes, name)
        intruders += [(name, macro) for macro, zone in zones.items() if overlaps(cell, zone)]
    report.check("keep-outs", not intruders,
                 f"{len(intruders)} cells within {keepout} um of a macro"
                 + (f", such as {intruders[0][0]} by {intruders[0][1]}" if intruders else ""))
    # blockages stop at the core, which macros on the die edge overhang, and
    # the core's edge is snapped to a whole site
    site = 0.054
    clipped = {name: (max(b[0], core[0]), max(b[1], core[1]), min(b[2], core[2]), min(b[3], core[3]))
               for name, b in boxes.items()}
    covered = [macro for macro, box in clipped.items()
               if any(b[0] <= box[0] + site and b[1] <= box[1] + site and b[2] >= box[2] - site
                      and b[3] >= box[3] - site for b in design.blockages)]
    report.check("keep-out blockages", len(covered) == len(boxes),
                 f"{len(covered)} of {len(boxes)} macros inside a placement blockage")
    return boxes


def check_part_floorplan(report, design, sizes, classes, settings):
    boxes = check_keepouts(report, design, sizes, classes, float(settings["MACRO_ROWS_HALO_X"]),
                           [float(v) for v in settings["CORE_AREA"].split()])
    banks = sorted((index_of(name), name) for name in boxes if design.components[name][0] == "fakeram_256x64")
    report.check("banks", [index for index, _ in banks] == list(range(8)), f"bank indices {[i for i, _ in banks]}")
    wrong = [name for index, name in banks
             if ORIENTATIONS.get(design.components[name][3]) != ("MY" if index % 2 == 0 else "R0")]
    report.check("bank orientation", not wrong,
                 "even banks MY and odd banks R0, pin edges facing" + (f"; wrong: {wrong}" if wrong else ""))
    die_top = design.die[3]
    rows = {round(boxes[name][1], 3) for _, name in banks}
    report.check("bank row", len(rows) == 1 and all(die_top - boxes[name][3] < 0.5 for _, name in banks),
                 f"banks along the edge away from the spine, bottoms at {sorted(rows)}")
    channels = [boxes[banks[i + 1][1]][0] - boxes[banks[i][1]][2] for i in range(0, len(banks) - 1, 2)]
    report.check("pin channels", all(BANK_CHANNEL[0] <= c <= BANK_CHANNEL[1] for c in channels),
                 f"channels of {[round(c, 2) for c in channels]} um, expected {BANK_CHANNEL[0]} to {BANK_CHANNEL[1]}")

    misplaced = [name for name, pin in design.pins.items() if pin["use"] == "SIGNAL"
                 and (pin["layers"] != ["M5"] or any(abs(y - design.die[1]) > 0.5 for _, y in pin["places"]))]
    report.check("pin side", not misplaced,
                 "every signal pin on M5 along the spine-side edge"
                 + (f"; {len(misplaced)} are not, such as {misplaced[0]}" if misplaced else ""))
    supply = {name: pin["layers"] for name, pin in design.pins.items() if pin["use"] in ("POWER", "GROUND")}
    report.check("supply pins", sorted(supply) == ["VDD", "VSS"] and all(v == ["M6"] for v in supply.values()),
                 f"supply pins {supply}")


def check_top_floorplan(report, design, sizes, classes, settings):
    boxes = check_keepouts(report, design, sizes, classes, float(settings["MACRO_ROWS_HALO_X"]),
                           [float(v) for v in settings["CORE_AREA"].split()])
    spine_bottom, spine_top = (float(v) for v in settings["LAS_SPINE"].split())
    channel_left, channel_right = (float(v) for v in settings["LAS_CHANNEL"].split())
    parts = {index_of(name): name for name in boxes if design.components[name][0] == "las_part"}
    expected = {0: "R0", 1: "MY", 2: "MX", 3: "R180"}
    wrong = [name for index, name in parts.items() if ORIENTATIONS.get(design.components[name][3]) != expected.get(index)]
    report.check("partition orientation", sorted(parts) == [0, 1, 2, 3] and not wrong,
                 "0 R0, 1 MY, 2 MX, 3 R180" + (f"; wrong: {wrong}" if wrong else ""))
    if sorted(parts) == [0, 1, 2, 3]:
        gaps = [boxes[parts[1]][0] - boxes[parts[0]][2], boxes[parts[3]][0] - boxes[parts[2]][2]]
        report.check("channel width", all(0 < gap <= CHANNEL_LIMIT for gap in gaps),
                     f"channels of {[round(g, 3) for g in gaps]} um, at most {CHANNEL_LIMIT}")
        spine = [boxes[parts[0]][1] - boxes[parts[2]][3], boxes[parts[1]][1] - boxes[parts[3]][3]]
        report.check("spine", all(abs(s - (spine_top - spine_bottom)) < 0.01 for s in spine),
                     f"spine of {[round(s, 3) for s in spine]} um between the partition pairs")
    centre = (channel_left + channel_right) / 2
    # the page-table macro stands halfway up the spine at its own place along it,
    # mirrored so that its pins face the centre; the descriptor macro stands at the
    # centre, off the south edge by the gap that reaches the pins under its ends
    page_table_x = float(settings["LAS_PAGE_TABLE_X"])
    middle = (spine_bottom + spine_top) / 2
    for master, label, orient, where in (
            ("fakeram7_256x32", "page-table macro", "MY",
             lambda box: abs((box[0] + box[2]) / 2 - page_table_x) < 0.1 and abs((box[1] + box[3]) / 2 - middle) < 0.1),
            ("fakeram7_64x28", "descriptor macro", "R0",
             lambda box: abs(box[1] - spine_bottom) < 2.5 and abs((box[0] + box[2]) / 2 - centre) < 0.1)):
        found = [name for name in boxes if design.components[name][0] == master]
        if len(found) != 1:
            report.check(label, False, f"{len(found)} found")
            continue
        box = boxes[found[0]]
        report.check(label, ORIENTATIONS.get(design.components[found[0]][3]) == orient and where(box)
                     and spine_bottom <= box[1] and box[3] <= spine_top,
                     f"{found[0]} at ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f}) in {orient}")

    x_min, y_min, x_max, y_max = design.die
    sides = {"wr_": ("west", lambda x, y: abs(x - x_min) < 0.5 and spine_bottom < y < spine_top, ["M4", "M6"]),
             "rd_": ("east", lambda x, y: abs(x - x_max) < 0.5 and spine_bottom < y < spine_top, ["M4", "M6"])}
    south = ("south", lambda x, y: abs(y - y_min) < 0.5 and channel_left < x < channel_right, ["M5", "M7"])
    misplaced = []
    for name, pin in design.pins.items():
        if pin["use"] != "SIGNAL":
            continue
        side, inside, layers = sides.get(name[:3], south)
        if not pin["places"] or not all(inside(x, y) for x, y in pin["places"]) or not set(pin["layers"]) <= set(layers):
            misplaced.append(f"{name} (wanted {side})")
    report.check("pin sides", not misplaced,
                 "write port west, read port east, the rest south at the channel"
                 + (f"; {len(misplaced)} misplaced, such as {misplaced[0]}" if misplaced else ""))


def check_chains(report, design, settings):
    """Follows each chain from its scan_in port through SI and QN to scan_out."""
    loads, net_of = {}, {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            loads.setdefault(net, []).append((inst, pin))
            net_of[(inst, pin)] = net
    masters = {name: component[0] for name, component in design.components.items()}
    # spare flops stay out of the chains, tied off until a metal fix uses them
    spare_flops = {name for name, master in masters.items()
                   if spares.is_spare(name) and master.startswith(("SDF", "DFF"))}
    flops = {name for name, master in masters.items() if master.startswith("SDFH") and name not in spare_flops}
    passing = ("BUF", "INV", "HB", "CKINV")

    def reached(net, wanted):
        """Pins that wanted() accepts on this net or behind buffers and inverters on it."""
        found, frontier, visited = [], [net], set()
        while frontier:
            current = frontier.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for inst, pin in loads.get(current, []):
                if wanted(inst, pin):
                    found.append((inst, pin))
                elif pin == "A" and masters.get(inst, "").startswith(passing):
                    frontier.append(net_of.get((inst, "Y")))
        return found

    drivers = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            if (inst == "PIN" and design.pins.get(pin, {}).get("direction") == "INPUT") or pin in ("Y", "Q", "QN", "GCLK"):
                drivers[net] = (inst, pin)

    def clock_port(inst):
        """The input port behind a register's clock, through buffers, inverters and clock gates."""
        net = net_of.get((inst, "CLK"))
        for _step in range(64):
            inst, pin = drivers.get(net, (None, None))
            if inst == "PIN":
                return pin
            master = masters.get(inst, "")
            if master.startswith("ICG"):
                net = net_of.get((inst, "CLK"))
            elif master.startswith(passing):
                net = net_of.get((inst, "A"))
            else:
                return None
        return None

    def scan_out_behind(inst):
        return [p for i, p in reached(net_of.get((inst, "Y")), lambda i, p: i == "PIN") if p.startswith("scan_out[")]

    def next_link(inst, pin):
        return (inst in flops and pin == "SI") or (masters.get(inst, "").startswith("DLL") and pin == "D")

    expected = int(settings["LAS_SCAN_CHAINS"])
    chains, problems, seen = [], [], set()
    for port in sorted((p for p in design.pins if p.startswith("scan_in[")), key=index_of):
        net = net_of.get(("PIN", port))
        length, last, ended = 0, "", []
        for _step in range(len(flops) + 100):
            links = reached(net, next_link)
            if not links:
                gates = [i for i, p in reached(net, lambda i, p: masters.get(i, "").startswith("AND2"))
                         if scan_out_behind(i)]
                ended = scan_out_behind(gates[0]) if len(gates) == 1 else []
                break
            if len(links) > 1:
                problems.append(f"{port} forks after {last or port}")
                break
            inst, pin = links[0]
            if pin == "D":
                net = net_of.get((inst, "Q"))
                continue
            if inst in seen:
                problems.append(f"{inst} on two chains")
                break
            seen.add(inst)
            length += 1
            last = inst
            net = net_of.get((inst, "QN"))
        if length == 0:
            continue
        if ended != [port.replace("scan_in", "scan_out")]:
            problems.append(f"{port} does not end on its scan_out")
        elif "sync_stage1" in last:
            problems.append(f"{port} ends on a synchronizer's first stage, {last}")
        chains.append(length)
    report.check("chain count", len(chains) == expected, f"{len(chains)} chains, the plan has {expected}")
    report.check("chain length", bool(chains) and max(chains) <= CHAIN_LIMIT and max(chains) - min(chains) <= 1,
                 f"{min(chains, default=0)} to {max(chains, default=0)} flops, at most {CHAIN_LIMIT} and balanced")
    report.check("chain cover", len(seen) == len(flops) and not problems,
                 f"{len(seen)} of {len(flops)} scan flops on a chain, {len(spare_flops)} spare flops apart"
                 + (f"; {problems[:3]}" if problems else ""))
    # The TAP domain is not scanned: every flop on jtag_tck stays a plain flop.
    tap_domain = {name for name, master in masters.items()
                  if master.startswith(("DFF", "SDFH")) and clock_port(name) == "jtag_tck"}
    scanned_tap = sorted(tap_domain & flops)
    report.check("TAP domain", not scanned_tap, f"{len(scanned_tap)} flops on jtag_tck are scan flops"
                 + (f", such as {scanned_tap[0]}" if scanned_tap else ""))
    # the two synchronizers of scan_mode stay plain, so that leaving shift resets the domains
    unscanned = [name for name, master in masters.items()
                 if master.startswith("DFF") and not master.startswith("DFFASRHQN") and name not in tap_domain
                 and name not in spare_flops and not re.search(r"_scan_sync\.sync_stage", name)]
    report.check("scan flops", not unscanned, f"{len(unscanned)} registers left without scan"
                 + (f", such as {unscanned[0]}" if unscanned else ""))


SPARE_CHECKS = ("spare names", "spare count", "spare spread", "spare ties", "spare outputs", "spare reach")


def listed(items, limit=3):
    return ", ".join(items[:limit]) + (f" and {len(items) - limit} more" if len(items) > limit else "")


def check_spares(report, level, design, sizes, lef_pins, config_path, used=frozenset()):
    settings = spares.read_settings(config_path)
    missing = [key for key, value in (("LAS_SPARE_SITES", settings["sites"]), ("LAS_SPARE_MIX", settings["mix"]),
                                      ("LAS_SPARE_WIDTH", settings["width"]), ("LAS_SPARE_ROWS", settings["rows"]),
                                      ("LAS_SPARE_REACH", settings["reach"])) if not value]
    if missing:
        for name in SPARE_CHECKS:
            report.check(name, False, f"no {', '.join(missing)} in {config_path}")
        return
    sites, mix, width, reach = settings["sites"], settings["mix"], settings["width"], settings["reach"]
    unknown = sorted({master for master, _ in mix} - set(sizes))
    if unknown:
        sys.exit(f"FAIL lef: no size for the spare masters {unknown}")
    row_height = sizes[mix[0][0]][1]

    # names and the mix of every cluster
    found = [name for name in design.component_names if spares.is_spare(name)]
    unplaced = [name for name in found if name not in design.components]
    bad_names = []
    clusters = {}
    for name in found:
        if name in unplaced:
            continue
        master = design.components[name][0]
        match = spares.NAME.match(name)
        if not match or match.group(2) != spares.cell_key(master) or int(match.group(1)) >= len(sites):
            bad_names.append(f"{name} ({master})")
        else:
            clusters.setdefault(int(match.group(1)), []).append(name)
    report.check("spare names", found and not bad_names and not unplaced,
                 f"{len(found)} instances named {spares.PREFIX}*, each spare_c<NN>_<cell>_<k> of a configured cluster"
                 + (f"; wrong: {listed(bad_names)}" if bad_names else "")
                 + (f"; unplaced or unread: {listed(unplaced)}" if unplaced else ""))

    expected = {spares.instance_name(cluster, master, index): master
                for cluster in range(len(sites)) for master, count in mix for index in range(count)}
    present = {name: design.components[name][0] for names in clusters.values() for name in names}
    absent = sorted(set(expected) - set(present))
    extra = sorted(set(present) - set(expected))
    short = [f"c{cluster:02d} holds {len(clusters.get(cluster, []))}" for cluster in range(len(sites))
             if Counter(design.components[name][0] for name in clusters.get(cluster, [])) != Counter(dict(mix))]
    per_cluster = sum(count for _, count in mix)
    report.check("spare count", not absent and not extra and not short and len(found) == len(expected),
                 f"{len(found)} spares, {len(sites)} clusters of {per_cluster} configured ({len(expected)})"
                 + (f"; {listed(short)}" if short else "")
                 + (f"; missing {listed(absent)}" if absent else "")
                 + (f"; not in the mix {listed(extra)}" if extra else ""))

    # each cluster's box at its site, every spare fixed
    # A cluster starts half its width left of its site, snapped to a site and a
    # row, and steps over the taps in its rows, so its centre lands a few sites
    # off. The slack of one cluster width on each axis still tells a cluster that
    # was lost or moved, because no two sites are closer than 8 um on both axes.
    centres = {}
    spread = []
    for cluster, (site_x, site_y) in enumerate(sites):
        boxes = [box_of(design, sizes, name) for name in clusters.get(cluster, [])]
        if not boxes:
            spread.append(f"c{cluster:02d} empty")
            continue
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        centres[cluster] = centre
        if (abs(centre[0] - site_x) > width or abs(centre[1] - site_y) > width
                or box[2] - box[0] > 2 * width or box[3] - box[1] > settings["rows"] * row_height + 0.001):
            spread.append(f"c{cluster:02d} {box[2] - box[0]:.2f} x {box[3] - box[1]:.2f} um at "
                          f"({centre[0]:.2f}, {centre[1]:.2f}) for ({site_x}, {site_y})")
    loose = sorted(name for names in clusters.values() for name in names if design.status[name] != "FIXED")
    offsets = [spares.manhattan(centres[cluster], sites[cluster]) for cluster in centres]
    report.check("spare spread", not spread and not loose,
                 f"{len(centres)} of {len(sites)} clusters centred within {width} um of their sites "
                 f"(worst {max(offsets, default=0):.2f} um Manhattan), in at most {settings['rows']} rows "
                 f"and {2 * width:.2f} um"
                 + (f"; {listed(spread)}" if spread else "")
                 + (f"; not FIXED: {listed(loose)}" if loose else ""))

    # inputs on the cluster's tie nets, outputs open
    net_of, drivers = {}, {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                outward = design.pins.get(pin, {}).get("direction") == "INPUT"
            else:
                master = design.components.get(inst, ("",))[0]
                outward = lef_pins.get(master, {}).get(pin) == "OUTPUT"
            if outward:
                drivers.setdefault(net, []).append(f"{inst}/{pin}")
    untied, driven, tie_nets = [], [], set()
    inputs = 0
    for cluster, names in sorted(clusters.items()):
        ties = {}
        for name in names:
            master = design.components[name][0]
            for prefix, high in (("TIELO", False), ("TIEHI", True)):
                if master.startswith(prefix):
                    outputs = [pin for pin, direction in lef_pins[master].items() if direction == "OUTPUT"]
                    ties[high] = [f"{name}/{pin}" for pin in outputs]
        for name in names:
            master = design.components[name][0]
            if master.startswith(("TIELO", "TIEHI")) or name in used:
                continue
            if not lef_pins.get(master):
                untied.append(f"{name} with no pins in the LEF")
            for pin, direction in sorted(lef_pins.get(master, {}).items()):
                if direction != "INPUT":
                    continue
                inputs += 1
                wanted = spares.tie_net(cluster, pin in spares.ACTIVE_LOW_PINS)
                net = net_of.get((name, pin))
                if net != wanted:
                    untied.append(f"{name}/{pin} on {net or 'no net'}, not {wanted}")
                else:
                    tie_nets.add((wanted, tuple(ties.get(pin in spares.ACTIVE_LOW_PINS, []))))
    for net, tie in sorted(tie_nets):
        if not tie or drivers.get(net, []) != list(tie):
            driven.append(f"{net} driven by {drivers.get(net) or 'nothing'}")
    report.check("spare ties", inputs and not untied and not driven,
                 f"{inputs} spare inputs on {len(tie_nets)} tie nets, each driven by its cluster's own tie cell"
                 + (f", the {len(used)} spares that the ECO map uses apart" if used else "")
                 + (f"; {len(untied)} not: {listed(untied)}" if untied else "")
                 + (f"; {listed(driven)}" if driven else ""))

    loads = Counter(net_of.values())
    outputs, connected = 0, []
    for names in clusters.values():
        for name in names:
            master = design.components[name][0]
            if master.startswith(("TIELO", "TIEHI")) or name in used:
                continue
            for pin, direction in sorted(lef_pins.get(master, {}).items()):
                if direction == "OUTPUT":
                    outputs += 1
                    net = net_of.get((name, pin))
                    if net and loads[net] > 1:
                        connected.append(f"{name}/{pin} on {net}")
    report.check("spare outputs", outputs and not connected, f"{outputs} outputs of the spares other than the tie cells"
                 + (f" and the {len(used)} that the ECO map uses" if used else "")
                 + f", {len(connected)} of them on a net with another pin"
                 + (f": {listed(connected)}" if connected else ""))

    # every control register near a cluster; its point is the centre of its cell
    registers = []
    for name, (master, x, y, _orient) in design.components.items():
        if spares.is_control_register(level, name, master):
            cell_width, cell_height = sizes[master]
            registers.append((name.replace("\\", ""), (x + cell_width / 2, y + cell_height / 2)))
    if not registers or not centres:
        report.check("spare reach", False, f"{len(registers)} control registers and {len(centres)} clusters")
        return
    distances = sorted((min(spares.manhattan(point, centre) for centre in centres.values()), name)
                       for name, point in registers)
    beyond = [name for distance, name in distances if distance > reach]
    farthest, name = distances[-1]
    report.check("spare reach", not beyond,
                 f"{len(registers)} control registers, the farthest {name} at {farthest:.2f} um (Manhattan, "
                 f"cell centre to cluster centre) of the nearest cluster, at most {reach:g}"
                 + (f"; {len(beyond)} beyond: {listed(beyond[::-1])}" if beyond else ""))


def read_eco_map(path):
    """The {instance pin net} connections of a metal-only ECO's map (the routing session
    sources it), names without the escapes of brackets."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        sys.exit(f"FAIL eco map: cannot read {path}: {error}")
    text = re.sub(r"\\\n", " ", "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#")))
    connections = []
    for command in re.findall(r"^\s*lappend\s+eco_connections\s+(.*)$", text, re.M):
        for entry in re.findall(r"\{([^{}]*)\}", command):
            fields = entry.replace("\\", "").split()
            if len(fields) != 3:
                sys.exit(f"FAIL eco map: {path} has the entry {{{entry}}}, not {{instance pin net}}")
            connections.append(tuple(fields))
    if not connections:
        sys.exit(f"FAIL eco map: no connections (lappend eco_connections {{instance pin net}}) in {path}")
    return connections


def short_master(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def check_eco_spares(report, design, lef_pins, config_path, map_path, connections):
    """A revision's spares: those that its ECO map names are used, wired as the map says;
    every other spare is left as check_spares demands. One line a cluster tells what remains."""
    mix = [master for master, _count in spares.read_settings(config_path)["mix"]]
    plain = lambda name: name.replace("\\", "")
    net_of, pins_on = {}, {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            net_of[(plain(inst), pin)] = plain(net)
            pins_on.setdefault(plain(net), []).append((plain(inst), pin))
    masters = {plain(name): component[0] for name, component in design.components.items()}

    def direction(inst, pin):
        if inst == "PIN":
            # a port that brings a signal in drives the net, one that takes it out loads it
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(design.pins.get(pin, {}).get("direction"), "")
        return lef_pins.get(masters.get(inst, ""), {}).get(pin, "")

    def functional(net):
        """A net with a driver other than a tie cell: not a constant."""
        return any(direction(inst, pin) == "OUTPUT" and not masters.get(inst, "").startswith(("TIELO", "TIEHI"))
                   for inst, pin in pins_on.get(net, []))

    def loaded(net, inst, pin):
        return any((other, other_pin) != (inst, pin) and direction(other, other_pin) == "INPUT"
                   for other, other_pin in pins_on.get(net, []))

    tie_net = re.compile(rf"^{spares.PREFIX}c\d+_tie(lo|hi)$")

    # connections to cells other than spares
    others = [c for c in connections if not spares.is_spare(c[0])]
    wrong = [f"{inst}/{pin} on {net_of.get((inst, pin)) or 'no net'}, not {net}" if inst in masters
             else f"no instance {inst}" for inst, pin, net in others if net_of.get((inst, pin)) != net]
    report.check("eco connections", not wrong,
                 f"{len(others) - len(wrong)} of the map's {len(others)} connections to cells other than spares "
                 f"made in the DEF" + (f"; {len(wrong)} not: {listed(wrong)}" if wrong else ""))

    # the spares that the map names: each wired as it says, inputs on functional nets, outputs loaded
    named = {}
    for inst, pin, net in connections:
        if spares.is_spare(inst):
            named.setdefault(inst, {})[pin] = net
    problems = []
    for name, wiring in sorted(named.items()):
        master = masters.get(name)
        if master is None or spares.cluster_of(name) is None:
            problems.append(f"{name} is not a spare cell of the DEF")
            continue
        for pin, net in sorted(wiring.items()):
            if pin not in lef_pins.get(master, {}):
                problems.append(f"{name} ({short_master(master)}) has no pin {pin}")
            elif net_of.get((name, pin)) != net:
                problems.append(f"{name}/{pin} on {net_of.get((name, pin)) or 'no net'}, the map says {net}")
        for pin, kind in sorted(lef_pins.get(master, {}).items()):
            net = net_of.get((name, pin))
            if kind == "INPUT" and (net is None or tie_net.match(net) or not functional(net)):
                problems.append(f"{name}/{pin} on {net or 'no net'}, not a functional net")
            elif kind == "OUTPUT" and (net is None or not loaded(net, name, pin)):
                problems.append(f"{name}/{pin} on {net or 'no net'}, which has no load")
    # any other spare with an input off the tie nets or an output that drives something is used too
    unnamed = []
    for name, master in sorted(masters.items()):
        if not spares.is_spare(name) or name in named or master.startswith(("TIELO", "TIEHI")):
            continue
        for pin, kind in sorted(lef_pins.get(master, {}).items()):
            net = net_of.get((name, pin))
            if net and ((kind == "INPUT" and not tie_net.match(net)) or (kind == "OUTPUT" and loaded(net, name, pin))):
                unnamed.append(name)
                break
    report.check("spare use", not problems and not unnamed,
                 f"{len(named)} spares that {Path(map_path).name} uses, in clusters "
                 f"{', '.join(str(c) for c in sorted({spares.cluster_of(n) for n in named} - {None}))}, "
                 f"each wired as the map says with its inputs on functional nets and its outputs driving loads; "
                 f"{len(unnamed)} spares used that it does not name"
                 + (f"; {len(problems)} wrong: {listed(problems)}" if problems else "")
                 + (f"; used and not in the map: {listed(unnamed)}" if unnamed else ""))

    # what each cluster has used and what remains, the tie cells apart
    clusters = {}
    for name, master in masters.items():
        if spares.is_spare(name) and spares.cluster_of(name) is not None and not master.startswith(("TIELO", "TIEHI")):
            clusters.setdefault(spares.cluster_of(name), []).append(name)
    for cluster, names in sorted(clusters.items()):
        taken = sorted(name for name in names if name in named or name in unnamed)
        left = Counter(masters[name] for name in names if name not in taken)
        order = mix + sorted(set(left) - set(mix))
        print(f"spare cluster c{cluster:02d}: "
              + (f"used {', '.join(f'{n} ({short_master(masters[n])})' for n in taken)}" if taken else "none used")
              + (f" ({', '.join(n for n in taken if n in unnamed)} not in the map)" if set(taken) & set(unnamed) else "")
              + f"; {sum(left.values())} of {len(names)} remain (tie cells apart): "
              + ", ".join(f"{left[master]} {short_master(master)}" for master in order if left[master]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=("las_part", "las_top"))
    parser.add_argument("def_file")
    parser.add_argument("--config", required=True, help="the level's flow configuration")
    parser.add_argument("--limits", required=True, help="the level's locked limits")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with every master")
    parser.add_argument("--eco-map", help="a metal-only revision's ECO map ({instance pin net} connections): "
                        "the spares that it names are used, every other spare is left unused")
    args = parser.parse_args()

    connections = read_eco_map(args.eco_map) if args.eco_map else []
    design = Def(args.def_file)
    sizes, classes = read_lef_sizes(args.lef)
    settings = read_config(args.config)
    limits = tomllib.loads(Path(args.limits).read_text())
    report = Report()
    if args.level == "las_part":
        check_utilization(report, design, sizes, classes, settings)
        check_part_floorplan(report, design, sizes, classes, settings)
    else:
        check_top_floorplan(report, design, sizes, classes, settings)
    check_layers(report, design, settings, limits)
    check_chains(report, design, settings)
    lef_pins = read_lef_pins(args.lef)
    used = {inst for inst, _pin, _net in connections if spares.is_spare(inst)}
    check_spares(report, args.level, design, sizes, lef_pins, args.config, used)
    if args.eco_map:
        check_eco_spares(report, design, lef_pins, args.config, args.eco_map, connections)
    print(f"{report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
