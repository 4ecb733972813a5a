#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_classes.py : hold buffers of the top by stage and path
# ----------------------------------------------------------------------------

import argparse
import re
import statistics
import sys
from collections import Counter, defaultdict
from dataclasses import dataclass, field
from pathlib import Path

HOLD = re.compile(r"^hold\d+$")
PARTITION_MASTER = "brx_port"
PARTITION_NAME = re.compile(r"^u_port[0-7]$")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_BUFFER = re.compile(r"^(BUF|HB|INV)")
CLOCK_PIN = "CLK"
SCAN_PIN = "SI"
CLASSES = ("scan", "interface", "ports", "functional")
TOP_COUNT = 10


class HoldError(Exception):
    pass


# ----------------------------------------------------------------------------
# Cell pin directions
# ----------------------------------------------------------------------------

def read_lefs(paths):
    directions = {}
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise HoldError(f"{path}: {error.strerror}")
        macro = pin = None
        pins = {}
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro, pin, pins = words[1], None, {}
            elif macro and words[0] == "PIN" and len(words) == 2:
                pin = words[1]
            elif pin and words[0] == "DIRECTION":
                if len(words) != 3 or words[2] != ";":
                    raise HoldError(f"{path}:{number}: unreadable direction: {line.strip()}")
                pins[pin] = words[1]
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    known = directions.setdefault(macro, pins)
                    if known is not pins and known != pins:
                        raise HoldError(f"{path}:{number}: macro {macro} differs from an earlier LEF")
                    macro = None
        if macro:
            raise HoldError(f"{path}: macro {macro} has no END")
    return directions


# ----------------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------------

@dataclass
class Layout:
    path: str
    design: str = ""
    units: int = 1000
    components: dict = field(default_factory=dict)
    positions: dict = field(default_factory=dict)
    ports: dict = field(default_factory=dict)
    pin_net: dict = field(default_factory=dict)
    drivers: dict = field(default_factory=lambda: defaultdict(list))
    loads: dict = field(default_factory=lambda: defaultdict(list))
    both: dict = field(default_factory=lambda: defaultdict(list))
    nets: list = field(default_factory=list)


HEADER = re.compile(r"^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA|ROW|TRACKS|"
                    r"GCELLGRID|TECHNOLOGY|HISTORY)\b.*;$")
SECTION = re.compile(r"^(COMPONENTS|PINS|NETS|VIAS|NONDEFAULTRULES|BLOCKAGES|SPECIALNETS|"
                     r"REGIONS|GROUPS|FILLS|STYLES|SCANCHAINS)\s+(\d+)\s*;$")
COMPONENT = re.compile(r"^- (\S+) (\S+)((?: \+ [^+;]+)*) ;$")
COMPONENT_OPTION = re.compile(r"^(?:SOURCE \w+|(?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) F?[NSEW]|"
                              r"UNPLACED|WEIGHT \d+|REGION \S+|HALO .*)$")
PORT = re.compile(r"^- (\S+) \+ NET (\S+)((?: \+ [^+;]+)*) ;$")
PORT_KEYWORDS = {"SPECIAL", "DIRECTION", "USE", "PORT", "LAYER", "FIXED", "PLACED", "COVER",
                 "POLYGON", "VIA", "MASK"}
NET_START = re.compile(r"^- (\S+)(.*)$")
CONNECTION = re.compile(r"\s*\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)")
NET_OPTION = re.compile(r"^(?:\+ [A-Z]+|NEW)(?: [^;]*)?(?: ;)?$")


def statement_lines(lines, start, path):
    """Join the lines of one statement up to its closing semicolon."""
    parts = []
    number = start
    while number < len(lines):
        text = lines[number].strip()
        number += 1
        if text:
            parts.append(text)
        if text.endswith(";"):
            return " ".join(parts), number
    raise HoldError(f"{path}:{start + 1}: statement has no closing semicolon")


