#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets.

Checks utilization and outline, the keep-outs round the macros, the macro
columns and their orientation, the pin sides, the spare cells, the scan chains
and the routing layers. Prints one line for each fault and exits 1 if there is
any.
"""
import argparse
import os
import re
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEFS = ["lef/asap7sc7p5t_28_L_1x_220121a.lef", "lef/asap7sc7p5t_28_R_1x_220121a.lef",
        "lef/asap7sc7p5t_28_SL_1x_220121a.lef", "lef/fakeram_256x64.lef", "lef/fakeram_256x128.lef"]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
CORE_CHAINS = 14
# outline fixed at RTL freeze (specification, Floorplan), and the starting utilization
DIE_UM = (269.568, 224.640)
ASPECT = 1.2
START_UTILIZATION = 0.5

# spare cells: the mix of a grid group and of the cluster, and the spacing that the grid is sized for
SPARE_GROUP_CELLS = {"nand2": ("NAND2x1", 2), "nor2": ("NOR2x1", 2), "inv": ("INVx1", 2), "buf": ("BUFx4", 1),
                     "and2": ("AND2x2", 1), "or2": ("OR2x2", 1), "aoi22": ("AOI22x1", 1), "oai22": ("OAI22x1", 1),
                     "xor2": ("XOR2x1", 1)}
SPARE_CLUSTER_CELLS = {"and2": ("AND2x2", 20), "buf": ("BUFx4", 4), "inv": ("INVx1", 4), "or2": ("OR2x2", 2),
                       "nand2": ("NAND2x1", 2), "nor2": ("NOR2x1", 2)}
SPARE_TIES = {"tiehi": "TIEHIx1", "tielo": "TIELOx1"}
SPARE_FLOP = "SDFHx1"
SPARE_VT = "L"
SPARE_GROUPS_AT_LEAST = 100
SPARE_REACH_UM = 25.0
SPARE_GROUPS_IN_REACH = 3
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")


class Design:
    def __init__(self, path):
        text = open(path).read()
        self.units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
        self.die = [self.um(value) for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
        self.rows = [(self.um(x), self.um(y), int(count), self.um(step), orient) for x, y, orient, count, step in re.findall(
            r"^ROW \S+ \S+ (\S+) (\S+) (\S+) DO (\d+) BY 1 STEP (\S+) 0", text, re.M)]
        self.components = {}
        for name, master, status, x, y, orient in re.findall(
                r"^\s*- (\S+) (\S+)\s*(?:\+ SOURCE \w+ )?\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", self.section(text, "COMPONENTS"), re.M):
            self.components[name] = (master, self.um(x), self.um(y), orient)
        self.pins = {}
        for block in re.split(r"^\s*- ", self.section(text, "PINS"), flags=re.M)[1:]:
            name = block.split()[0]
            layer = re.search(r"\+ LAYER (\S+)", block)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", block)
            if layer and place:
                self.pins[name] = (layer.group(1), self.um(place.group(1)), self.um(place.group(2)))
        self.nets = {}
        self.net_layers = set()
        for block in re.split(r"^\s*- ", self.section(text, "NETS"), flags=re.M)[1:]:
            head, _, wiring = block.partition("+")
            words = head.split()
            self.nets[words[0]] = re.findall(r"\( (\S+) (\S+) \)", head)
            self.net_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d)", "+" + wiring))
        self.pin_net = {}
        for net, pins in self.nets.items():
            for inst, pin in pins:
                self.pin_net[(inst, pin)] = net

    def um(self, value):
        return float(value) / self.units

    @staticmethod
    def section(text, name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return found.group(1) if found else ""


def read_sizes(platform):
    sizes = {}
    for lef in LEFS:
        text = open(os.path.join(platform, lef)).read()
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE (\S+) BY (\S+) ;", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_pins(platform):
    pins = {}
    for lef in LEFS:
        text = open(os.path.join(platform, lef)).read()
        for name, body in re.findall(r"^MACRO (\S+)\s(.*?)^END \1\b", text, re.M | re.S):
            pins[name] = dict(re.findall(r"^\s*PIN (\S+)\s+DIRECTION (INPUT|OUTPUT)\b", body, re.M))
    return pins


def setting(path, name):
    found = re.search(rf"^\s*set {name} (\S+)", open(os.path.join(ROOT, path)).read(), re.M)
    if not found:
        sys.exit(f"check_floorplan: {path} sets no {name}")
    return float(found.group(1))


def check(design, sizes, pins, faults, legal, metal):
    left, bottom, right, top = design.die
    width, height = right - left, top - bottom
    if design.rows:
        core = (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
                max(row[0] + row[2] * row[3] for row in design.rows), max(row[1] for row in design.rows) + 0.27)
    else:
        faults.append("no rows")
        return
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # outline and utilization
    aspect = ASPECT
    start = START_UTILIZATION
    if abs(width / height - aspect) > 0.02 * aspect:
        faults.append(f"outline {width:.2f} x {height:.2f} um is not {aspect} wide to 1 high")
    if abs(width - DIE_UM[0]) > 0.001 or abs(height - DIE_UM[1]) > 0.001:
        faults.append(f"die {width:.3f} x {height:.3f} um is not the frozen {DIE_UM[0]} x {DIE_UM[1]} um")
    missing = {master for master, *_ in design.components.values() if master not in sizes}
    if missing:
        faults.append(f"no size for {', '.join(sorted(missing)[:3])}")
    area = sum(sizes[master][0] * sizes[master][1] for master, *_ in design.components.values()
               if master in sizes and not master.startswith("TAPCELL"))
    used = area / core_area
    print(f"check_floorplan: die {width:.2f} x {height:.2f} um, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
          f"utilization {used:.1%}")
    if not start <= used <= start + 0.12:
        faults.append(f"utilization {used:.1%} lies outside {start:.0%} to {start + 0.12:.0%}")

    # macro columns
    macros = {name: value for name, value in design.components.items() if value[0].startswith("fakeram")}
    if len(macros) != 20:
        faults.append(f"{len(macros)} macros, 20 expected")
    columns = defaultdict(list)
    for name, (master, x, y, orient) in macros.items():
        columns[round(x, 2)].append((name, master, y, orient))
    xs = sorted(columns)
    if len(xs) != 6:
        faults.append(f"the macros stand in {len(xs)} columns, 6 expected")
    for index, x in enumerate(xs):
        expected = "FN" if index % 2 == 0 else "N"
        for name, master, y, orient in columns[x]:
            if orient != expected:
                faults.append(f"macro {name} is in {orient}, its column faces the channel in {expected}")
        column_top = max(y + sizes[master][1] for name, master, y, orient in columns[x])
        column_height = sum(sizes[master][1] for name, master, y, orient in columns[x])
        if abs(column_top - core[3]) > 0.1:
            faults.append(f"column {index} ends {core[3] - column_top:.2f} um below the north core edge")
        if abs(column_height - 168.0) > 0.01:
            faults.append(f"column {index} is {column_height:.1f} um tall, not 168")
        if index % 2 == 1:
            channel = x - (xs[index - 1] + 16.72)
            if not 14.0 <= channel <= 16.0:
                faults.append(f"channel {index // 2} is {channel:.2f} um wide, not about 15")
    kinds = [
        (r"u_reasm\W+g_bank\D*0\D", "fakeram_256x64", 0), (r"u_reasm\W+g_bank\D*1\D", "fakeram_256x64", 1),
    ] + [(rf"g_way\D*{way}\D.*u_key_addr", "fakeram_256x128", 2 + way) for way in range(4)] \
      + [(rf"g_way\D*{way}\D.*u_key_word", "fakeram_256x64", 2 + way) for way in range(4)] \
      + [(rf"u_ctx_engine\W+g_bank\D*{way}\D", "fakeram_256x64", 2 + way) for way in range(4)]
    for name, (master, x, y, orient) in macros.items():
        homes = [column for pattern, kind, column in kinds if re.search(pattern, name) and master == kind]
        if len(homes) != 1 or len(xs) != 6 or round(x, 2) != xs[homes[0]]:
            faults.append(f"macro {name} is not in its column")

    # keep-outs: no row and no cell within the halo of a macro
    halo_x = setting("flow/floorplan.tcl", "halo_x")
    halo_y = setting("flow/floorplan.tcl", "halo_y")
    zones = [(x - halo_x + 0.001, y - halo_y + 0.001, x + sizes[master][0] + halo_x - 0.001, y + sizes[master][1] + halo_y - 0.001)
             for master, x, y, orient in macros.values()]
    for x, y, count, step, orient in design.rows:
        row = (x, y, x + count * step, y + 0.27)
        if any(overlap(row, zone) for zone in zones):
            faults.append(f"a row at ({x:.2f}, {y:.2f}) runs into a macro's keep-out")
            break
    for name, (master, x, y, orient) in design.components.items() if legal else []:
        if master in sizes and not master.startswith("fakeram"):
            box = (x, y, x + sizes[master][0], y + sizes[master][1])
            if any(overlap(box, zone) for zone in zones):
                faults.append(f"cell {name} lies in a macro's keep-out")

    check_spares(design, sizes, pins, core, macros, (halo_x, halo_y), faults, metal)

    # pin sides
    sides = {}
    for name, (layer, x, y) in design.pins.items():
        sides[name] = min((abs(x - left), "west"), (abs(right - x), "east"), (abs(y - bottom), "south"), (abs(top - y), "north"))[1]
    rules = [(r"mac_", "west"), (r"(pay|dsc)_", "east"), (r"axil_", "north"), (r"\w+_(clk|rst_n)$", "north"),
             (r"(scan_|test_mode)", "north"), (r"fbus_in\[", "north"), (r"fbus_out\[", "south")]
    for name, side in sides.items():
        for pattern, wanted in rules:
            if re.match(pattern, name) and side != wanted:
                faults.append(f"pin {name} is on the {side} edge, not the {wanted}")
    for name in design.pins:
        if re.match(r"\w+_(clk|rst_n)$", name) and abs(design.pins[name][1] - (left + right) / 2) > 0.1 * width:
            faults.append(f"pin {name} is not near the middle of the north edge")
        bit = re.match(r"fbus_in\[(\d+)\]$", name)
        if bit:
            twin = design.pins.get(f"fbus_out[{bit.group(1)}]")
            if not twin or abs(twin[1] - design.pins[name][1]) > 0.001:
                faults.append(f"fbus_out[{bit.group(1)}] is not at the x of {name}")

    # routing layers
    low, high = re.search(r"set_routing_layers -signal (M\d)-(M\d)", open(os.path.join(ROOT, "flow/settings.tcl")).read()).groups()
    if LAYERS.index(high) > LAYERS.index("M7"):
        faults.append(f"signals may use {high}, above M7")
    above = sorted(layer for layer in design.net_layers if LAYERS.index(layer) > LAYERS.index("M7"))
    if above:
        faults.append(f"signal wires on {', '.join(above)}")

    check_chains(design, faults)


def spare_member(name):
    """The group (gNNN or c) and the member of a spare cell's name, or None for any other cell."""
    found = re.match(r"spare_flop_(g\d{3})$", name)
    if found:
        return found.group(1), "flop"
    found = re.match(r"spare_(g\d{3}|c)_(\w+)$", name)
    if found:
        return found.groups()
    return ("", "") if name.startswith("spare_") else None


