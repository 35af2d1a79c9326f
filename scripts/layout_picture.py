#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import math
import re
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH_PX = 900
TEXT_UM = 4.2
SMALL_TEXT_UM = 3.4
BIN_UM = 2.0
SMALL_UNIT_SHARE = 0.01
MARK_UM = 1.2
LINE_PX = 3
# fill, tap and decap cells are not instances of the design, and are left out of the changes
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")

UNIT_COLORS = [0x4e79a7, 0xf28e2b, 0x59a14f, 0xe15759, 0x76b7b2, 0xedc948, 0xb07aa1, 0xff9da7, 0x9c755f,
               0x8cd17d, 0x6b3fa0]
OTHER_COLOR = 0xbab0ac
SPARE_GROUP_COLOR = 0x000000
SPARE_CLUSTER_COLOR = 0x00d8ff
SPARE_USED_COLOR = 0xff00ff
NET_COLOR = 0xffe000

MACRO_KINDS = [
    ("key address", r"u_flow_lookup\W+g_way\D*(\d+)\D.*u_key_addr", "fakeram_256x128", "way", 0xc6dbef),
    ("key word", r"u_flow_lookup\W+g_way\D*(\d+)\D.*u_key_word", "fakeram_256x64", "way", 0xc7e9c0),
    ("context", r"u_ctx_engine\W+g_bank\D*(\d+)\D.*u_context", "fakeram_256x64", "way", 0xfdd0a2),
    ("reassembly", r"u_reasm\W+g_bank\D*(\d+)\D+g_word\D*(\d+)\D.*u_buffer", "fakeram_256x64", "bank",
     0xdadaeb),
]

PIN_GROUPS = [
    ("MAC stream", r"mac_", 0x1f77b4),
    ("descriptors", r"dsc_", 0xd62728),
    ("payload", r"pay_", 0x9467bd),
    ("AXI4-Lite", r"axil_", 0x2ca02c),
    ("fbus_in", r"fbus_in", 0x7f7f7f),
    ("fbus_out", r"fbus_out", 0x7f7f7f),
    ("clocks, resets", r"\w+_(clk|rst_n)$", 0xd62728),
    ("test", r"(scan_|test_)", 0x8c564b),
]


def read_lef(paths):
    sizes = {}
    classes = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS" and pin is None:
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes, outputs


def unescape(name):
    return name.replace("\\", "")


def read_def(path, routed=None):
    design = {"components": [], "pins": [], "nets": [], "rows": [], "wires": {}}
    section = None
    pending = ""
    net_pins = None
    net_open = False
    route_text = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = numbers[:4]
                elif words[0] == "ROW":
                    x, y = float(words[3]), float(words[4])
                    count, step = float(words[7]), float(words[11])
                    design["rows"].append((x, y, x + count * step))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            if section == "COMPONENTS":
                pending += " " + line.strip()
                if pending.rstrip().endswith(";"):
                    match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                                      pending)
                    if match:
                        name, master, x, y, orient = match.groups()
                        design["components"].append((unescape(name), master, float(x), float(y), orient))
                    pending = ""
            elif section == "PINS":
                pending += " " + line.strip()
                if pending.rstrip().endswith(";"):
                    name = re.search(r"-\s+(\S+)", pending).group(1)
                    place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pending)
                    if place and "USE POWER" not in pending and "USE GROUND" not in pending:
                        design["pins"].append((unescape(name), float(place.group(1)), float(place.group(2))))
                    pending = ""
            elif section == "NETS":
                if words[0] == "-":
                    net_pins = []
                    net_open = True
                    design["nets"].append((words[1], net_pins, []))
                    route_text = None
                    if routed is not None and routed(unescape(words[1])):
                        route_text = design["wires"][unescape(words[1])] = []
                    line = line.split(None, 2)[2] if len(words) > 2 else ""
                if net_open:
                    cut = line.find("+")
                    if cut >= 0:
                        net_open = False
                        design["nets"][-1][2].append(line[cut:])
                        if route_text is not None:
                            route_text.append(line[cut:])
                        line = line[:cut]
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                        if instance != "PIN":
                            net_pins.append((unescape(instance), pin))
                else:
                    if len(design["nets"][-1][2]) < 2:
                        design["nets"][-1][2].append(line)
                    if route_text is not None:
                        route_text.append(line)
    for name, lines in design["wires"].items():
        design["wires"][name] = wire_segments(" ".join(lines))
    return design


