#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

# EXPECTED FLOORPLAN
# Memory columns west to east, with the orientation that turns each pin edge to its channel.
COLUMNS = [
    ("T0", r"u_probe_path\.g_bank\[0\]\.", "FN"),
    ("T1", r"u_probe_path\.g_bank\[1\]\.", "FN"),
    ("T2", r"u_probe_path\.g_bank\[2\]\.", "N"),
    ("T3", r"u_probe_path\.g_bank\[3\]\.", "N"),
    ("CA", r"u_count_path\.g_bank\[\d\]\.u_bank\.g_side\[0\]\.", "FN"),
    ("CB", r"u_count_path\.g_bank\[\d\]\.u_bank\.g_side\[1\]\.", "N"),
    ("P0", r"u_count_path\.g_walker\[0\]\.", "FN"),
    ("P1", r"u_count_path\.g_walker\[1\]\.", "N"),
]
PIN_SIDES = [
    ("west", r"rd_"),
    ("east", r"res_"),
    ("north", r"ring_"),
    ("south", r"(tck|trst_n|tms|tdi|tdo|scan_\w+|clk|rst_n)$"),
]
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
SUPPLY_STRIPE_LAYERS = {"M1", "M2", "M8", "M9"}
SCAN_FLOP = re.compile(r"SDF[HL]x\d")
LOCKUP = re.compile(r"DLLx\d")
CLOCK_PORTS = ("clk", "ring_clk")


class Layout:
    """The parts of a DEF file that the checks read, in microns."""

    def __init__(self, path):
        self.components = {}   # name: (master, x, y, orient, status)
        self.pins = {}         # name: (x, y, layer)
        self.nets = {}         # name: [(component, pin)]
        self.stripes = set()   # layers of supply wires that are not vias
        self.rows = []
        text = open(path).read()
        self.unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) / self.unit for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = die
        for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M):
            x, y, count, step = (int(v) for v in match.groups())
            self.rows.append((x / self.unit, y / self.unit, (x + count * step) / self.unit))
        section = self.section(text, "COMPONENTS")
        for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
            name, master, rest = match.groups()
            placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            if placed:
                status, x, y, orient = placed.groups()
                self.components[unescape(name)] = (master, int(x) / self.unit, int(y) / self.unit, orient, status)
            else:
                self.components[unescape(name)] = (master, None, None, None, "UNPLACED")
        section = self.section(text, "PINS")
        for match in re.finditer(r"^\s*- (\S+) \+ NET(.*?);", section, re.M | re.S):
            name, rest = match.groups()
            layer = re.search(r"LAYER (\S+)", rest)
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
            if placed and "USE POWER" not in rest and "USE GROUND" not in rest:
                self.pins[name] = (int(placed.group(1)) / self.unit, int(placed.group(2)) / self.unit, layer.group(1))
        section = self.section(text, "NETS")
        for match in re.finditer(r"^\s*- (\S+)(.*?);", section, re.M | re.S):
            name, rest = match.groups()
            # Only the connections, which stand before the first attribute; a routed DEF's wires follow.
            connections = rest.split("+", 1)[0]
            self.nets[unescape(name)] = [(unescape(c), p) for c, p in re.findall(r"\( (\S+) (\S+) \)", connections)]
        section = self.section(text, "SPECIALNETS")
        # A supply wire is any segment over 1 um; via stacks leave only short fill patches on the layers between.
        for match in re.finditer(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE \w+ \( (\S+) (\S+) \) \( (\S+) (\S+) \)", section):
            layer, width, x1, y1, x2, y2 = match.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if int(width) > 0 and abs(int(x2) - int(x1)) + abs(int(y2) - int(y1)) > self.unit:
                self.stripes.add(layer)

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""

    def core(self):
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[1] for r in self.rows) + 0.27)


def unescape(name):
    return name.replace("\\", "")


def cell_sizes(platform):
    """Width and height of every cell and memory in the kit's LEF files."""
    sizes = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        for master, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S | re.M):
            sizes.setdefault(master, (float(width), float(height)))
    return sizes


def settings(path):
    values = {}
    for name, value in re.findall(r"^export (\w+) \??= (.*)$", open(path).read(), re.M):
        values[name] = value.strip()
    return values


class Checks:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def expect(self, condition, label, detail):
        print("%s  %s: %s" % ("pass" if condition else "FAIL", label, detail))
        if condition:
            self.passed += 1
        else:
            self.failed += 1