def read_def(path):
    layout = Layout(path)
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise HoldError(f"{path}: {error.strerror}")

    number = 0
    ended = False
    while number < len(lines):
        text = lines[number].strip()
        where = f"{path}:{number + 1}"
        number += 1
        if not text or text.startswith("#"):
            continue
        if ended:
            raise HoldError(f"{where}: text after END DESIGN")
        if text == "END DESIGN":
            ended = True
            continue
        if text == "PROPERTYDEFINITIONS":
            number = skip_section(lines, number, "PROPERTYDEFINITIONS", path)
            continue
        if HEADER.match(text):
            if text.startswith("DESIGN "):
                layout.design = text.split()[1]
            elif text.startswith("UNITS "):
                units = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;$", text)
                if not units:
                    raise HoldError(f"{where}: cannot parse: {text}")
                layout.units = int(units.group(1))
            continue
        section = SECTION.match(text)
        if not section:
            raise HoldError(f"{where}: cannot parse: {text[:120]}")
        name, count = section.group(1), int(section.group(2))
        if name == "COMPONENTS":
            number = read_components(layout, lines, number, count)
        elif name == "PINS":
            number = read_ports(layout, lines, number, count)
        elif name == "NETS":
            number = read_nets(layout, lines, number, count)
        else:
            number = skip_section(lines, number, name, path)
    if not ended:
        raise HoldError(f"{path}: no END DESIGN, the file is cut short")
    return layout


def skip_section(lines, number, name, path):
    while number < len(lines):
        if lines[number].strip() == f"END {name}":
            return number + 1
        number += 1
    raise HoldError(f"{path}: section {name} has no END")


def section_end(lines, number, name, path, found, count):
    if number >= len(lines) or lines[number].strip() != f"END {name}":
        raise HoldError(f"{path}:{number + 1}: expected END {name}")
    if found != count:
        raise HoldError(f"{path}: {name} declares {count} entries, holds {found}")
    return number + 1


def read_components(layout, lines, number, count):
    path = layout.path
    found = 0
    while number < len(lines) and not lines[number].strip().startswith("END "):
        if not lines[number].strip():
            number += 1
            continue
        start = number
        text, number = statement_lines(lines, number, path)
        match = COMPONENT.match(text)
        if not match:
            raise HoldError(f"{path}:{start + 1}: cannot parse component: {text[:120]}")
        name, master = match.group(1), match.group(2)
        for option in match.group(3).split(" + ")[1:]:
            placed = COMPONENT_OPTION.match(option.strip())
            if not placed:
                raise HoldError(f"{path}:{start + 1}: cannot parse component option: {option.strip()}")
            if placed.group(1) is not None:
                layout.positions[name] = (int(placed.group(1)), int(placed.group(2)))
        if name in layout.components:
            raise HoldError(f"{path}:{start + 1}: component {name} given twice")
        layout.components[name] = master
        found += 1
    return section_end(lines, number, "COMPONENTS", path, found, count)


def read_ports(layout, lines, number, count):
    path = layout.path
    found = 0
    while number < len(lines) and not lines[number].strip().startswith("END "):
        if not lines[number].strip():
            number += 1
            continue
        start = number
        text, number = statement_lines(lines, number, path)
        match = PORT.match(text)
        if not match:
            raise HoldError(f"{path}:{start + 1}: cannot parse pin: {text[:120]}")
        direction = None
        for option in match.group(3).split(" + ")[1:]:
            words = option.split()
            if not words or words[0] not in PORT_KEYWORDS:
                raise HoldError(f"{path}:{start + 1}: cannot parse pin option: {option.strip()}")
            if words[0] == "DIRECTION":
                direction = words[1]
        layout.ports[match.group(1)] = direction
        found += 1
    return section_end(lines, number, "PINS", path, found, count)


def read_nets(layout, lines, number, count):
    path = layout.path
    found = 0
    name = None
    options = False
    while number < len(lines):
        text = lines[number].strip()
        where = f"{path}:{number + 1}"
        number += 1
        if not text:
            continue
        if name is None:
            if text.startswith("END "):
                return section_end(lines, number - 1, "NETS", path, found, count)
            start = NET_START.match(text)
            if not start:
                raise HoldError(f"{where}: cannot parse net: {text[:120]}")
            name, rest = start.group(1), start.group(2)
            connections = []
            layout.nets.append((name, connections))
            found += 1
            options = False
        else:
            rest = text

        if not options:
            position = 0
            while True:
                match = CONNECTION.match(rest, position)
                if not match:
                    break
                connections.append((match.group(1), match.group(2)))
                position = match.end()
            rest = rest[position:].strip()
            if not rest:
                continue
            if rest == ";":
                name = None
                continue
            if not rest.startswith("+"):
                raise HoldError(f"{where}: cannot parse connection of net {name}: {rest[:120]}")
            options = True

        if not NET_OPTION.match(rest):
            raise HoldError(f"{where}: cannot parse option of net {name}: {rest[:120]}")
        if rest.endswith(";"):
            name = None
    raise HoldError(f"{path}: section NETS has no END")


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