def spare_mix(cells, flop):
    mix = {f"{kind}_{index}": master for kind, (master, count) in cells.items() for index in range(count)}
    mix.update(SPARE_TIES)
    if flop:
        mix["flop"] = SPARE_FLOP
    return mix


def center(design, sizes, name):
    master, x, y, orient = design.components[name]
    width, height = sizes.get(master, (0.0, 0.0))
    return x + width / 2, y + height / 2


def check_spares(design, sizes, pins, core, macros, halo, faults, metal):
    groups = defaultdict(dict)
    for name in design.components:
        member = spare_member(name)
        if member == ("", ""):
            faults.append(f"spare {name} belongs to no group")
        elif member:
            groups[member[0]][member[1]] = name
    grid = sorted(group for group in groups if group != "c")
    print(f"check_floorplan: spares in {len(grid)} grid groups and {'one' if 'c' in groups else 'no'} cluster, "
          f"{sum(map(len, groups.values()))} cells")
    if len(grid) < SPARE_GROUPS_AT_LEAST:
        faults.append(f"{len(grid)} spare groups, at least {SPARE_GROUPS_AT_LEAST} expected")
    if "c" not in groups:
        faults.append("no spare cluster")

    # mix, masters and place
    zones = [(name, (x - halo[0] + 0.001, y - halo[1] + 0.001,
                     x + sizes[master][0] + halo[0] - 0.001, y + sizes[master][1] + halo[1] - 0.001))
             for name, (master, x, y, orient) in macros.items()]
    used = set()
    for group, members in sorted(groups.items()):
        mix = spare_mix(SPARE_CLUSTER_CELLS, False) if group == "c" else spare_mix(SPARE_GROUP_CELLS, True)
        missing = sorted(set(mix) - set(members))
        if missing:
            names = [f"spare_flop_{group}" if member == "flop" else f"spare_{group}_{member}" for member in missing]
            faults.append(f"spare group {group} lacks {', '.join(names[:3])}{' and more' if len(names) > 3 else ''}")
        for member in sorted(set(members) - set(mix)):
            faults.append(f"spare {members[member]} is not in the mix of its group")
        low, high = f"spare_{group}_lo", f"spare_{group}_hi"
        misplaced = defaultdict(list)
        for member, name in sorted(members.items()):
            master, x, y, orient = design.components[name]
            base, _, vt = master.partition("_ASAP7_75t_")
            if member in mix and base != mix[member]:
                faults.append(f"spare {name} is {master}, not {mix[member]}")
            if vt != SPARE_VT:
                faults.append(f"spare {name} is {master}, not LVT")
            if master not in sizes:
                continue
            box = (x, y, x + sizes[master][0], y + sizes[master][1])
            for macro, zone in zones:
                if overlap(box, zone):
                    misplaced[f"in the keep-out of macro {macro}"].append(name)
            if box[0] < core[0] - 0.001 or box[1] < core[1] - 0.001 or box[2] > core[2] + 0.001 or box[3] > core[3] + 0.001:
                misplaced["outside the core"].append(name)

            # ties: every input on the group's tie-low net, every output open
            for pin, direction in sorted(pins.get(master, {}).items()):
                net = design.pin_net.get((name, pin))
                if member == "tielo":
                    if net != low:
                        faults.append(f"spare {name} output {pin} is on {net or 'no net'}, not {low}")
                elif member == "tiehi":
                    if net not in (None, high):
                        faults.append(f"spare {name} output {pin} is on {net}, not {high}")
                elif direction == "INPUT" and net != low:
                    if metal and net is not None:
                        used.add(name)
                    else:
                        faults.append(f"spare {name} input {pin} is on {net or 'no net'}, not {low}")
                elif direction == "OUTPUT" and net is not None:
                    if metal:
                        used.add(name)
                    else:
                        faults.append(f"spare {name} output {pin} drives {net}")
        for where, names in sorted(misplaced.items()):
            faults.append(f"{len(names)} cells of spare group {group} lie {where}, such as {names[0]}")
        if not metal:
            strangers = sorted({inst for net in (low, high) for inst, pin in design.nets.get(net, [])
                                if inst not in members.values()})
            if strangers:
                faults.append(f"the tie nets of spare group {group} reach {', '.join(strangers[:3])}")
    if metal:
        print(f"check_floorplan: {len(used)} spares wired into the logic{': ' if used else ''}"
              f"{', '.join(sorted(used)[:8])}{' and more' if len(used) > 8 else ''}")

    # spacing: grid groups within reach of every functional cell, centre to centre; a cell that global placement
    # left over a macro is left out, since legalization moves it to a row outside
    reach = SPARE_REACH_UM
    bins = defaultdict(list)
    for group in grid:
        centers = [center(design, sizes, name) for name in groups[group].values()]
        x = sum(point[0] for point in centers) / len(centers)
        y = sum(point[1] for point in centers) / len(centers)
        bins[(int(x // reach), int(y // reach))].append((x, y))
    spares = {name for members in groups.values() for name in members.values()}
    counts = []
    worst = None
    over_macros = 0
    for name, (master, x, y, orient) in design.components.items():
        if master not in sizes or master.startswith("fakeram") or PHYSICAL.match(master) or name in spares:
            continue
        x, y = center(design, sizes, name)
        if any(zone[0] < x < zone[2] and zone[1] < y < zone[3] for macro, zone in zones):
            over_macros += 1
            continue
        column, line = int(x // reach), int(y // reach)
        count = sum(1 for step_x in (-1, 0, 1) for step_y in (-1, 0, 1) for other_x, other_y in bins[(column + step_x, line + step_y)]
                    if abs(other_x - x) + abs(other_y - y) <= reach)
        counts.append(count)
        if worst is None or count < worst[0]:
            worst = (count, name, x, y)
    if not counts:
        faults.append("no functional cells to hold to the spare spacing")
        return
    short = sum(1 for count in counts if count < SPARE_GROUPS_IN_REACH)
    print(f"check_floorplan: spare groups within {reach:g} um of a cell: worst {worst[0]} ({worst[1]} at "
          f"{worst[2]:.1f}, {worst[3]:.1f}), mean {sum(counts) / len(counts):.1f} over {len(counts)} cells"
          f"{f', {over_macros} cells over macros left out' if over_macros else ''}")
    if short:
        faults.append(f"{short} cells have fewer than {SPARE_GROUPS_IN_REACH} spare groups within {reach:g} um, "
                      f"such as {worst[1]} with {worst[0]}")


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def clock_of(design, inst):
    """The clock port behind a flop, through clock gates, buffers and inverters."""
    pin = "CLK"
    for _ in range(32):
        net = design.pin_net.get((inst, pin))
        if net is None:
            return None
        pins = design.nets[net]
        ports = [name for owner, name in pins if owner == "PIN"]
        if ports:
            return ports[0]
        drivers = [owner for owner, name in pins if owner != "PIN" and name in ("GCLK", "Y")]
        if not drivers:
            return None
        inst = drivers[0]
        pin = "CLK" if design.components[inst][0].startswith("ICG") else "A"
    return None


def reached(design, net):
    """Pins reached from a net through buffers and inverters."""
    found, nets, seen = set(), [net], set()
    while nets:
        net = nets.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for inst, pin in design.nets.get(net, []):
            master = design.components.get(inst, ("",))[0]
            if inst != "PIN" and pin == "A" and re.match(r"(BUF|INV|HB)", master):
                nets.append(design.pin_net.get((inst, "Y")))
            else:
                found.add((inst, pin))
    return found


def check_chains(design, faults):
    scan_flops = {name for name, value in design.components.items()
                  if value[0].startswith("SDF") and not name.startswith("spare_flop_")}
    seen = set()
    lengths = []
    for index in range(16):
        net = design.pin_net.get(("PIN", f"scan_in[{index}]"))
        chain = []
        while net is not None:
            loads = [inst for inst, pin in reached(design, net) if pin == "SI"]
            if len(loads) != 1 or loads[0] in chain:
                break
            chain.append(loads[0])
            net = design.pin_net.get((loads[0], "QN"))
        if not chain:
            faults.append(f"scan_in[{index}] starts no chain")
            continue
        out = f"scan_out[{index}]"
        if ("PIN", out) not in reached(design, design.pin_net.get((chain[-1], "QN"))):
            faults.append(f"chain {index} does not end at {out}")
        clocks = {clock_of(design, inst) for inst in chain}
        wanted = "core_clk" if index < CORE_CHAINS else ("cfg_clk" if index == CORE_CHAINS else "fab_clk")
        if clocks != {wanted}:
            faults.append(f"chain {index} is clocked by {', '.join(sorted(map(str, clocks)))}, not {wanted} alone")
        seen.update(chain)
        lengths.append(len(chain))
    left_out = scan_flops - seen
    if left_out:
        faults.append(f"{len(left_out)} scan flops are in no chain, such as {sorted(left_out)[0]}")
    others = [name for name, value in design.components.items() if re.match(r"(DFF|DHL|DLL)", value[0])
              and not re.search(r"u_\w+_reset\W+stage[12]_(rise_|fall_)?n", name)]
    if others:
        faults.append(f"{len(others)} flops outside the reset synchronizers have no scan, such as {others[0]}")
    print(f"check_floorplan: chains of {', '.join(map(str, lengths))} flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--legal", action="store_true", help="the cells are legalized, so they are held to the keep-outs too")
    parser.add_argument("--metal", action="store_true",
                        help="a revision changed in metal alone, whose spare cells may be wired into the logic")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    args = parser.parse_args()
    faults = []
    check(Design(args.def_file), read_sizes(args.platform), read_pins(args.platform), faults, args.legal, args.metal)
    for fault in faults[:20]:
        print(f"check_floorplan: {fault}")
    if len(faults) > 20:
        print(f"check_floorplan: and {len(faults) - 20} more")
    print(f"check_floorplan: {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
