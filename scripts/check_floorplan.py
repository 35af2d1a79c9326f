#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets.

Checks utilization and outline, the keep-outs round the macros, the macro
columns and their orientation, the pin sides, the scan chains and the routing
layers. Prints one line for each fault and exits 1 if there is any.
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


def setting(path, name):
    found = re.search(rf"^\s*set {name} (\S+)", open(os.path.join(ROOT, path)).read(), re.M)
    if not found:
        sys.exit(f"check_floorplan: {path} sets no {name}")
    return float(found.group(1))


def check(design, sizes, faults, legal):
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
    scan_flops = {name for name, value in design.components.items() if value[0].startswith("SDF")}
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
              and not re.search(r"u_\w+_reset\W+stage[12]_n", name)]
    if others:
        faults.append(f"{len(others)} flops outside the reset synchronizers have no scan, such as {others[0]}")
    print(f"check_floorplan: chains of {', '.join(map(str, lengths))} flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--legal", action="store_true", help="the cells are legalized, so they are held to the keep-outs too")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    args = parser.parse_args()
    faults = []
    check(Design(args.def_file), read_sizes(args.platform), faults, args.legal)
    for fault in faults[:20]:
        print(f"check_floorplan: {fault}")
    if len(faults) > 20:
        print(f"check_floorplan: and {len(faults) - 20} more")
    print(f"check_floorplan: {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
