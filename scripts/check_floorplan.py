#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : floorplan, pin plan and scan chain targets
# ----------------------------------------------------------------------------
"""Holds a placed DEF and the flow's settings to the floorplan and scan
targets, and exits 1 on any failure."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

PARTITION_HEIGHT = 150.0
UTILIZATION_PCT = {"A": (49.0, 51.0), "B": (0.0, 54.0)}
ADC_REACH_UM = {"A": 26.0, "B": 49.0}
CLOCK_PIN_REACH_UM = 3.0
MAX_CHANNEL_UM = 12.0
EAST_STRIP = 0.07
MAX_JOG_UM = {"A": 0.05, "B": 23.0}
MIDDLE_SHARE = 0.15
PORTS_IN_ROW = 8
TOP_SIGNAL_LAYER = {"brx_port": 6, "brx": 7}
SUPPLY_PIN_LAYER = {"brx_port": "M6", "brx": "M9"}
TOP_SUPPLY_LAYER = {"brx_port": 6, "brx": 9}
CHAINS = {"brx_port": {"clk": 4}, "brx": {"clk": 10, "ring_clk": 1}}
# The partition's longest chain, which no chain of the block may exceed
MAX_CHAIN = 1298
SRAMS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")
PARTITION = "brx_port"

# Port name pattern, edge
PARTITION_EDGES = [
    (r"clk$", "north"), (r"rst_n$", "north"), (r"adc_data\[", "south"),
    (r"burst_", "north"), (r"sym_", "north"), (r"reg_in_", "east"),
    (r"reg_out_", "west"), (r"scan_", "east"),
]
TOP_EDGES = [
    (r"clk$", "north"), (r"rst_n$", "north"), (r"adc\d_data\[", "south"),
    (r"grant_", "north"), (r"fec_", "north"), (r"ring_", "east"), (r"scan_", "east"),
]

# Cells that the chains and clock trees may pass through
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
GATE = re.compile(r"^ICG")


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

def read_lef(path, macros):
    name = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS":
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1].replace("\\", "")
                macros[name]["pins"][pin] = {"dir": "", "rect": None}
            elif words[0] == "DIRECTION" and pin:
                macros[name]["pins"][pin]["dir"] = words[1]
            elif words[0] == "RECT" and pin and macros[name]["pins"][pin]["rect"] is None:
                macros[name]["pins"][pin]["rect"] = tuple(float(w) for w in words[1:5])
            elif words[0] == "END" and len(words) > 1 and words[1].replace("\\", "") == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None


def section(text, keyword):
    match = re.search(r"^%s\b.*?;\n(.*?)^END %s" % (keyword, keyword), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = {"scale": scale}
    die = [float(v) / scale for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                             text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        rows.append((x / scale, y / scale, (x + count * step) / scale))
    design["rows"] = rows

    components = {}
    for statement in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, orient)
        elif statement.strip():
            name, master = statement.split()[1:3]
            components[name.replace("\\", "")] = (master, None, None, None)
    design["components"] = components

    pins = {}
    for statement in section(text, "PINS").split(";"):
        words = statement.split()
        if not words:
            continue
        name = words[1].replace("\\", "")
        use = re.search(r"\+ USE (\S+)", statement)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        entry = {"use": use.group(1) if use else "SIGNAL", "dir": direction.group(1) if direction else "",
                 "net": net.group(1).replace("\\", "") if net else None,
                 "layers": {layer[0] for layer in layers}, "at": None}
        if layers and place:
            x0, y0, x1, y1 = (int(v) for v in layers[0][1:])
            entry["at"] = ((int(place.group(1)) + (x0 + x1) / 2) / scale,
                           (int(place.group(2)) + (y0 + y1) / 2) / scale)
            entry["layer"] = layers[0][0]
        pins[name] = entry
    design["pins"] = pins

    nets = {}
    for statement in section(text, "NETS").split(";"):
        words = statement.split()
        if not words:
            continue
        head = statement.split("+")[0]
        nets[words[1].replace("\\", "")] = [(a.replace("\\", ""), b.replace("\\", ""))
                                            for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    design["nets"] = nets

    design["supply_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section(text, "SPECIALNETS")))
    return design


def read_settings(level):
    """Variables of the flow's setup file, read by tclsh."""
    names = ["signal_layers", "clock_layers", "grid_pin_layer"]
    names += ["macro_halo"] if level == PARTITION else ["partition_halo", "scan_exclude", "chain_clocks"]
    script = "source {%s}\n" % os.path.join(ROOT, "flow", level, "setup.tcl")
    script += "".join('puts "%s=[set ::%s]"\n' % (name, name) for name in names)
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=ROOT)
    if output.returncode != 0:
        raise SystemExit("cannot read flow/%s/setup.tcl: %s" % (level, output.stderr.strip()))
    return dict(line.split("=", 1) for line in output.stdout.splitlines() if "=" in line)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        self.failed += 0 if passed else 1
        print("%-5s %-22s %s" % ("PASS" if passed else "FAIL", name, detail))