def check_floorplan(checks, floorplan, sizes, config):
    # UTILIZATION AND OUTLINE
    core = floorplan.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for master, *_ in floorplan.components.values():
        if master.startswith("TAPCELL"):
            continue
        width, height = sizes[master]
        used += width * height
    target = float(config["CORE_UTILIZATION"])
    utilization = 100 * used / core_area
    checks.expect(abs(utilization - target) <= 1.0, "utilization",
                  "%.1f%% of the core for cells and memories at the floorplan, target %.1f%%" % (utilization, target))
    aspect = (floorplan.die[2] - floorplan.die[0]) / (floorplan.die[3] - floorplan.die[1])
    goal = float(config["DIE_ASPECT"])
    checks.expect(abs(aspect / goal - 1) <= 0.005, "aspect ratio", "die %.3f:1 west to east, target %.2f:1" % (aspect, goal))


# Site width and row height (um) of the kit's rows, which the outline must follow.
SITE = (0.054, 0.27)


def on_grid(value, step):
    return abs(value / step - round(value / step)) < 1e-6


def check_outline(checks, layout, config, stage):
    # OUTLINE
    # The die is the outline of the settings, within their area limit and on the site and row grid, and
    # the rows fill the core of the settings.
    die = layout.die
    wanted = [float(value) for value in config["DIE_AREA"].split()]
    area = (die[2] - die[0]) * (die[3] - die[1])
    checks.expect(max(abs(a - b) for a, b in zip(die, wanted)) < 1e-3, "outline at %s" % stage,
                  "die (%.3f %.3f) (%.3f %.3f) um, settings (%.3f %.3f) (%.3f %.3f) um" % tuple(die + wanted))
    limit = float(config["DIE_AREA_MAX"])
    checks.expect(area <= limit, "die area at %s" % stage, "%.1f um2, at most %.0f um2" % (area, limit))
    core = layout.core()
    core_wanted = [float(value) for value in config["CORE_AREA"].split()]
    checks.expect(max(abs(a - b) for a, b in zip(core, core_wanted)) < 1e-3, "core at %s" % stage,
                  "rows span (%.3f %.3f) (%.3f %.3f) um, settings (%.3f %.3f) (%.3f %.3f) um" % tuple(list(core) + core_wanted))
    grid = all(on_grid(die[i + 2] - die[i], SITE[i]) and on_grid(core[i] - die[i], SITE[i]) for i in (0, 1))
    checks.expect(grid, "site grid at %s" % stage, "die %.0f sites by %.0f rows, core %.0f sites and %.0f rows in" % (
        (die[2] - die[0]) / SITE[0], (die[3] - die[1]) / SITE[1], (core[0] - die[0]) / SITE[0], (core[1] - die[1]) / SITE[1]))


SLVT_LIMIT_PCT = 32