def connect(layout, directions):
    for net, connections in layout.nets:
        for instance, pin in connections:
            if instance == "*":
                continue
            if instance == "PIN":
                if pin not in layout.ports:
                    raise HoldError(f"{layout.path}: net {net} names block pin {pin}, which PINS lacks")
                direction = {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(layout.ports[pin], "INOUT")
            else:
                master = layout.components.get(instance)
                if master is None:
                    raise HoldError(f"{layout.path}: net {net} names instance {instance}, "
                                    "which COMPONENTS lacks")
                if master not in directions:
                    raise HoldError(f"{layout.path}: no LEF holds macro {master} of {instance}")
                direction = directions[master].get(pin)
                if direction is None:
                    raise HoldError(f"{layout.path}: macro {master} has no pin {pin} ({instance}, net {net})")
            endpoint = (instance, pin)
            if endpoint in layout.pin_net and instance != "PIN":
                raise HoldError(f"{layout.path}: pin {instance}/{pin} is on nets "
                                f"{layout.pin_net[endpoint]} and {net}")
            layout.pin_net[endpoint] = net
            if direction == "OUTPUT":
                layout.drivers[net].append(endpoint)
            elif direction == "INPUT":
                layout.loads[net].append(endpoint)
            else:
                layout.both[net].append(endpoint)
    layout.nets = None


def single_pins(layout, directions, instance):
    pins = directions[layout.components[instance]]
    inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
    outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    return inputs[0], outputs[0]


def transparent(layout, directions, instance):
    """Hold buffers and plain buffers and inverters are passed through."""
    if instance == "PIN":
        return None
    master = layout.components[instance]
    if not (HOLD.match(instance) or PLAIN_BUFFER.match(master)):
        return None
    return single_pins(layout, directions, instance)


def driver_of(layout, instance, pin):
    net = layout.pin_net.get((instance, pin))
    if net is None:
        raise HoldError(f"{layout.path}: {instance}/{pin} is on no net")
    if layout.both.get(net):
        raise HoldError(f"{layout.path}: net {net} of {instance}/{pin} has a pin of both directions")
    drivers = layout.drivers.get(net, [])
    if not drivers:
        raise HoldError(f"{layout.path}: no driver for {plain(instance)}/{pin} on net {net}")
    if len(drivers) > 1:
        raise HoldError(f"{layout.path}: {len(drivers)} drivers for {plain(instance)}/{pin} on net {net}")
    return drivers[0]


def loads_of(layout, instance, pin):
    net = layout.pin_net.get((instance, pin))
    if net is None:
        raise HoldError(f"{layout.path}: {instance}/{pin} is on no net")
    if layout.both.get(net):
        raise HoldError(f"{layout.path}: net {net} of {instance}/{pin} has a pin of both directions")
    loads = layout.loads.get(net, [])
    if not loads:
        raise HoldError(f"{layout.path}: no load for {plain(instance)}/{pin} on net {net}")
    return loads


# ----------------------------------------------------------------------------
# Chains and classes
# ----------------------------------------------------------------------------

@dataclass
class Chain:
    head: str
    start: tuple
    buffers: list = field(default_factory=list)
    ends: list = field(default_factory=list)
    classes: set = field(default_factory=set)


def is_partition(layout, endpoint):
    instance = endpoint[0]
    if instance == "PIN" or layout.components[instance] != PARTITION_MASTER:
        return False
    if not PARTITION_NAME.match(instance):
        raise HoldError(f"{layout.path}: partition instance {instance} is not one of u_port0 to u_port7")
    return True


def classify(layout, start, end):
    if is_partition(layout, start) or is_partition(layout, end):
        return "interface"
    if start[0] == "PIN" or end[0] == "PIN":
        return "ports"
    end_master = layout.components[end[0]]
    start_master = layout.components[start[0]]
    if (end[1] == SCAN_PIN and SCAN_FLOP.match(end_master) and FLOP.match(start_master)
            and start[0] != end[0]):
        return "scan"
    return "functional"


def true_start(layout, directions, endpoint):
    seen = set()
    while True:
        pins = transparent(layout, directions, endpoint[0])
        if pins is None:
            return endpoint
        if endpoint[0] in seen:
            raise HoldError(f"{layout.path}: buffer loop through {endpoint[0]}")
        seen.add(endpoint[0])
        endpoint = driver_of(layout, endpoint[0], pins[0])


def build_chains(layout, directions):
    holds = sorted(name for name in layout.components if HOLD.match(name))
    heads = []
    for hold in holds:
        pins = single_pins(layout, directions, hold)
        if pins is None:
            raise HoldError(f"{layout.path}: hold buffer {hold} ({layout.components[hold]}) "
                            "is not a one-input, one-output cell")
        driver = driver_of(layout, hold, pins[0])
        loads_of(layout, hold, pins[1])
        if not (driver[0] != "PIN" and HOLD.match(driver[0])):
            heads.append((hold, driver))

    chains = []
    owner = {}
    for head, driver in heads:
        chain = Chain(head, true_start(layout, directions, driver))
        stack = [(head, (), True)]
        visited = set()
        while stack:
            instance, path, own = stack.pop()
            if instance in visited:
                raise HoldError(f"{layout.path}: buffer loop through {instance}")
            visited.add(instance)
            if own and HOLD.match(instance):
                chain.buffers.append(instance)
                owner[instance] = chain
                path = path + (instance,)
            else:
                own = False
            output = transparent(layout, directions, instance)[1]
            for load in loads_of(layout, instance, output):
                if transparent(layout, directions, load[0]) is not None:
                    stack.append((load[0], path, own))
                else:
                    chain.ends.append((load, path))
        chains.append(chain)

    lost = [hold for hold in holds if hold not in owner]
    if lost:
        raise HoldError(f"{layout.path}: hold buffers in a loop with no driver outside it: "
                        f"{', '.join(lost[:5])}")

    classes = {hold: set() for hold in holds}
    for chain in chains:
        ends = []
        for end, path in chain.ends:
            kind = classify(layout, chain.start, end)
            ends.append((end, path, kind))
            chain.classes.add(kind)
            for hold in path:
                classes[hold].add(kind)
        chain.ends = ends
    return holds, chains, classes


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def plain(name):
    return name.replace("\\", "")


def endpoint_text(endpoint):
    instance, pin = endpoint
    return f"PIN {pin}" if instance == "PIN" else f"{plain(instance)}/{pin}"


def bus(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def class_row(label, counts, total, several, extra=""):
    cells = "".join(f"{counts.get(kind, 0):>12}" for kind in CLASSES)
    return f"{label:<10}{extra}{cells}{total:>10}{several:>10}"


def stage_tables(stages):
    print("Hold buffers added at each stage, by the classes of the ends they serve")
    print(f"{'stage':<10}{'present':>9}{'added':>8}{'removed':>9}"
          + "".join(f"{kind:>12}" for kind in CLASSES) + f"{'counted':>10}{'several':>10}")
    previous = set()
    for name, layout, holds, chains, classes in stages:
        present = set(holds)
        added = sorted(present - previous)
        removed = len(previous - present)
        counts = Counter(kind for hold in added for kind in classes[hold])
        several = sum(1 for hold in added if len(classes[hold]) > 1)
        extra = f"{len(present):>9}{len(added):>8}{removed:>9}"
        print(class_row(name, counts, sum(counts.values()), several, extra))
        previous = present
    print("A buffer counts once under each class of the ends behind it (several: more than one).")
    print("A path between a partition pin and a block port counts as interface only.")
    print()

    print("Hold chains present at each stage, by class")
    print(f"{'stage':<10}{'chains':>9}" + "".join(f"{kind:>12}" for kind in CLASSES)
          + f"{'counted':>10}{'several':>10}")
    for name, layout, holds, chains, classes in stages:
        counts = Counter(kind for chain in chains for kind in chain.classes)
        several = sum(1 for chain in chains if len(chain.classes) > 1)
        print(class_row(name, counts, sum(counts.values()), several, f"{len(chains):>9}"))
    print()


def scan_links(layout, chains):
    links = []
    for chain in chains:
        for end, path, kind in chain.ends:
            if kind != "scan":
                continue
            (launch, launch_pin), capture = chain.start, end[0]
            launch_clock = layout.pin_net.get((launch, CLOCK_PIN))
            capture_clock = layout.pin_net.get((capture, CLOCK_PIN))
            if launch_clock is None or capture_clock is None:
                raise HoldError(f"{layout.path}: flop {launch} or {capture} has no {CLOCK_PIN} net")
            launch_x, launch_y = layout.positions[launch]
            capture_x, capture_y = layout.positions[capture]
            links.append({"launch": launch, "launch_pin": launch_pin, "capture": capture,
                          "buffers": len(path),
                          "dx": abs(launch_x - capture_x) / layout.units,
                          "dy": abs(launch_y - capture_y) / layout.units,
                          "launch_clock": launch_clock, "capture_clock": capture_clock})
    return links


def scan_population(layout, directions):
    """Leaf nets of every flop-to-flop scan link, with or without hold buffers."""
    population = Counter()
    for instance, master in layout.components.items():
        if not SCAN_FLOP.match(master):
            continue
        endpoint = (instance, SCAN_PIN)
        held = False
        seen = set()
        while True:
            net = layout.pin_net.get(endpoint)
            drivers = layout.drivers.get(net, []) if net else []
            if len(drivers) != 1 or drivers[0] in seen:
                endpoint = None
                break
            endpoint = drivers[0]
            seen.add(endpoint)
            pins = transparent(layout, directions, endpoint[0])
            if pins is None:
                break
            held = held or bool(HOLD.match(endpoint[0]))
            endpoint = (endpoint[0], pins[0])
        if endpoint is None or endpoint[0] == "PIN" or endpoint[0] == instance:
            continue
        if not FLOP.match(layout.components[endpoint[0]]):
            continue
        same = layout.pin_net.get((endpoint[0], CLOCK_PIN)) == layout.pin_net.get((instance, CLOCK_PIN))
        population[(same, held)] += 1
    return population


def scan_report(layout, directions, chains):
    population = scan_population(layout, directions)
    print("Flop-to-flop scan links in the layout, by leaf clock nets")
    print(f"{'leaf nets':<12}{'links':>7}{'held':>7}{'share':>8}")
    for label, same in (("same", True), ("different", False)):
        total = population[(same, True)] + population[(same, False)]
        held = population[(same, True)]
        share = f"{100 * held / total:.1f}%" if total else "-"
        print(f"{label:<12}{total:>7}{held:>7}{share:>8}")
    print()

    links = scan_links(layout, chains)
    print(f"Scan links served by hold buffers: {len(links)}")
    if not links:
        print()
        return
    print(f"{'leaf nets':<12}{'links':>7}{'buffers':>9}{'median dx um':>14}{'mean dx um':>12}"
          f"{'max dx um':>11}{'median dy um':>14}")
    for label, group in (("same", [link for link in links if link["launch_clock"] == link["capture_clock"]]),
                         ("different", [link for link in links
                                        if link["launch_clock"] != link["capture_clock"]])):
        if not group:
            print(f"{label:<12}{0:>7}")
            continue
        dx = [link["dx"] for link in group]
        dy = [link["dy"] for link in group]
        print(f"{label:<12}{len(group):>7}{sum(link['buffers'] for link in group):>9}"
              f"{statistics.median(dx):>14.1f}{statistics.mean(dx):>12.1f}{max(dx):>11.1f}"
              f"{statistics.median(dy):>14.1f}")
    print()
    print(f"Top {TOP_COUNT} scan links by hold buffers in series")
    ranked = sorted(links, key=lambda link: (-link["buffers"], -link["dx"], link["capture"]))
    for link in ranked[:TOP_COUNT]:
        leaf = "same leaf" if link["launch_clock"] == link["capture_clock"] else "different leaves"
        launch = f"{plain(link['launch'])}/{link['launch_pin']}"
        print(f"  {link['buffers']:>3} buffers  dx {link['dx']:>7.1f} um  {launch} -> {plain(link['capture'])}/SI")
        print(f"      {leaf}: {plain(link['launch_clock'])} -> {plain(link['capture_clock'])}")
    print()


def side_kind(layout, endpoint):
    if endpoint[0] == "PIN":
        return "block port"
    master = layout.components[endpoint[0]]
    if master == PARTITION_MASTER:
        return "partition"
    return "top flop" if FLOP.match(master) else "top logic"


def interface_report(layout, chains):
    per_pin = Counter()
    per_instance = Counter()
    ends = []
    for chain in chains:
        served = defaultdict(set)
        for end, path, kind in chain.ends:
            if kind != "interface":
                continue
            if is_partition(layout, chain.start):
                partition, other, direction = chain.start, end, "out"
            else:
                partition, other, direction = end, chain.start, "in"
            ends.append((len(path), partition, other, direction, side_kind(layout, other)))
            for hold in path:
                served[hold].add(partition)
        for hold, partitions in served.items():
            for key in {bus(pin) for _, pin in partitions}:
                per_pin[key] += 1
            for key in {instance for instance, _ in partitions}:
                per_instance[key] += 1

    print(f"Interface ends served by hold buffers: {len(ends)}")
    print(f"{'top side':<18}{'from partition':>16}{'to partition':>14}{'buffers':>9}")
    for kind in ("block port", "top flop", "top logic", "partition"):
        outgoing = sum(1 for item in ends if item[4] == kind and item[3] == "out")
        incoming = sum(1 for item in ends if item[4] == kind and item[3] == "in")
        buffers = sum(item[0] for item in ends if item[4] == kind)
        print(f"{kind:<18}{outgoing:>16}{incoming:>14}{buffers:>9}")
    print("Hold buffers by partition pin (bus)")
    for key, count in per_pin.most_common():
        print(f"  {key:<28}{count:>7}")
    print("Hold buffers by partition instance")
    for key, count in sorted(per_instance.items()):
        print(f"  {key:<28}{count:>7}")
    print()
    print(f"Top {TOP_COUNT} interface ends by hold buffers in series")
    ranked = sorted(ends, key=lambda item: (-item[0], item[1], item[2]))
    for buffers, partition, other, direction, kind in ranked[:TOP_COUNT]:
        arrow = "->" if direction == "out" else "<-"
        leaf = ""
        if kind == "top flop":
            leaf = f"  (leaf {plain(layout.pin_net.get((other[0], CLOCK_PIN), 'none'))})"
        print(f"  {buffers:>3} buffers  {endpoint_text(partition)} {arrow} {endpoint_text(other)}{leaf}")
    print()


def ports_report(chains):
    per_port = Counter()
    for chain in chains:
        served = defaultdict(set)
        for end, path, kind in chain.ends:
            if kind != "ports":
                continue
            port = chain.start if chain.start[0] == "PIN" else end
            for hold in path:
                served[hold].add(bus(port[1]))
        for hold, buses in served.items():
            for key in buses:
                per_port[key] += 1
    print("Hold buffers by block port (bus)")
    for key, count in per_port.most_common():
        print(f"  {key:<28}{count:>7}")
    print()


def main():
    parser = argparse.ArgumentParser(description="Hold buffers of one layout by stage and path class.")
    parser.add_argument("defs", nargs="+", help="DEF of each stage, in flow order")
    parser.add_argument("--lef", action="append", required=True, help="cell or partition LEF")
    parser.add_argument("--label", help="name printed over the tables")
    arguments = parser.parse_args()

    try:
        directions = read_lefs(arguments.lef)
        stages = []
        for path in arguments.defs:
            layout = read_def(path)
            connect(layout, directions)
            holds, chains, classes = build_chains(layout, directions)
            stages.append((Path(path).stem, layout, holds, chains, classes))

        label = arguments.label or stages[-1][1].design
        print(f"{label}: hold buffers of {len(stages)} stages")
        print()
        stage_tables(stages)
        name, layout, holds, chains, classes = stages[-1]
        print(f"Ends at stage {name}")
        print()
        scan_report(layout, directions, chains)
        interface_report(layout, chains)
        ports_report(chains)
    except HoldError as error:
        print(f"hold_classes: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