def wire_segments(text):
    segments = []
    points = []
    routing = False
    last = (0.0, 0.0)
    for token in re.findall(r"\+\s*\w+|RECT\s*\([^)]*\)|\([^)]*\)|[^\s()]+", text):
        if token == "NEW":
            points = []
        elif token.startswith("+"):
            points = []
            routing = token[1:].strip() in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
        elif token == "VIRTUAL":
            points = []
        elif routing and token.startswith("("):
            values = token.strip("() ").split()
            point = (last[0] if values[0] == "*" else float(values[0]),
                     last[1] if values[1] == "*" else float(values[1]))
            if points:
                segments.append((points[-1], point))
            points.append(point)
            last = point
    return segments


def unit_of(name, parts):
    for part in parts:
        if name.startswith(part + "."):
            return part
    return name.split(".", 1)[0]


def classify(design, classes, outputs, parts=()):
    masters = {name: master for name, master, x, y, orient in design["components"]}
    clock_cells = set()
    drivers = collections.defaultdict(set)
    loads = collections.defaultdict(set)
    for name, pins, attributes in design["nets"]:
        if any("USE CLOCK" in text for text in attributes):
            clock_cells.update(instance for instance, pin in pins if "." not in instance)
            continue
        sources = {instance for instance, pin in pins if pin in outputs.get(masters.get(instance), ())}
        for instance, pin in pins:
            if instance not in sources:
                drivers[instance].update(sources)
                for source in sources:
                    loads[source].add(instance)

    unit = {}
    kind = {}
    for name, master, x, y, orient in design["components"]:
        cell_class = classes.get(master, "CORE")
        if cell_class.startswith("BLOCK"):
            kind[name] = "macro"
            unit[name] = unit_of(name, parts)
        elif cell_class != "CORE" or re.match(r"(TAPCELL|FILLER|DECAP)", master):
            kind[name] = "physical"
        elif "." in name:
            kind[name] = "unit"
            unit[name] = unit_of(name, parts)
        elif name in clock_cells:
            kind[name] = "clock"
        elif re.match(r"hold\d+", name):
            kind[name] = "hold"
        else:
            kind[name] = "unit"

    # logic takes the unit of the registers and macros that it feeds, and where it feeds only ports, of its drivers;
    # each step takes the most common unit among the cells already labelled
    for links in (drivers, loads):
        frontier = set(unit)
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for cell in frontier:
                for neighbour in links.get(cell, ()):
                    if kind.get(neighbour) == "unit" and neighbour not in unit:
                        votes[neighbour][unit[cell]] += 1
            for cell, count in votes.items():
                unit[cell] = max(sorted(count), key=count.get)
            frontier = set(votes)
    for name, cell_kind in kind.items():
        if cell_kind == "unit" and name not in unit:
            unit[name] = "top"
    return kind, unit