def check_placed(checks, placed, sizes, config):
    core = placed.core()
    halo = float(config["MACRO_HALO"])

    # MEMORIES
    macros = {n: c for n, c in placed.components.items() if c[0].startswith("fake")}
    checks.expect(len(macros) == 14, "memories", "%d placed" % len(macros))
    column_x = []
    for slot, pattern, orient in COLUMNS:
        members = sorted((n, c) for n, c in macros.items() if re.match(pattern, n))
        if not members:
            checks.expect(False, "column %s" % slot, "no memory matches")
            continue
        orients = {c[3] for _, c in members}
        checks.expect(orients == {orient}, "column %s orientation" % slot, "%s, expected %s" % (sorted(orients), orient))
        tops = [c[2] + sizes[c[0]][1] for _, c in members]
        checks.expect(abs(max(tops) - core[3]) <= 0.1, "column %s north edge" % slot,
                      "top at %.3f um, core edge at %.3f um" % (max(tops), core[3]))
        column_x.append((slot, min(c[1] for _, c in members)))
    order = [slot for slot, _ in sorted(column_x, key=lambda item: item[1])]
    checks.expect(order == [slot for slot, _, _ in COLUMNS], "column order", " ".join(order))

    # THRESHOLD MIX
    # The specification caps SLVT cells at 32% of the standard cells; taps, end caps and fill do not count.
    cells = [c[0] for c in placed.components.values()
             if not c[0].startswith("fake") and not re.match(r"(TAPCELL|FILLER|DECAP)", c[0])]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100.0 * slvt / max(len(cells), 1)
    checks.expect(cells and share <= SLVT_LIMIT_PCT, "SLVT share",
                  "%.1f%% of %d cells, at most %d%%" % (share, len(cells), SLVT_LIMIT_PCT))

    # KEEP-OUTS
    boxes = [(c[1] - halo, c[2] - halo, c[1] + sizes[c[0]][0] + halo, c[2] + sizes[c[0]][1] + halo)
             for c in macros.values()]
    intruders = []
    unplaced = []
    for name, (master, x, y, _, status) in placed.components.items():
        if master.startswith("fake"):
            continue
        if status == "UNPLACED":
            unplaced.append(name)
            continue
        width, height = sizes[master]
        for box in boxes:
            if x < box[2] - 1e-3 and x + width > box[0] + 1e-3 and y < box[3] - 1e-3 and y + height > box[1] + 1e-3:
                intruders.append(name)
                break
    checks.expect(not unplaced, "placed cells", "%d unplaced%s" % (len(unplaced), (", such as " + unplaced[0]) if unplaced else ""))
    checks.expect(not intruders, "memory halos", "%d cells within %.2f um of a memory%s" % (
        len(intruders), halo, (", such as " + intruders[0]) if intruders else ""))

    # PINS
    die = placed.die
    for side, pattern in PIN_SIDES:
        wrong = []
        for name, (x, y, layer) in placed.pins.items():
            if not re.match(pattern, name):
                continue
            where = {"west": abs(x - die[0]), "east": abs(x - die[2]), "south": abs(y - die[1]), "north": abs(y - die[3])}
            if where[side] > 0.1 or layer not in SIGNAL_LAYERS:
                wrong.append(name)
        checks.expect(not wrong, "pins on the %s edge" % side, "%d misplaced%s" % (len(wrong), (", such as " + wrong[0]) if wrong else ""))
    x, _, _ = placed.pins["clk"]
    centre = (die[0] + die[2]) / 2
    checks.expect(abs(x - centre) <= 2.0, "clk at the centre", "%.2f um from the centre of the south edge" % abs(x - centre))

    # ROUTING LAYERS
    low, high = config["MIN_ROUTING_LAYER"], config["MAX_ROUTING_LAYER"]
    checks.expect(low in SIGNAL_LAYERS and high == "M7", "signal layers", "%s to %s" % (low, high))
    checks.expect(placed.stripes <= SUPPLY_STRIPE_LAYERS, "supply layers", "wires on %s" % " ".join(sorted(placed.stripes)))


def clock_domains(placed):
    """Clock port of each register, traced through buffers, inverters and clock gates."""
    loads = {}
    outputs = {}
    for net, pins in placed.nets.items():
        for component, pin in pins:
            if component == "PIN":
                continue
            loads.setdefault(net, []).append((component, pin))
            if pin in ("Y", "GCLK", "QN", "Q"):
                outputs.setdefault(component, []).append(net)
    domains = {}
    for port in CLOCK_PORTS + ("tck",):
        queue = [port]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for component, pin in loads.get(net, []):
                master = placed.components[component][0]
                if re.match(r"(ICG|BUF|INV|CKINV)", master):
                    if master.startswith("ICG") and pin != "CLK":
                        continue
                    queue.extend(outputs.get(component, []))
                elif pin == "CLK":
                    domains[component] = port
    return domains