def layer_number(layer):
    return int(layer[1:]) if re.match(r"^M\d+$", layer) else 0


def edge_of(point, die):
    x, y = point
    distances = {"west": abs(x - die[0]), "south": abs(y - die[1]),
                 "east": abs(x - die[2]), "north": abs(y - die[3])}
    return min(distances, key=distances.get)


def core_box(design):
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)


def box_of(design, macros, name):
    master, x, y, orient = design["components"][name]
    width, height = macros[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_utilization(report, floorplan, macros, revision):
    cells = blocks = 0.0
    for master, *_ in floorplan["components"].values():
        kind = macros.get(master, {}).get("class", "")
        area = macros.get(master, {"size": (0, 0)})["size"]
        if kind == "BLOCK":
            blocks += area[0] * area[1]
        elif kind == "CORE":
            cells += area[0] * area[1]
    llx, lly, urx, ury = core_box(floorplan)
    utilization = 100.0 * (cells + blocks) / ((urx - llx) * (ury - lly))
    low, high = UTILIZATION_PCT[revision]
    report.item("start_utilization", low <= utilization <= high,
                "%.2f%% (cells %.0f um2, macros %.0f um2, core %.1f x %.1f um)"
                % (utilization, cells, blocks, urx - llx, ury - lly))


def check_pin_sides(report, design, rules):
    die = design["die"]
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge = next((e for pattern, e in rules if re.match(pattern, name)), None)
        if pin["at"] is None or edge is None or edge_of(pin["at"], die) != edge:
            wrong.append(name)
    report.item("pin_sides", not wrong, "%d pins, wrong or unplanned: %s"
                % (len(design["pins"]), " ".join(sorted(wrong)[:8]) or "none"))


def check_layers(report, design, settings, level):
    limit = TOP_SIGNAL_LAYER[level]
    flow = [settings["signal_layers"].split("-")[-1], settings["clock_layers"].split("-")[-1]]
    high = [n for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")
            and layer_number(p.get("layer", "M0")) > limit]
    supply = {layer for p in design["pins"].values() if p["use"] in ("POWER", "GROUND") for layer in p["layers"]}
    grid = max((layer_number(layer) for layer in design["supply_layers"]), default=0)
    passed = (all(layer_number(layer) <= limit for layer in flow) and not high
              and supply == {SUPPLY_PIN_LAYER[level]} and grid <= TOP_SUPPLY_LAYER[level]
              and settings["grid_pin_layer"] == SUPPLY_PIN_LAYER[level])
    report.item("routing_layers", passed, "flow signal %s clock %s, pins up to M%d, supply pins %s, grid up to M%d"
                % (settings["signal_layers"], settings["clock_layers"],
                   max((layer_number(p.get("layer", "M0")) for p in design["pins"].values()
                        if p["use"] not in ("POWER", "GROUND")), default=0),
                   "/".join(sorted(supply)) or "none", grid))


def check_keepouts(report, design, macros, halo):
    hx, hy = (float(v) for v in halo.split())
    blocked = []
    for name, (master, *_rest) in design["components"].items():
        if macros.get(master, {}).get("class") == "BLOCK":
            llx, lly, urx, ury = box_of(design, macros, name)
            blocked.append((llx - hx, lly - hy, urx + hx, ury + hy))
    inside = 0
    for name, (master, x, y, _) in design["components"].items():
        if macros.get(master, {}).get("class") != "CORE" or x is None:
            continue
        width, height = macros[master]["size"]
        for llx, lly, urx, ury in blocked:
            if x + width > llx + 1e-3 and x < urx - 1e-3 and y + height > lly + 1e-3 and y < ury - 1e-3:
                inside += 1
                break
    report.item("macro_keepouts", inside == 0, "%d cells inside a halo of %s um" % (inside, halo))


def nets_of(design):
    pin_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    return pin_net


def partition_loads(design, pin_net, net, partitions, hops=16):
    """Partition pins that a net reaches, directly or through the port's
    buffers and the hold buffers behind them (a net whose one other load is a
    buffer is followed through it)."""
    for _ in range(hops + 1):
        connections = design["nets"].get(net, [])
        loads = [(inst, pin) for inst, pin in connections if inst in partitions]
        if loads:
            return loads
        cells = [(inst, pin) for inst, pin in connections
                 if inst != "PIN" and design["components"].get(inst, ("",))[0].startswith("BUF")
                 and pin == "A"]
        if len(cells) != 1:
            return []
        net = pin_net.get((cells[0][0], "Y"))
    return []


def trace_chain(design, macros, pin_net, start_net):
    """Flops from a scan input net to the scan output port that ends it."""
    components = design["components"]
    chain, net, seen = [], start_net, set()
    while net not in seen:
        seen.add(net)
        frontier, nexts, ends = [net], [], []
        while frontier:
            current = frontier.pop()
            for inst, pin in design["nets"].get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        ends.append(pin)
                    continue
                master = components[inst][0]
                if master.startswith("SDF") and pin == "SI":
                    nexts.append(inst)
                elif BUFFER.match(master) and pin == "A":
                    frontier.append(pin_net.get((inst, "Y")))
                elif master == PARTITION and pin.startswith("scan_in"):
                    return None, None
        if len(nexts) > 1:
            return chain, "branches at %s" % net
        if not nexts:
            return chain, ends[0] if ends else "open after %d flops" % len(chain)
        chain.append(nexts[0])
        net = pin_net.get((nexts[0], "QN"))
    return chain, "loops"


def driver_root(design, macros, pin_net, inst, pin, passes):
    """Input port that drives inst/pin through buffers and clock gates."""
    net = pin_net.get((inst, pin))
    for _ in range(64):
        driver = None
        for cell, cell_pin in design["nets"].get(net, []):
            if cell == "PIN" and design["pins"].get(cell_pin, {}).get("dir") == "INPUT":
                return cell_pin
            master = design["components"].get(cell, ("",))[0]
            if macros.get(master, {}).get("pins", {}).get(cell_pin, {}).get("dir") == "OUTPUT":
                driver = (cell, master)
        if driver is None or not any(pattern.match(driver[1]) for pattern in passes):
            return None
        net = pin_net.get((driver[0], "CLK" if GATE.match(driver[1]) else "A"))
    return None


def spare_groups(spares_file):
    """Group names of the layout's spare cell report, none for a layout
    made without spares."""
    if spares_file == "none":
        return set()
    if not os.path.exists(spares_file):
        raise SystemExit("check_floorplan: no spare cell report %s" % spares_file)
    groups = set()
    for line in open(spares_file):
        fields = line.split()
        if fields and fields[0] == "group":
            groups.add(fields[1])
    if not groups:
        raise SystemExit("check_floorplan: no group in %s" % spares_file)
    return groups


def check_chains(report, design, macros, level, settings, spares_file):
    pin_net = nets_of(design)
    flops = {n for n, c in design["components"].items() if c[0].startswith("SDF")}
    plain = [n for n, c in design["components"].items() if re.match(r"^DFF[HL]QN", c[0])]
    exclude = settings.get("scan_exclude", "").split()
    plain = [n for n in plain if not any(re.fullmatch(p.replace("*", ".*"), n) for p in exclude)]

    # Spare registers stay off the chains by plan
    groups = spare_groups(spares_file)
    plain = [n for n in plain if n.rsplit("_", 2)[0] not in groups]

    chained, per_clock, problems = set(), defaultdict(list), []
    for name in sorted(p for p in design["pins"] if p.startswith("scan_in")):
        net = pin_net.get(("PIN", name))
        if net is None:
            continue
        chain, end = trace_chain(design, macros, pin_net, net)
        if chain is None:
            continue
        if not (end or "").startswith("scan_out"):
            problems.append("%s %s" % (name, end))
            continue
        clocks = {driver_root(design, macros, pin_net, flop, "CLK", (BUFFER, GATE)) for flop in chain}
        enables = {driver_root(design, macros, pin_net, flop, "SE", (BUFFER,)) for flop in chain}
        if len(clocks) != 1 or enables != {"scan_en"}:
            problems.append("%s clocks %s enables %s" % (name, sorted(map(str, clocks)), sorted(map(str, enables))))
        if any(any(re.fullmatch(p.replace("*", ".*"), f) for p in exclude) for f in chain):
            problems.append("%s holds a synchronizer" % name)
        chained.update(chain)
        per_clock[sorted(map(str, clocks))[0]].append(len(chain))

    counts = {clock: len(lengths) for clock, lengths in per_clock.items()}
    balanced = all(max(v) - min(v) <= 1 for v in per_clock.values())
    loose = len(flops - chained)
    longest = max((max(v) for v in per_clock.values()), default=0)
    passed = (counts == CHAINS[level] and balanced and longest <= MAX_CHAIN and not loose and not plain
              and not problems)
    report.item("scan_chains", passed, "chains %s, lengths %s, longest %d of %d, %d scan flops off chains, "
                "%d plain flops%s" % (counts, dict(per_clock), longest, MAX_CHAIN, loose, len(plain),
                                      (", " + "; ".join(problems[:3])) if problems else ""))


# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

def check_partition(report, design, macros, settings, revision):
    die = design["die"]
    width = die[2] - die[0]
    middle = (die[0] + die[2]) / 2
    report.item("outline", abs(die[3] - die[1] - PARTITION_HEIGHT) < 1e-3,
                "%.3f x %.3f um" % (width, die[3] - die[1]))

    core = core_box(design)
    found = {master: [n for n, c in design["components"].items() if c[0] == master] for master in SRAMS}
    count_ok = all(len(v) == 1 for v in found.values())
    placement = "missing"
    if count_ok:
        taps, misc, prebuf = (box_of(design, macros, found[m][0]) for m in SRAMS)
        orients = [design["components"][found[m][0]][3] for m in SRAMS]
        west = all(abs(b[0] - core[0]) <= 1.0 for b in (taps, misc))
        stacked = taps[1] >= misc[3] or misc[1] >= taps[3]
        east = abs(prebuf[2] - core[2]) <= 1.0 and (prebuf[1] + prebuf[3]) / 2 < middle_y(die)
        count_ok = west and stacked and east and orients == ["FN", "FN", "N"]
        placement = "records %s %s at x %.2f and %.2f, stacked %s; prebuf %s at x %.2f y %.2f" % (
            orients[0], orients[1], taps[0], misc[0], stacked, orients[2], prebuf[2], prebuf[1])
    report.item("macros", count_ok, placement)

    check_keepouts(report, design, macros, settings["macro_halo"])
    check_pin_sides(report, design, PARTITION_EDGES)

    pins = design["pins"]
    adc = [p["at"][0] - die[0] for n, p in pins.items() if n.startswith("adc_data") and p["at"]]
    report.item("adc_reach", adc and max(adc) <= ADC_REACH_UM[revision],
                "ADC pins %.2f to %.2f um from the west edge" % (min(adc or [0]), max(adc or [0])))
    clock = [abs(pins[n]["at"][0] - middle) for n in ("clk", "rst_n") if n in pins and pins[n]["at"]]
    report.item("clock_pins", len(clock) == 2 and max(clock) <= CLOCK_PIN_REACH_UM,
                "clk and rst_n within %.2f um of the middle" % max(clock or [0]))
    sides = [n for n, p in pins.items() if p["at"] and (n.startswith("burst_") and p["at"][0] > middle
                                                        or n.startswith("sym_") and p["at"][0] < middle)]
    report.item("grant_and_packer", not sides, "burst_* west and sym_* east of the middle%s"
                % ("" if not sides else ", not " + " ".join(sides[:6])))
    hops = [n for n, p in pins.items() if n.startswith("reg_in_") and p["at"]
            and abs(p["at"][1] - (pins.get(n.replace("reg_in_", "reg_out_"), {}).get("at") or (0, -1))[1]) > 0.05]
    report.item("ring_hops", not hops, "reg_in_* and reg_out_* at equal heights%s"
                % ("" if not hops else ", not " + " ".join(hops[:6])))


def middle_y(die):
    return (die[1] + die[3]) / 2


def check_pin_plan(report, design, plan_file):
    """Revision B keeps revision A's pins, but for the east ones, which keep their height."""
    die = design["die"]
    moved = []
    with open(plan_file) as plan:
        for line in plan:
            words = line.split()
            if len(words) != 5:
                continue
            name, edge, x, y = words[0], words[1], float(words[2]), float(words[3])
            at = design["pins"].get(name, {}).get("at")
            if at is None:
                moved.append(name)
            elif edge == "east":
                if abs(at[1] - y) > 1e-3 or edge_of(at, die) != "east":
                    moved.append(name)
            elif abs(at[0] - x) > 1e-3 or abs(at[1] - y) > 1e-3:
                moved.append(name)
    report.item("revision_a_pins", not moved, "against %s, moved: %s"
                % (os.path.basename(plan_file), " ".join(sorted(moved)[:8]) or "none"))


def check_top(report, design, macros, settings, revision, width_a):
    die = design["die"]
    width = die[2] - die[0]
    width_a = width_a or (width if revision == "A" else width / (1.0 - EAST_STRIP))
    parts = sorted((c[1], n) for n, c in design["components"].items() if c[0] == PARTITION)
    boxes = [box_of(design, macros, n) for _, n in parts]
    orients = {design["components"][n][3] for _, n in parts}
    one_row = len(parts) == PORTS_IN_ROW and len({round(b[1], 3) for b in boxes}) == 1 and orients == {"N"}
    report.item("partitions", one_row, "%d in a row, orientations %s" % (len(parts), sorted(orients)))
    if not boxes:
        return

    channels = {"south": boxes[0][1] - die[1], "north": die[3] - boxes[0][3],
                "west": boxes[0][0] - die[0], "east": die[2] - boxes[-1][2]}
    for k in range(1, len(boxes)):
        channels["between_%d" % k] = boxes[k][0] - boxes[k - 1][2]
    report.item("channel_widths", max(channels.values()) <= MAX_CHANNEL_UM and min(channels.values()) >= 0,
                " ".join("%s %.2f" % item for item in channels.items() if not item[0].startswith("between_"))
                + " between %.2f to %.2f um" % (min(v for k, v in channels.items() if k.startswith("between")),
                                                max(v for k, v in channels.items() if k.startswith("between"))))

    check_keepouts(report, design, macros, settings["partition_halo"])
    check_pin_sides(report, design, TOP_EDGES)

    pins = design["pins"]
    pin_net = nets_of(design)
    keepout = (1.0 - EAST_STRIP) * width_a
    east_of = [n for n, p in pins.items() if p["at"] and edge_of(p["at"], die) in ("north", "south")
               and p["at"][0] >= keepout]
    report.item("east_keepout", not east_of, "north and south pins west of %.2f um%s"
                % (keepout, "" if not east_of else ", not " + " ".join(sorted(east_of)[:6])))

    order = {name: k for k, (_, name) in enumerate(parts)}
    worst, misplaced = 0.0, []
    for name, pin in pins.items():
        match = re.match(r"^adc(\d)_data(\[\d+\])$", name)
        if not match or pin["at"] is None:
            continue
        targets = partition_loads(design, pin_net, pin_net.get(("PIN", name)), order)
        if len(targets) != 1 or order[targets[0][0]] != int(match.group(1)):
            misplaced.append(name)
            continue
        inst, port = targets[0]
        rect = macros[PARTITION]["pins"][port]["rect"]
        x = design["components"][inst][1] + (rect[0] + rect[2]) / 2
        worst = max(worst, abs(pin["at"][0] - x))
    report.item("adc_drops", not misplaced and worst <= MAX_JOG_UM[revision],
                "largest jog %.3f um, port k under the k-th partition from the west%s"
                % (worst, "" if not misplaced else ", not " + " ".join(sorted(misplaced)[:6])))

    middle = width_a / 2
    central = [n for n in pins if (n in ("clk", "rst_n") or n.startswith("grant_")) and pins[n]["at"]
               and abs(pins[n]["at"][0] - middle) > MIDDLE_SHARE * width_a]
    fec = [n for n in pins if n.startswith("fec_") and pins[n]["at"] and pins[n]["at"][0] < middle]
    report.item("north_pins", not central and not fec,
                "grant, clk and rst_n near the middle, fec_* in the east half%s"
                % ("" if not central + fec else ", not " + " ".join(sorted(central + fec)[:6])))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    out_dir = os.environ.get("OUT_DIR", "")
    level = os.path.basename(out_dir.rstrip("/")).replace("_revb", "") or "brx_port"
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", nargs="?", choices=["brx_port", "brx"],
                        default=level if level in ("brx_port", "brx") else "brx_port")
    parser.add_argument("--revision", choices=["A", "B"], default=os.environ.get("REVISION") or "A")
    parser.add_argument("--def", dest="def_file", help="placed DEF (default OUT_DIR/place.def)")
    parser.add_argument("--floorplan-def", help="DEF for the starting utilization (default: floorplan.def beside it)")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as the partition's abstract")
    parser.add_argument("--width-a", type=float, help="revision A block width, for the keep-out in revision B")
    parser.add_argument("--spares", help="spare cell report of the layout (default: spares.rpt beside "
                        "the DEF), or none for a layout without spares")
    parser.add_argument("--pin-plan-a", default=os.environ.get("PIN_PLAN_A"),
                        help="revision A pin plan, which revision B must keep")
    args = parser.parse_args()

    suffix = "_revb" if args.revision == "B" else ""
    folder = out_dir or os.path.join(ROOT, "build", args.level + suffix)
    def_file = args.def_file or os.path.join(folder, "place.def")
    platform = os.path.join(os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"), "lef")
    lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]
    lefs += [os.path.join(platform, master + ".lef") for master in SRAMS]
    if args.level == "brx" and not args.lef:
        args.lef.append(os.environ.get("PORT_LEF") or
                        os.path.join(ROOT, "build", "brx_port" + suffix, "brx_port.lef"))
    macros = {}
    for lef in lefs + args.lef:
        read_lef(lef, macros)

    settings = read_settings(args.level)
    design = read_def(def_file)
    report = Report()
    print("%s revision %s, %s" % (args.level, args.revision, def_file))

    if args.level == "brx_port":
        floorplan = args.floorplan_def or os.path.join(os.path.dirname(def_file), "floorplan.def")
        if not os.path.exists(floorplan):
            floorplan = def_file
        check_utilization(report, read_def(floorplan) if floorplan != def_file else design, macros, args.revision)
        check_partition(report, design, macros, settings, args.revision)
    else:
        check_top(report, design, macros, settings, args.revision, args.width_a)
        if args.revision == "B":
            check_pin_plan(report, design, args.pin_plan_a or os.path.join(ROOT, "build", "brx", "pin_plan.txt"))
    check_layers(report, design, settings, args.level)
    check_chains(report, design, macros, args.level, settings,
                 args.spares or os.path.join(os.path.dirname(def_file), "spares.rpt"))

    print("%s: %d failed" % ("FAIL" if report.failed else "PASS", report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
