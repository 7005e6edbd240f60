#!/usr/bin/env python3
"""Hold the placed rpr and the layout settings to the floorplan and scan targets."""

import argparse
import bisect
import collections
import os
import re
import subprocess
import sys

# Utilization of each revision's final layout, as the specification gives it. The settings hold
# each revision's target, the share of it at placement, the window and the west zone's cap. A
# target may lie above the specification's figure where the netlist has grown in the frozen
# outline, never below it.
UTILIZATION = {"base": 0.44, "soft": 0.48}

# Targets of the plan; the settings may be stricter, never looser
ASPECT = (1.8, 2.2)
EDGE_CHANNEL = 22.0
WRITE_CHANNEL = 50.0
READ_CHANNEL = 60.0
COLUMN_GAP = 18.0
EAST_ZONE = 6.0
TAP_REACH = 15.0
CHAINS = 8
SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")
SUPPLY_LAYER = "met5"
SIDE_PIN_LAYER = "met3"
END_PIN_LAYER = "met2"
ORIENTATIONS = {"prev": "FS", "stripe": "N", "next": "N", "vote": "N"}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failures += 1


def read_settings(path, revision):
    """Every variable of the settings' namespaces, by tclsh, as 'namespace::name' -> text, with the
    revision's own values over the base's as the flow sets them."""
    script = (
        f"source {{{path}}}\n"
        f"set revision {{{revision}}}\n"
        "if {[info exists ::revision::$revision]} {\n"
        "  foreach {name value} [set ::revision::$revision] {\n"
        "    if {![info exists ::$name]} {\n"
        "      puts stderr \"the $revision revision sets $name, which has no base value\"\n"
        "      exit 1\n"
        "    }\n"
        "    set ::$name $value\n"
        "  }\n"
        "} elseif {$revision ne \"base\"} {\n"
        "  puts stderr \"no settings for the revision $revision\"\n"
        "  exit 1\n"
        "}\n"
        "foreach space [namespace children ::] {\n"
        "  foreach name [info vars ${space}::*] {\n"
        "    if {[array exists $name]} continue\n"
        "    puts \"[string trimleft $name :]\\t[string map {\\n { }} [set $name]]\"\n"
        "  }\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise SystemExit(f"{path}: {result.stderr.strip() or 'tclsh failed'}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = " ".join(value.split())
    return settings


def read_lefs(paths):
    """Cells: size, class and pin directions."""
    cells = {}
    for path in paths:
        cell = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = {"class": "", "size": (0.0, 0.0), "pins": {}}
                    cells[words[1]] = cell
                    pin = None
                elif cell is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    cell["class"] = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "SIZE":
                    cell["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    cell["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin:
                    cell["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    cell["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return cells


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """The parts of a DEF that the checks read."""
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "blockages": [],
              "regions": {}, "groups": {}}
    with open(path) as text:
        content = text.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", content).groups()]
    design["units"] = units
    design["die"] = [v / units for v in die]
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", content, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        design["rows"].append((x / units, y / units, (x + count * step) / units))

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", content, re.M | re.S)
        if not found:
            return []
        return [item.strip() for item in found.group(1).split(";") if item.strip().startswith("-")]

    for item in section("COMPONENTS"):
        words = item.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        status, x, y, orient = (placed.group(1), int(placed.group(2)), int(placed.group(3)),
                                placed.group(4)) if placed else ("UNPLACED", 0, 0, "N")
        design["components"][unescape(words[1])] = {
            "master": words[2], "status": status, "x": x / units, "y": y / units,
            "orient": orient, "raw": (x, y)}
    for item in section("PINS"):
        words = item.split()
        name = unescape(words[1])
        net = re.search(r"\+ NET (\S+)", item)
        use = re.search(r"\+ USE (\S+)", item)
        ports = []
        for port in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*"
                                r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", item):
            layer = port.group(1)
            x0, y0, x1, y1, px, py = (int(v) for v in port.groups()[1:])
            ports.append((layer, (px + x0) / units, (py + y0) / units, (px + x1) / units, (py + y1) / units))
        design["pins"][name] = {"net": unescape(net.group(1)) if net else None,
                                "use": use.group(1) if use else "SIGNAL", "ports": ports}
    for item in section("NETS"):
        name = unescape(item.split()[1])
        connections = [(unescape(a), unescape(b)) for a, b in re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])]
        design["nets"][name] = connections
    for item in section("BLOCKAGES"):
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        if "PLACEMENT" in item and rect:
            design["blockages"].append(("SOFT" in item, [int(v) / units for v in rect.groups()]))
    for item in section("REGIONS"):
        words = item.split()
        boxes = [[int(v) / units for v in box] for box in
                 re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)]
        design["regions"][words[1]] = boxes
    for item in section("GROUPS"):
        body = item.split("+")
        words = body[0].split()
        region = re.search(r"REGION (\S+)", item)
        design["groups"][words[1]] = {"members": {unescape(w) for w in words[2:]},
                                      "region": region.group(1) if region else None}
    return design


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def gcell_cut(y, height, gcell):
    """The larger part of a global-route cell that a macro edge covers."""
    top = (y + height) % gcell
    if top < 0.005:
        top = gcell
    return max(top, gcell - y % gcell)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--revision", default=os.environ.get("LAYOUT_REVISION", "base"),
                        help="whose settings and targets apply (LAYOUT_REVISION, base unless set)")
    args = parser.parse_args()

    settings = read_settings(args.settings, args.revision)
    base_settings = read_settings(args.settings, "base")
    cells = read_lefs(args.lef)
    design = read_def(args.def_path)
    report = Report()
    components = design["components"]

    def setting(name):
        if name not in settings:
            raise SystemExit(f"the settings have no {name}")
        return settings[name]

    def number(name):
        return float(setting(name))

    def master_of(name):
        master = components[name]["master"]
        if master not in cells:
            raise SystemExit(f"no LEF for {master} of {name}")
        return cells[master]

    def box_of(name):
        component = components[name]
        width, height = master_of(name)["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return [component["x"], component["y"], component["x"] + width, component["y"] + height]

    # Settings against the targets
    if args.revision not in UTILIZATION:
        raise SystemExit(f"the specification gives no utilization for the revision {args.revision}")
    target = number("floorplan::final_utilization")
    placed_share = number("floorplan::placed_share")
    below, above = (float(v) for v in setting("floorplan::utilization_window").split())
    west_cap = number("floorplan::west_zone_density")
    report.check(target >= UTILIZATION[args.revision] - 1e-9 and
                 abs(float(base_settings["floorplan::utilization"]) - UTILIZATION["base"]) < 1e-9 and
                 0 < placed_share <= 1 and below >= 0 and above >= 0, "settings utilization",
                 f"{args.revision} revision {target} of the final layout (specification "
                 f"{UTILIZATION[args.revision]}), placed share {placed_share}, window -{below} +{above}; "
                 f"outline sized at {base_settings['floorplan::utilization']} (base {UTILIZATION['base']})")
    # The soft revision's regions are its own (floorplan_from.tcl), the base's are the floorplan's
    regions_name = "floorplan::regions" if args.revision == "base" else f"{args.revision}::regions"
    densities = [float(d) for d in re.findall(r"\} ([\d.]+)", setting(regions_name))]
    report.check(bool(densities) and max(densities) <= west_cap, "settings region density",
                 f"{regions_name} {densities} (at most the west zone's {west_cap})")
    for name, least in (("edge_channel", EDGE_CHANNEL), ("north_channel", EDGE_CHANNEL), ("read_channel", READ_CHANNEL),
                        ("write_channel", WRITE_CHANNEL), ("east_zone", EAST_ZONE)):
        report.check(number(f"floorplan::{name}") >= least, f"settings {name}",
                     f"{setting('floorplan::' + name)} um (at least {least})")
    gaps = [float(g) for g in setting("floorplan::column_gaps").split()]
    report.check(len(gaps) == 3 and min(gaps) >= COLUMN_GAP, "settings column gaps",
                 f"{gaps} um (three, each at least {COLUMN_GAP})")
    low, _, high = setting("layout::signal_layers").partition("-")
    report.check((low, high) == (SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]), "settings signal layers",
                 setting("layout::signal_layers"))
    clock_low, _, clock_high = setting("layout::clock_layers").partition("-")
    report.check(clock_low in SIGNAL_LAYERS and clock_high in SIGNAL_LAYERS, "settings clock layers",
                 setting("layout::clock_layers"))
    adjusted = setting("route::layer_adjustments").split()[0::2]
    report.check(all(layer in SIGNAL_LAYERS for layer in adjusted), "settings route layers", " ".join(adjusted))
    report.check(int(setting("scan::chains")) == CHAINS, "settings chains", setting("scan::chains"))
    report.check(setting("floorplan::side_pin_layer") == SIDE_PIN_LAYER and
                 setting("floorplan::end_pin_layer") == END_PIN_LAYER, "settings pin layers",
                 f"{setting('floorplan::side_pin_layer')} on west and east, "
                 f"{setting('floorplan::end_pin_layer')} on north and south")

    # Outline and core
    die = design["die"]
    rows = design["rows"]
    row_ys = sorted({r[1] for r in rows})
    row_height = min(b - a for a, b in zip(row_ys, row_ys[1:]))
    core = [min(r[0] for r in rows), row_ys[0], max(r[2] for r in rows), row_ys[-1] + row_height]
    core_w, core_h = core[2] - core[0], core[3] - core[1]
    aspect = core_w / core_h
    report.check(ASPECT[0] <= aspect <= ASPECT[1], "outline",
                 f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core {core_w:.2f} x {core_h:.2f} um, "
                 f"aspect {aspect:.2f}, long side east-west")

    # Macros
    macros = {name: c for name, c in components.items() if master_of(name)["class"].startswith("BLOCK")}
    roles = {}
    for role, key in (("prev", "prev_rams"), ("stripe", "stripe_rams"), ("next", "next_rams"), ("vote", "vote_ram")):
        pattern = re.compile("^" + re.escape(setting(f"floorplan::{key}")).replace(r"\*", ".*") + "$")
        roles[role] = sorted(name for name in macros if pattern.match(name))
    counts = {role: len(names) for role, names in roles.items()}
    report.check(counts == {"prev": 3, "stripe": 3, "next": 3, "vote": 1} and len(macros) == 10,
                 "macros found", f"{counts}, {len(macros)} in all")
    grid = 5
    macro_faults = []
    for name, component in macros.items():
        box = box_of(name)
        if component["status"] not in ("FIXED", "FIRM"):
            macro_faults.append(f"{name} is {component['status']}")
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            macro_faults.append(f"{name} leaves the core")
        if component["raw"][0] % grid or component["raw"][1] % grid:
            macro_faults.append(f"{name} is off the manufacturing grid")
        for other in macros:
            if other < name and overlap(box, box_of(other)):
                macro_faults.append(f"{name} overlaps {other}")
    for role, names in roles.items():
        for name in names:
            if macros[name]["orient"] != ORIENTATIONS[role]:
                macro_faults.append(f"{name} is {macros[name]['orient']}, not {ORIENTATIONS[role]}")
    report.check(not macro_faults, "macro placement and orientation",
                 "; ".join(macro_faults) or "legal, prev mirrored (FS), stripe and next R0 (N)")

    ram_rows = {role: [box_of(name) for name in roles[role]] for role in ("prev", "stripe", "next")}
    vote_box = box_of(roles["vote"][0]) if roles["vote"] else [0, 0, 0, 0]
    arrangement = []
    for role, boxes in ram_rows.items():
        if len({round(b[1], 3) for b in boxes}) != 1:
            arrangement.append(f"the {role} row is not level")
        if [b[0] for b in boxes] != sorted(b[0] for b in boxes):
            arrangement.append(f"the {role} row is not ram0 to ram2 from west to east")
    if all(ram_rows.values()):
        south = ram_rows["next"][0]
        middle = ram_rows["stripe"][0]
        north = ram_rows["prev"][0]
        gap_west, gap_01, gap_12 = [float(g) for g in setting("floorplan::column_gaps").split()]
        channels = {
            "south edge": (south[1] - core[1], number("floorplan::edge_channel")),
            "write/read": (middle[1] - south[3], number("floorplan::write_channel")),
            "read": (north[1] - middle[3], number("floorplan::read_channel")),
            "north edge": (core[3] - north[3], number("floorplan::north_channel")),
        }
        columns = sorted(b[0] for b in ram_rows["stripe"])
        width = middle[2] - middle[0]
        channels["column gap 0-1"] = (columns[1] - columns[0] - width, gap_01 - 0.46)
        channels["column gap 1-2"] = (columns[2] - columns[1] - width, gap_12 - 0.46)
        channels["vote to first column"] = (columns[0] - vote_box[2], number("floorplan::vote_room") + gap_west - 0.46)
        channels["east zone"] = (core[2] - columns[2] - width, number("floorplan::east_zone"))
        for name, (size, least) in channels.items():
            if size < least - 0.01:
                arrangement.append(f"{name} channel {size:.2f} um, under {least}")
        if vote_box[2] > columns[0]:
            arrangement.append("the vote macro is not in the west zone")
        gcell = number("floorplan::gcell")
        for name in macros:
            box = box_of(name)
            height = box[3] - box[1]
            best = min(gcell_cut(box[1] + step * 0.01, height, gcell) for step in range(int(gcell * 100)))
            cut = gcell_cut(box[1], height, gcell)
            if cut > best + 0.011:
                arrangement.append(f"{name} edges cut {cut:.2f} um into global-route cells, {best:.2f} was possible")
        detail = ", ".join(f"{name} {size:.1f}" for name, (size, _) in channels.items())
    else:
        detail = "no rows"
    report.check(not arrangement, "macro rows and channels", "; ".join(arrangement) or detail + " um")

    # Utilization: placed cells and taps over the core less the macros
    cell_area = 0.0
    placed = []
    unplaced = 0
    for name, component in components.items():
        cell = master_of(name)
        if not cell["class"].startswith("CORE") or "SPACER" in cell["class"]:
            continue
        if component["status"] == "UNPLACED":
            unplaced += 1
            continue
        box = box_of(name)
        area = (box[2] - box[0]) * (box[3] - box[1])
        cell_area += area
        placed.append((name, box, area, cell["class"]))
    report.check(unplaced == 0, "cells placed", f"{len(placed)} placed, {unplaced} not")
    # Utilization: placed cells and taps over the core less the macros, against the target's share
    # at placement
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in (box_of(n) for n in macros))
    free_area = core_w * core_h - macro_area
    utilization = cell_area / free_area
    expected = target * placed_share
    west_x1 = (min(b[0] for b in ram_rows["stripe"]) if ram_rows["stripe"] else core[2]) - float(setting("floorplan::column_gaps").split()[0])
    report.check(expected - below <= utilization <= expected + above, "utilization",
                 f"{100 * utilization:.1f}% of the core less the macros ({free_area / 1e6:.3f} mm2); the {args.revision} "
                 f"revision's {100 * target:.0f}% of the final layout is {100 * expected:.1f}% at placement, "
                 f"{100 * (expected - below):.1f}% to {100 * (expected + above):.1f}% allowed")

    # West zone density
    west = [core[0], core[1], west_x1, core[3]]
    west_free = (west[2] - west[0]) * (west[3] - west[1]) - (vote_box[2] - vote_box[0]) * (vote_box[3] - vote_box[1])
    west_cells = sum(area for _, box, area, _ in placed if (box[0] + box[2]) / 2 < west[2])
    density = west_cells / west_free
    report.check(density <= west_cap, "west zone density",
                 f"{100 * density:.1f}% of {west_free / 1e6:.3f} mm2 (at most {100 * west_cap:.0f}%, {args.revision} revision)")

    # Keep-outs: halos, channel mouths, the correlation region, taps
    halo = number("floorplan::halo")
    in_halo = []
    for name, box, _, _ in placed:
        for macro in macros:
            mbox = box_of(macro)
            if overlap(box, [mbox[0] - halo, mbox[1] - halo, mbox[2] + halo, mbox[3] + halo]):
                in_halo.append(name)
    report.check(not in_halo, "macro halos", f"{len(in_halo)} cells within {halo} um of a macro"
                 + (f", such as {in_halo[0]}" if in_halo else ""))
    if all(ram_rows.values()):
        xs = [west_x1] + sorted(x for b in ram_rows["stripe"] for x in (b[0], b[2])) + [core[2]]
        ys = [core[1]] + sorted(y for role in ("next", "stripe", "prev") for y in (ram_rows[role][0][1], ram_rows[role][0][3])) + [core[3]]
        soft = [box for is_soft, box in design["blockages"] if is_soft]
        missing = []
        for x0, x1 in zip(xs[0::2], xs[1::2]):
            for y0, y1 in zip(ys[0::2], ys[1::2]):
                if not any(b[0] <= x0 + 0.01 and b[1] <= y0 + 0.01 and b[2] >= x1 - 0.01 and b[3] >= y1 - 0.01 for b in soft):
                    missing.append(f"({x0:.0f}, {y0:.0f})")
        report.check(not missing, "channel mouths", f"{len(soft)} soft blockages"
                     + (f"; no blockage over the crossings at {', '.join(missing)}" if missing else ", one over every crossing"))
    regions = re.findall(r"(\S+) \{([^}]*)\} ([\d.]+)", setting(regions_name))
    region_faults = []
    region_notes = []
    if "corr" not in [name for name, _, _ in regions]:
        region_faults.append("the settings give the correlation array no region")
    wrapper = re.compile("^" + re.escape(setting("floorplan::wrapper_cells")).replace(r"\*", ".*") + "$")
    for name, pattern, _ in regions:
        match = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        members = [n for n, _, _, _ in placed if match.match(n) and not wrapper.match(n)]
        group = design["groups"].get(f"{name}_group")
        if not members:
            region_faults.append(f"no cells match {pattern}")
            continue
        if group is None or group["region"] not in design["regions"]:
            region_faults.append(f"the {name} cells have no region")
            continue
        boxes = design["regions"][group["region"]]
        outside = [n for n in members if n not in group["members"] or not any(
            box_of(n)[0] >= b[0] - 1e-6 and box_of(n)[1] >= b[1] - 1e-6 and box_of(n)[2] <= b[2] + 1e-6
            and box_of(n)[3] <= b[3] + 1e-6 for b in boxes)]
        if outside:
            region_faults.append(f"{len(outside)} {name} cells outside their region, such as {outside[0]}")
        if any(b[0] < core[0] - 1e-6 or b[2] > west_x1 + 1e-6 for b in boxes):
            region_faults.append(f"the {name} region leaves the west zone")
        # The region's main body must start at the strip kept free for the west pins' input stage.
        # A band at its ends that reaches the edge does not count, since the body could lie far east.
        strip = number("floorplan::pin_strip")
        tallest = max(b[3] - b[1] for b in boxes)
        body = [b for b in boxes if b[3] - b[1] >= tallest - 1e-6]
        if not all(b[0] <= core[0] + strip + 1e-6 for b in body):
            region_faults.append(f"the {name} region does not start within the {strip:.0f} um pin strip at the west edge")
        region_notes.append(f"{len(members)} {name} cells")
    report.check(not region_faults, "west-zone regions",
                 "; ".join(region_faults) or ", ".join(region_notes) + " inside their regions, which start within the pin strip at the west edge")
    taps_by_row = collections.defaultdict(list)
    for name, box, _, kind in placed:
        if "WELLTAP" in kind:
            taps_by_row[round(box[1], 2)].append((box[0] + box[2]) / 2)
    for xs_row in taps_by_row.values():
        xs_row.sort()
    # A tap in the cell's own row ties both its wells; otherwise the rows above and below, which
    # share its n-well and p-well, must each have one in reach
    def tap_distance(y, middle):
        taps = taps_by_row.get(round(y, 2), [])
        at = bisect.bisect_left(taps, middle)
        return min((abs(taps[i] - middle) for i in (at - 1, at) if 0 <= i < len(taps)), default=1e9)

    far = []
    for name, box, _, kind in placed:
        if "WELLTAP" in kind:
            continue
        middle = (box[0] + box[2]) / 2
        height = box[3] - box[1]
        own = tap_distance(box[1], middle)
        neighbours = max(tap_distance(box[1] + height, middle), tap_distance(box[1] - height, middle))
        if min(own, neighbours) > TAP_REACH:
            far.append(name)
    report.check(not far, "taps", f"{len(far)} cells over {TAP_REACH} um from a tap in their row"
                 + (f", such as {far[0]}" if far else "") + " or in the rows beside it")

    # Pins: sides, order and layers, as the order file has them
    order = []
    with open(args.pins) as text:
        for line in text:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            for item in words[2:]:
                bus = re.match(r"^(.+)\[(\d+):(\d+)\]$", item)
                if bus:
                    base, msb, lsb = bus.group(1), int(bus.group(2)), int(bus.group(3))
                    step = -1 if msb >= lsb else 1
                    order += [(words[0], f"{base}[{bit}]") for bit in range(msb, lsb + step, step)]
                else:
                    order.append((words[0], item))
    pins = design["pins"]
    pin_faults = []
    signal_pins = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    listed = {name for _, name in order}
    for name in sorted(signal_pins - listed):
        pin_faults.append(f"{name} is not in the order file")
    for name in sorted(listed - signal_pins):
        pin_faults.append(f"{name} of the order file is not a pin")

    def edge_of(port):
        _, x0, y0, x1, y1 = port
        sides = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
        return min(sides, key=sides.get) if min(sides.values()) < 0.01 else None

    positions = collections.defaultdict(list)
    for edge, name in order:
        if name not in pins or not pins[name]["ports"]:
            continue
        port = pins[name]["ports"][0]
        layer = SIDE_PIN_LAYER if edge in ("west", "east") else END_PIN_LAYER
        if edge_of(port) != edge:
            pin_faults.append(f"{name} is on the {edge_of(port)} edge, not the {edge}")
        if port[0] != layer:
            pin_faults.append(f"{name} is on {port[0]}, not {layer}")
        along = -(port[2] + port[4]) / 2 if edge in ("west", "east") else (port[1] + port[3]) / 2
        positions[edge].append((along, name))
    for edge, placed_pins in positions.items():
        expected = [name for e, name in order if e == edge and name in pins]
        actual = [name for _, name in sorted(placed_pins)]
        if actual != expected:
            first = next(i for i, (a, b) in enumerate(zip(actual, expected)) if a != b)
            pin_faults.append(f"the {edge} edge has {actual[first]} where the order file has {expected[first]}")
    corr_group = design["groups"].get("corr_group")
    stripe = [(p[2] + p[4]) / 2 for n, pin in pins.items() if n.startswith("stripe_") for p in pin["ports"][:1]]
    if corr_group and corr_group["region"] in design["regions"] and stripe:
        box = design["regions"][corr_group["region"]][0]
        middle = (min(stripe) + max(stripe)) / 2
        if not box[1] <= middle <= box[3]:
            pin_faults.append(f"the stripe pins centre at y {middle:.0f}, beside no part of the correlation region")
    for name in ("clk", "rst_n"):
        if name in pins and pins[name]["ports"]:
            _, x0, _, x1, _ = pins[name]["ports"][0]
            if abs((x0 + x1) / 2 - (die[0] + die[2]) / 2) > (die[2] - die[0]) / 6:
                pin_faults.append(f"{name} is not in the middle third of the south edge")
    for name in ("reg_clk", "reg_rst_n") + tuple(n for n in signal_pins if n.startswith("reg_")):
        if name in pins and pins[name]["ports"] and pins[name]["ports"][0][3] > west_x1:
            pin_faults.append(f"{name} is not over the west zone")
    supply_faults = []
    for name, pin in pins.items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        sides = collections.Counter(edge_of(port) for port in pin["ports"])
        layers = {port[0] for port in pin["ports"]}
        if layers != {SUPPLY_LAYER} or set(sides) != {"west", "east"}:
            supply_faults.append(f"{name} has pins on {sorted(layers)} at the {sorted(map(str, sides))} edges")
    supplies = [n for n, p in pins.items() if p["use"] in ("POWER", "GROUND")]
    report.check(not pin_faults, "pins", "; ".join(pin_faults[:5]) or
                 f"{len(signal_pins)} signal pins in the order of {args.pins}, on {SIDE_PIN_LAYER} west and east "
                 f"and {END_PIN_LAYER} north and south")
    report.check(len(supplies) == 2 and not supply_faults, "supply pins",
                 "; ".join(supply_faults) or f"{', '.join(sorted(supplies))} fed on {SUPPLY_LAYER} at the west and east edges")

    # Scan chains
    drivers = {}
    loads = collections.defaultdict(list)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            direction = master_of(inst)["pins"].get(pin, {}).get("direction", "")
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
    port_nets = collections.defaultdict(list)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                port_nets[net].append(pin)

    def inputs_of(inst):
        return [p for p, d in master_of(inst)["pins"].items() if d["direction"] == "INPUT" and d["use"] == "SIGNAL"]

    def outputs_of(inst):
        return [p for p, d in master_of(inst)["pins"].items() if d["direction"] == "OUTPUT" and d["use"] == "SIGNAL"]

    def is_repeater(inst):
        return len(inputs_of(inst)) == 1 and len(outputs_of(inst)) == 1 and "SCD" not in master_of(inst)["pins"]

    def clock_of(inst, pin):
        net = net_of.get((inst, pin))
        for _ in range(64):
            if net is None:
                return None
            for port in port_nets.get(net, []):
                return port
            if net not in drivers:
                return None
            cell, _ = drivers[net]
            if "CLK" in master_of(cell)["pins"]:
                net = net_of.get((cell, "CLK"))
            elif len(inputs_of(cell)) == 1:
                net = net_of.get((cell, inputs_of(cell)[0]))
            else:
                return None
        return None

    def reached(net):
        """Scan inputs and ports that a net reaches, through repeaters."""
        found = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in port_nets.get(current, []):
                found.append(("PIN", port))
            for inst, pin in loads.get(current, []):
                if pin == "SCD":
                    found.append((inst, pin))
                elif is_repeater(inst):
                    stack.append(net_of.get((inst, outputs_of(inst)[0])))
        return found

    flops = {name for name in components if "SCD" in master_of(name)["pins"] and "SCE" in master_of(name)["pins"]}
    chains = []
    chain_faults = []
    on_chain = collections.Counter()
    for index in range(CHAINS):
        start, end = f"scan_in[{index}]", f"scan_out[{index}]"
        net = pins.get(start, {}).get("net")
        chain = []
        while net is not None:
            targets = [t for t in reached(net) if t != ("PIN", start)]
            scan_inputs = [inst for inst, pin in targets if pin == "SCD"]
            if ("PIN", end) in targets and not scan_inputs:
                break
            if len(scan_inputs) != 1:
                chain_faults.append(f"chain {index} forks or stops after {len(chain)} flops")
                chain = None
                break
            flop = scan_inputs[0]
            if flop in chain:
                chain_faults.append(f"chain {index} loops at {flop}")
                chain = None
                break
            chain.append(flop)
            net = net_of.get((flop, "Q"))
        if net is None and chain is not None:
            chain_faults.append(f"chain {index} does not reach {end}")
            chain = None
        if chain is not None:
            chains.append((index, chain))
            on_chain.update(chain)
    missing = flops - set(on_chain)
    if missing:
        chain_faults.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    clocks = {}
    for index, chain in chains:
        found = {clock_of(flop, "CLK" if "CLK" in master_of(flop)["pins"] else "CLK_N") for flop in chain}
        if len(found) != 1 or None in found:
            chain_faults.append(f"chain {index} runs on {sorted(map(str, found))}")
        clocks[index] = next(iter(found)) if found else None
    by_clock = collections.defaultdict(list)
    for index, chain in chains:
        by_clock[clocks[index]].append(len(chain))
    if by_clock:
        largest = max(by_clock, key=lambda clock: sum(by_clock[clock]))
        for clock, lengths in by_clock.items():
            if clock != largest and len(lengths) != 1:
                chain_faults.append(f"{clock} has {len(lengths)} chains, not one")
            if max(lengths) - min(lengths) > 1:
                chain_faults.append(f"{clock} chains are {min(lengths)} to {max(lengths)} flops long")
    enable = pins.get(setting("scan::enable_port"), {}).get("net")
    enabled = set()
    stack = [enable]
    while stack:
        current = stack.pop()
        for inst, pin in loads.get(current, []):
            if pin == "SCE":
                enabled.add(inst)
            elif is_repeater(inst):
                stack.append(net_of.get((inst, outputs_of(inst)[0])))
    if flops - enabled:
        chain_faults.append(f"{len(flops - enabled)} scan flops have SCE off {setting('scan::enable_port')}")
    for index, chain in chains:
        last = chain[-1]
        d_net = net_of.get((last, "D"))
        source = drivers.get(d_net)
        while source and is_repeater(source[0]):
            d_net = net_of.get((source[0], inputs_of(source[0])[0]))
            source = drivers.get(d_net)
        crossing = source is not None and "SCD" in master_of(source[0])["pins"] and \
            clock_of(source[0], "CLK" if "CLK" in master_of(source[0])["pins"] else "CLK_N") != clocks[index]
        constant = (source is None and not port_nets.get(d_net)) or \
            (source is not None and "conb" in components[source[0]]["master"])
        if "sync" in last.lower() or crossing or constant:
            chain_faults.append(f"chain {index} ends on {last}, a synchronizer's first stage")
    summary = ", ".join(f"{index}: {clocks.get(index)} {len(chain)}" for index, chain in chains)
    report.check(not chain_faults and len(chains) == CHAINS, "scan chains",
                 "; ".join(chain_faults[:5]) or f"{len(chains)} chains, {len(flops)} flops ({summary})")

    print(f"{report.failures} checks failed" if report.failures else "All floorplan and scan checks passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