def check_scan(checks, placed, chains_file, config):
    count = int(config["SCAN_CHAINS"])
    patterns = [pattern.replace(".", r"\.").replace("*", ".*") for pattern in config["SYNC_FIRST_STAGE"].split()]
    sync_first = re.compile("(" + "|".join(patterns) + ")$")
    domains = clock_domains(placed)
    driver = {}
    loads = {}
    for net, pins in placed.nets.items():
        for component, pin in pins:
            if pin in ("QN", "Q", "Y") and component != "PIN":
                driver[component] = net
            elif component != "PIN":
                loads.setdefault(net, []).append((component, pin))

    def reached(net):
        """Scan inputs, lockup inputs and ports that a net reaches through buffers and inverters."""
        found = []
        queue = [net]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            found.extend(("PIN", p) for c, p in placed.nets.get(net, []) if c == "PIN")
            for component, pin in loads.get(net, []):
                master = placed.components[component][0]
                if (pin == "SI" and SCAN_FLOP.match(master)) or (pin == "D" and LOCKUP.match(master)):
                    found.append((component, pin))
                elif re.match(r"(CK)?(BUF|INV|HB)", master) and component in driver:
                    queue.append(driver[component])
        return found

    # CHAINS AS WIRED
    lengths = []
    wired = []
    bad_crossings = []
    sync_ends = []
    visited = set()
    for chain in range(count):
        net = "scan_in[%d]" % chain
        flops = []
        last_domain = None
        latched = False
        for _ in range(len(placed.components)):
            step = [(c, p) for c, p in reached(net) if c != "PIN"]
            if len(step) != 1:
                break
            component, pin = step[0]
            if pin == "D":
                if domains.get(component) != last_domain:
                    bad_crossings.append(component)
                latched = True
            else:
                domain = domains.get(component)
                if last_domain is not None and domain != last_domain and not latched:
                    bad_crossings.append(component)
                flops.append(component)
                visited.add(component)
                last_domain = domain
                latched = False
            net = driver.get(component)
            if net is None:
                break
        ends_at_port = net is not None and ("PIN", "scan_out[%d]" % chain) in reached(net)
        checks.expect(ends_at_port, "chain %d" % chain, "%d flops from scan_in[%d]%s" % (
            len(flops), chain, "" if ends_at_port else ", and it does not reach scan_out[%d]" % chain))
        lengths.append(len(flops))
        wired.append(flops)
        if flops and sync_first.match(flops[-1]):
            sync_ends.append(flops[-1])

    # BALANCE AND COVERAGE
    if lengths and max(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        checks.expect(spread <= 0.02, "chain balance", "%d to %d flops (%.1f%%)" % (min(lengths), max(lengths), 100 * spread))
    scan_flops = {n for n, c in placed.components.items() if SCAN_FLOP.match(c[0])}
    plain = sorted(n for n, c in placed.components.items()
                   if re.match(r"DFF[HL]QN", c[0]) and domains.get(n) in CLOCK_PORTS)
    checks.expect(not plain, "scan swap", "%d flops on clk or ring_clk left without scan%s" % (
        len(plain), (", such as " + plain[0]) if plain else ""))
    missing = sorted(scan_flops - visited)
    checks.expect(not missing, "chain coverage", "%d of %d scan flops on no chain%s" % (
        len(missing), len(scan_flops), (", such as " + missing[0]) if missing else ""))
    checks.expect(not bad_crossings, "lockup latches", "%d clock changes without a lockup on the launching clock%s" % (
        len(bad_crossings), (", at " + bad_crossings[0]) if bad_crossings else ""))
    checks.expect(not sync_ends, "chain ends", "%d chains end on a synchronizer's first stage" % len(sync_ends))

    # SCAN ENABLE TREE
    buffer_output = {}
    for net, pins in placed.nets.items():
        for component, pin in pins:
            if pin == "Y" and component != "PIN":
                buffer_output[component] = net
    fanout = 0
    queue = ["scan_en"]
    while queue:
        net = queue.pop()
        sinks = [c for c, p in placed.nets.get(net, []) if c != "PIN" and p != "Y"]
        fanout = max(fanout, len(sinks))
        for component in sinks:
            if re.match(r"(BUF|INV|HB)", placed.components[component][0]) and component in buffer_output:
                queue.append(buffer_output[component])
    limit = int(config["SCAN_ENABLE_FANOUT"])
    checks.expect(fanout <= limit, "scan enable tree", "largest fanout %d on the tree, at most %d" % (fanout, limit))

    # CHAIN ORDER FILE
    listed = {}
    for line in open(chains_file):
        if line.startswith("#") or not line.strip():
            continue
        chain, _, name, _ = line.split()
        if not name.startswith("scan_lockup"):
            listed.setdefault(int(chain), []).append(name)
    checks.expect([listed.get(k, []) for k in range(count)] == wired, "chain order file",
                  "%s lists the chains in the order they are wired" % os.path.basename(chains_file))


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan checks of a placed kmc_engine.")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--config", required=True)
    arguments = parser.parse_args()

    config = settings(arguments.config)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    sizes = cell_sizes(platform)
    checks = Checks()
    floorplan = Layout(arguments.floorplan)
    check_floorplan(checks, floorplan, sizes, config)
    check_outline(checks, floorplan, config, "the floorplan")
    placed = Layout(arguments.placed)
    check_outline(checks, placed, config, "placement")
    check_placed(checks, placed, sizes, config)
    check_scan(checks, placed, arguments.chains, config)
    print("layout checks: %d met, %d missed" % (checks.passed, checks.failed))
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