def macro_label(name, master):
    for function, pattern, expected_master, index_name, color in MACRO_KINDS:
        match = re.search(pattern, name)
        if match and master == expected_master:
            if index_name == "way":
                return function, "way %s" % match.group(1), color
            bank = "AB"[int(match.group(1))] if int(match.group(1)) < 2 else match.group(1)
            return function, "bank %s word %s" % (bank, match.group(2)), color
    return None, None, None


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.generator = db.TextGenerator.default_generator()

    def layer(self, fill, frame=None, dither=0, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((fill, fill if frame is None else frame, dither, width))
        return self.top.shapes(index)

    def text(self, shapes, string, x, y, height, anchor="center", vertical=False, room=None):
        # a line longer than its room is set smaller
        glyphs = self.generator.text(string, self.layout.dbu, height / 0.8)
        if room is not None and glyphs.bbox().width() * self.layout.dbu > room:
            glyphs = self.generator.text(string, self.layout.dbu, height / 0.8 * room / (glyphs.bbox().width() * self.layout.dbu))
        if vertical:
            glyphs.transform(db.Trans(db.Trans.R90))
        box = glyphs.bbox()
        shift = {"center": -0.5, "left": 0.0, "right": -1.0}[anchor]
        if vertical:
            dx = x / self.layout.dbu - box.left - 0.5 * box.width()
            dy = y / self.layout.dbu - box.bottom + shift * box.height()
        else:
            dx = x / self.layout.dbu - box.left + shift * box.width()
            dy = y / self.layout.dbu - box.bottom - 0.5 * box.height()
        glyphs.move(int(round(dx)), int(round(dy)))
        shapes.insert(glyphs)

    def save(self, path, view_box):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("grid-show-ruler", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        by_number = {number + 1: style for number, style in enumerate(self.styles)}
        iterator = view.begin_layers()
        while not iterator.at_end():
            properties = iterator.current().dup()
            fill, frame, dither, width = by_number[properties.source_layer]
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = dither
            properties.width = width
            view.set_layer_properties(iterator, properties)
            iterator.next()
        height_px = int(round(WIDTH_PX * view_box.height() / view_box.width()))
        view.save_image_with_options(path, WIDTH_PX, height_px, 0, 2, 0, view_box, False)


def main():
    parser = argparse.ArgumentParser(description="floorplan picture of a placed or routed DEF, cells shaded by unit")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--part", action="append", default=[], metavar="INSTANCE",
                        help="shade the cells of this instance of a unit apart from the rest of the unit")
    parser.add_argument("--changed", metavar="BASE_DEF",
                        help="mark the instances added, resized or moved since this DEF of the same design")
    parser.add_argument("--spares", action="store_true",
                        help="mark the spare cells (names starting spare_): one mark a grid group, the cluster cell "
                             "by cell, and the spares whose output is on a net as used")
    parser.add_argument("--nets", nargs="+", default=[], metavar="PATTERN",
                        help="draw the routed wires of the nets that match one of these shell patterns (fnmatch, "
                             "case-sensitive) on the name without the DEF's backslashes; [ opens a character set, "
                             "so a bus bit is written as in u_ctx_engine.credit_length[[]3]")
    args = parser.parse_args()

    sizes, classes, outputs = read_lef(args.lef)
    routed = None
    if args.nets:
        routed = lambda name: any(fnmatch.fnmatchcase(name, pattern) for pattern in args.nets)
    design = read_def(args.def_file, routed)
    scale = 1.0 / design["dbu"]
    kind, unit = classify(design, classes, outputs, args.part)

    # cell area by unit, smaller units grouped
    area = collections.Counter()
    for name, master, x, y, orient in design["components"]:
        if kind[name] == "unit":
            area[unit[name]] += sizes[master][0] * sizes[master][1]
    total = sum(area.values())
    ranked = [name for name, value in area.most_common() if value >= SMALL_UNIT_SHARE * total and name != "top"]
    shown = ranked[:len(UNIT_COLORS)]
    group = {name: (name if name in shown else "other") for name in area}
    print("units:", ", ".join("%s %.1f%%" % (name, 100.0 * value / total) for name, value in area.most_common()))

    # the largest unit in each bin
    bins = collections.defaultdict(collections.Counter)
    macros = []
    for name, master, x, y, orient in design["components"]:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = x * scale, y * scale
        if kind[name] == "macro":
            macros.append((name, master, db.DBox(left, bottom, left + width, bottom + height)))
            continue
        if kind[name] != "unit":
            continue
        label = group[unit[name]]
        key = (int((left + width / 2) // BIN_UM), int((bottom + height / 2) // BIN_UM))
        bins[key][label] += width * height

    die = db.DBox(*[value * scale for value in design["die"]])
    row_levels = sorted({y for x, y, right in design["rows"]})
    row_pitch = min(upper - lower for lower, upper in zip(row_levels, row_levels[1:]))
    core = db.DBox(min(x for x, y, right in design["rows"]) * scale, row_levels[0] * scale,
                   max(right for x, y, right in design["rows"]) * scale, (row_levels[-1] + row_pitch) * scale)

    picture = Picture()
    dbu = picture.layout.dbu
    class_shapes = {}
    for index, name in enumerate(shown):
        class_shapes[name] = picture.layer(UNIT_COLORS[index])
    class_shapes["other"] = picture.layer(OTHER_COLOR)
    regions = collections.defaultdict(db.Region)
    for (column, row), count in bins.items():
        label = max(sorted(count), key=count.get)
        if sum(count.values()) < 0.08 * BIN_UM * BIN_UM:
            continue
        regions[label].insert(db.Box(int(column * BIN_UM / dbu), int(row * BIN_UM / dbu),
                                     int((column + 1) * BIN_UM / dbu), int((row + 1) * BIN_UM / dbu)))
    for label, region in regions.items():
        class_shapes[label].insert(region.merged())

    outline = picture.layer(0x000000, dither=1, width=2)
    outline.insert(db.DPolygon(die).to_itype(dbu))
    core_line = picture.layer(0x606060, dither=1, width=1)
    core_line.insert(core)

    # macros, labelled along their height
    macro_fill = {}
    macro_names = []
    for name, master, box in macros:
        function, place, color = macro_label(name, master)
        if function is None:
            function, place, color = master, name.split(".")[0], 0xeeeeee
        if color not in macro_fill:
            macro_fill[color] = picture.layer(color, frame=0x202020, width=2)
        macro_fill[color].insert(box)
        macro_names.append((function, place, box))
    # instances changed since a base DEF, marked over everything else
    changes = collections.Counter()
    if args.changed:
        base = {name: (master, x, y, orient) for name, master, x, y, orient in read_def(args.changed)["components"]
                if not PHYSICAL.match(master)}
        if not base:
            sys.exit("layout_picture: %s has no instances" % args.changed)
        marks = picture.layer(0xd00000, frame=0x000000, width=1)
        present = set()
        for name, master, x, y, orient in design["components"]:
            if PHYSICAL.match(master):
                continue
            present.add(name)
            before = base.get(name)
            if before is None:
                changes["added"] += 1
            else:
                resized, moved = before[0] != master, before[1:] != (x, y, orient)
                if not (resized or moved):
                    continue
                changes["resized"] += resized
                changes["moved"] += moved
                changes["changed"] += 1
            width, height = sizes[master]
            center_x, center_y = x * scale + width / 2, y * scale + height / 2
            marks.insert(db.DBox(center_x - MARK_UM, center_y - MARK_UM, center_x + MARK_UM, center_y + MARK_UM))
        changes["removed"] = len(set(base) - present)
        print("changed since %s: %s" % (args.changed, ", ".join("%s %d" % item for item in sorted(changes.items()))))

    # spares, one mark a grid group and the cluster cell by cell
    marks_legend = []
    if args.spares:
        spare_groups = collections.defaultdict(list)
        spare_masters = {}
        for name, master, x, y, orient in design["components"]:
            if not name.startswith("spare_"):
                continue
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            match = re.match(r"spare_(?:flop_)?(g\d+)(_|$)", name)
            spare_groups[match.group(1) if match else "cluster"].append(
                (name, db.DBox(x * scale, y * scale, x * scale + width, y * scale + height)))
            spare_masters[name] = master
        if not spare_masters:
            sys.exit("layout_picture: %s has no spare cells" % args.def_file)
        cluster = spare_groups.pop("cluster", [])

        # a tie's output is on a net from the start, so a tie counts as used only where it reaches a cell that is
        # not a spare
        used = set()
        for net_name, pins, attributes in design["nets"]:
            for instance, pin in pins:
                master = spare_masters.get(instance)
                if master is None or pin not in outputs.get(master, ()):
                    continue
                if not master.startswith("TIE") or any(other not in spare_masters for other, other_pin in pins):
                    used.add(instance)

        group_marks = picture.layer(SPARE_GROUP_COLOR, frame=0xffffff, width=1)
        for cells in spare_groups.values():
            bounds = db.DBox()
            for name, box in cells:
                bounds += box
            center = bounds.center()
            group_marks.insert(db.DBox(center.x - MARK_UM, center.y - MARK_UM, center.x + MARK_UM, center.y + MARK_UM))
        cluster_marks = picture.layer(SPARE_CLUSTER_COLOR, frame=0x000000, width=1)
        cluster_region = db.Region()
        for name, box in cluster:
            center = box.center()
            cluster_region.insert(db.DBox(center.x - MARK_UM, center.y - MARK_UM,
                                          center.x + MARK_UM, center.y + MARK_UM).to_itype(dbu))
        cluster_marks.insert(cluster_region.merged())
        group_cells = sum(len(cells) for cells in spare_groups.values())
        marks_legend.append(("spare grid: %d groups, %d cells" % (len(spare_groups), group_cells), [group_marks],
                             False))
        marks_legend.append(("spare cluster: %d cells" % len(cluster), [cluster_marks], False))
        print("spares: %d groups of %d cells, %d cells in the cluster, %d used" % (
            len(spare_groups), group_cells, len(cluster), len(used)))

    # routed wires of the chosen nets
    if args.nets:
        for pattern in args.nets:
            if not any(fnmatch.fnmatchcase(name, pattern) for name in design["wires"]):
                sys.exit("layout_picture: no net of %s matches %s" % (args.def_file, pattern))
        # a light line on a dark one stands out on every unit's shade and on the white
        wire_edges = db.Edges()
        wire_length = 0.0
        for name, segments in sorted(design["wires"].items()):
            for start, end in segments:
                wire_length += math.hypot(end[0] - start[0], end[1] - start[1]) * scale
                edge = db.DEdge(start[0] * scale, start[1] * scale, end[0] * scale, end[1] * scale)
                wire_edges.insert(edge.to_itype(dbu))
        wire_lines = [picture.layer(0x000000, width=LINE_PX + 2), picture.layer(NET_COLOR, width=LINE_PX)]
        for shapes in wire_lines:
            shapes.insert(wire_edges)
        bare = sorted(name for name, segments in design["wires"].items() if not segments)
        marks_legend.append(("wires of %d nets %s: %.0f um" % (len(design["wires"]), " ".join(args.nets), wire_length),
                             wire_lines, True))
        print("nets: %d match, %.1f um of wire%s" % (len(design["wires"]), wire_length,
                                                    ", unrouted: " + " ".join(bare) if bare else ""))

    # used spares over their wires
    if args.spares:
        used_marks = picture.layer(SPARE_USED_COLOR, frame=0x000000, width=1)
        for name, box in [cell for cells in spare_groups.values() for cell in cells] + cluster:
            if name in used:
                center = box.center()
                used_marks.insert(db.DBox(center.x - 1.4 * MARK_UM, center.y - 1.4 * MARK_UM,
                                          center.x + 1.4 * MARK_UM, center.y + 1.4 * MARK_UM))
        in_cluster = sum(1 for name, box in cluster if name in used)
        marks_legend.insert(2, ("used spares: %d (%d in the cluster)" % (len(used), in_cluster), [used_marks], False))

    pin_shapes = {}
    text_shapes = picture.layer(0x000000)
    for function, place, box in macro_names:
        center = box.center()
        room = box.height() - 2.0
        picture.text(text_shapes, function, center.x - TEXT_UM * 0.7, center.y, TEXT_UM, vertical=True, room=room)
        picture.text(text_shapes, place, center.x + TEXT_UM * 0.7, center.y, SMALL_TEXT_UM, vertical=True, room=room)

    # pins as ticks outside the die, one label per interface
    tick = 2.5
    groups = collections.defaultdict(list)
    for name, x, y in design["pins"]:
        x, y = x * scale, y * scale
        side = min((x - die.left, "west"), (die.right - x, "east"), (y - die.bottom, "south"), (die.top - y, "north"))[1]
        label, color = "other", 0x000000
        for group_label, pattern, group_color in PIN_GROUPS:
            if re.match(pattern, name):
                label, color = group_label, group_color
                break
        if color not in pin_shapes:
            pin_shapes[color] = picture.layer(color)
        if side == "west":
            pin_shapes[color].insert(db.DBox(die.left - tick, y - 0.1, die.left, y + 0.1))
        elif side == "east":
            pin_shapes[color].insert(db.DBox(die.right, y - 0.1, die.right + tick, y + 0.1))
        elif side == "north":
            pin_shapes[color].insert(db.DBox(x - 0.1, die.top, x + 0.1, die.top + tick))
        else:
            pin_shapes[color].insert(db.DBox(x - 0.1, die.bottom - tick, x + 0.1, die.bottom))
        groups[(side, label)].append(x if side in ("north", "south") else y)

    taken = collections.defaultdict(list)
    for (side, label), positions in sorted(groups.items(), key=lambda item: -len(item[1])):
        middle = (min(positions) + max(positions)) / 2.0
        text = "%s (%d)" % (label, len(positions))
        span = len(text) * 0.75 * TEXT_UM
        row = 0
        while any(abs(middle - other) < (span + other_span) / 2 + 1.0 and row == other_row
                  for other, other_span, other_row in taken[side]):
            row += 1
        taken[side].append((middle, span, row))
        offset = tick + 1.0 + (row + 0.5) * 1.4 * TEXT_UM
        if side == "north":
            picture.text(text_shapes, text, middle, die.top + offset, TEXT_UM)
        elif side == "south":
            picture.text(text_shapes, text, middle, die.bottom - offset, TEXT_UM)
        elif side == "west":
            picture.text(text_shapes, text, die.left - offset, middle, TEXT_UM, vertical=True)
        else:
            picture.text(text_shapes, text, die.right + offset, middle, TEXT_UM, vertical=True)

    # legend under the die
    legend = [(name, class_shapes[name]) for name in shown] + [("other units", class_shapes["other"])]
    column_width = die.width() / 4.0
    top = die.bottom - tick - 1.0 - 2.4 * 1.4 * TEXT_UM
    for index, (name, shapes) in enumerate(legend):
        column, row = index % 4, index // 4
        x = die.left + column * column_width
        y = top - row * 1.6 * TEXT_UM
        shapes.insert(db.DBox(x, y - TEXT_UM / 2, x + 1.6 * TEXT_UM, y + TEXT_UM / 2))
        share = ""
        if name in area:
            share = " %.0f%%" % (100.0 * area[name] / total)
        elif name == "other units":
            share = " %.0f%%" % (100.0 * sum(value for key, value in area.items() if group[key] == "other") / total)
        picture.text(text_shapes, name + share, x + 2.2 * TEXT_UM, y, SMALL_TEXT_UM, anchor="left")

    note_y = top - (len(legend) + 3) // 4 * 1.6 * TEXT_UM

    # spares and wires, two to a row, a wire entry on a row of its own
    column = 0
    for name, layers, wide in marks_legend:
        if wide and column:
            column = 0
            note_y -= 1.6 * TEXT_UM
        x = die.left + column * die.width() / 2.0
        for shapes in layers:
            if wide:
                shapes.insert(db.DEdge(x, note_y, x + 1.6 * TEXT_UM, note_y))
            else:
                shapes.insert(db.DBox(x + 0.8 * TEXT_UM - MARK_UM, note_y - MARK_UM, x + 0.8 * TEXT_UM + MARK_UM,
                                      note_y + MARK_UM))
        room = (die.width() if wide else die.width() / 2.0) - 2.6 * TEXT_UM
        picture.text(text_shapes, name, x + 2.2 * TEXT_UM, note_y, SMALL_TEXT_UM, anchor="left", room=room)
        column = 0 if wide else (column + 1) % 2
        if column == 0:
            note_y -= 1.6 * TEXT_UM
    if column:
        note_y -= 1.6 * TEXT_UM

    clock_count = sum(1 for value in kind.values() if value == "clock")
    hold_count = sum(1 for value in kind.values() if value == "hold")
    notes = ["shares of cell area. logic without a unit in its name counts with the unit that it feeds.",
             "not shaded: %d clock tree cells, %d hold buffers, taps and fill." % (clock_count, hold_count),
             "die %.1f x %.1f um, core %.1f x %.1f um." % (die.width(), die.height(), core.width(), core.height())]
    if args.changed:
        notes.append("red: %d instances changed since the base (%d resized, %d moved), %d added, %d removed." % (
            changes["changed"], changes["resized"], changes["moved"], changes["added"], changes["removed"]))
    for line in notes:
        picture.text(text_shapes, line, die.left, note_y, SMALL_TEXT_UM, anchor="left")
        note_y -= 1.4 * TEXT_UM
    bottom = note_y
    view_box = db.DBox(die.left - 4 * TEXT_UM - tick, bottom, die.right + 4 * TEXT_UM + tick,
                       die.top + tick + 1.0 + 3 * 1.4 * TEXT_UM)
    picture.save(args.png, view_box)
    print("picture: %s, %d cells in %d units, %d clock tree cells, %d hold buffers, %d macros" % (
        args.png, sum(1 for value in kind.values() if value == "unit"), len(area), clock_count, hold_count, len(macros)))


if __name__ == "__main__":
    sys.exit(main())
