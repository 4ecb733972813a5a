#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_cells.py : spare cell groups against their plan
# ----------------------------------------------------------------------------

import argparse
import glob
import math
import os
import re
import sys
from collections import Counter, defaultdict

REGISTER = re.compile(r"^SDF")
SCAN_PINS = ("SI", "SE")
CLOCK_PIN = "CLK"
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_BUFFER = re.compile(r"^(BUF|HB|CKINV|INV)")
FREE_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")
USED_HEADER = ["lane", "group", "cell", "kind", "x_um", "y_um", "distance", "net"]

# The ECO's list gives cell centres in um, rounded to 1 nm
SITE_TOLERANCE = 0.002


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Plan, report, regions and used spares
# ----------------------------------------------------------------------------

def read_plan(path, level):
    plan = {"mixes": defaultdict(list), "tie": None, "fanout": None, "reach": None, "units": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = "%s:%d" % (path, number)
            if words[0] == "mix" and len(words) >= 4 and len(words) % 2 == 0:
                for master, count in zip(words[2::2], words[3::2]):
                    if not count.isdigit():
                        raise InputError("%s: count %s is not a number" % (where, count))
                    plan["mixes"][words[1]].append((master, int(count)))
            elif words[0] == "tie" and len(words) == 3 and words[2].isdigit() and int(words[2]) > 0:
                plan["tie"], plan["fanout"] = words[1], int(words[2])
            elif words[0] == "reach" and len(words) == 3:
                if words[1] == level:
                    plan["reach"] = float(words[2])
            elif words[0] == "unit" and len(words) == 7:
                if words[1] != level:
                    continue
                try:
                    pattern = re.compile(words[6])
                except re.error as error:
                    raise InputError("%s: pattern %s: %s" % (where, words[6], error))
                plan["units"].append({"name": words[2], "mix": words[3], "rate": float(words[4]),
                                      "clock": words[5], "pattern": pattern})
            else:
                raise InputError("%s: line not understood: %s" % (where, line.strip()))

    if plan["tie"] is None or plan["reach"] is None or not plan["units"]:
        raise InputError("%s: no tie, reach or unit for %s" % (path, level))
    for unit in plan["units"]:
        if unit["mix"] not in plan["mixes"]:
            raise InputError("%s: unit %s takes mix %s, which is not defined" % (path, unit["name"], unit["mix"]))
    return plan


def mix_cells(plan, mix):
    """Cell name suffix -> master of one group of the mix, in the plan's order."""
    cells = {}
    for master, count in plan["mixes"][mix]:
        base = master.split("_")[0]
        for k in range(count):
            cells["%s_%d" % (base, k)] = master
    return cells


def tied_inputs(macros, master):
    """Input pins of a spare cell that its group's tie holds low."""
    pins = macros[master]["pins"]
    register = master.startswith("DFF") or master.startswith("SDF")
    return sorted(pin for pin, entry in pins.items()
                  if entry["dir"] == "INPUT" and entry["use"] not in ("POWER", "GROUND", "CLOCK")
                  and not (register and (pin == CLOCK_PIN or pin in SCAN_PINS)))


def tie_bounds(plan, macros, mix):
    """Fewest ties that can hold a group's inputs, and the count that filling
    them in the plan's order gives."""
    fanout = plan["fanout"]
    total, ties, used = 0, 0, fanout
    for master in mix_cells(plan, mix).values():
        if master not in macros:
            raise InputError("no LEF view of %s" % master)
        inputs = len(tied_inputs(macros, master))
        if inputs > fanout:
            raise InputError("%s has %d inputs, more than one tie takes (%d)" % (master, inputs, fanout))
        if used + inputs > fanout:
            ties += 1
            used = 0
        used += inputs
        total += inputs
    return -(-total // fanout), ties


def plan_unit(plan, name):
    """The plan's unit behind a unit name, an indexed copy included."""
    for unit in plan["units"]:
        if unit["pattern"].groups:
            if re.fullmatch(re.escape(unit["name"]) + r"\d+", name):
                return unit
        elif unit["name"] == name:
            return unit
    return None


def read_report(path, plan):
    groups, units, total = {}, {}, None
    group_line = re.compile(r"^group\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\d+)$")
    unit_line = re.compile(r"^unit\s+(\S+)\s+(\S+)\s+cells\s+(\d+)\s+registers\s+(\d+)\s+groups\s+(\d+)"
                           r"\s+\((\d+) by share\)\s+reach\s+([\d.]+) um of ([\d.]+)$")
    total_line = re.compile(r"^total\s+groups\s+(\d+)\s+cells\s+(\d+)$")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            match = group_line.match(line)
            if match:
                name, unit, mix, clock, x, y, cells = match.groups()
                groups[name] = {"unit": unit, "mix": mix, "clock": clock, "site": (float(x), float(y)),
                                "cells": int(cells)}
                continue
            match = unit_line.match(line)
            if match:
                units[match.group(1)] = {"mix": match.group(2), "groups": int(match.group(5))}
                continue
            match = total_line.match(line)
            if match:
                total = (int(match.group(1)), int(match.group(2)))
                continue
            raise InputError("%s:%d: line not understood: %s" % (path, number, line))

    if total is None:
        raise InputError("%s: no total line" % path)
    if not groups:
        raise InputError("%s: no group" % path)
    if total != (len(groups), sum(g["cells"] for g in groups.values())):
        raise InputError("%s: total line %s against %d groups of %d cells"
                         % (path, total, len(groups), sum(g["cells"] for g in groups.values())))
    counted = Counter(g["unit"] for g in groups.values())
    for unit, entry in units.items():
        if counted[unit] != entry["groups"]:
            raise InputError("%s: unit %s lists %d groups, %d group lines" % (path, unit, entry["groups"], counted[unit]))
    for name, group in groups.items():
        if group["unit"] not in units:
            raise InputError("%s: group %s of unit %s, which has no unit line" % (path, name, group["unit"]))
        if plan_unit(plan, group["unit"]) is None:
            raise InputError("%s: group %s of unit %s, which the plan does not hold" % (path, name, group["unit"]))
    return groups


def read_regions(path):
    regions = {}
    line_format = re.compile(r"^(\S+)\s+(\d+) cells\s+([\d.]+) um2 in\s+([\d.]+) um2,\s+([\d.]+)%\s+(\{.*\})$")
    number_format = r"(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)"
    box_format = re.compile(r"^\{\s*%s\s+%s\s+%s\s+%s\s*\}$" % ((number_format,) * 4))
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            match = line_format.match(line)
            if not match:
                raise InputError("%s:%d: line not understood: %s" % (path, number, line))
            boxes = []
            for text in re.findall(r"\{[^}]*\}", match.group(6)):
                box = box_format.match(text)
                if not box:
                    raise InputError("%s:%d: box not understood: %s" % (path, number, text))
                boxes.append(tuple(float(v) for v in box.groups()))
            regions[match.group(1)] = boxes
    if not regions:
        raise InputError("%s: no region" % path)
    return regions


def read_used(path):
    """The spare cells that an ECO connected: cell -> group, kind, centre and
    the net it drives."""
    with open(path) as handle:
        lines = [(number, line.split()) for number, line in enumerate(handle, 1) if line.strip()]
    if not lines or lines[0][1] not in (USED_HEADER, ["bit"] + USED_HEADER[1:]):
        raise InputError("%s: the first line is not the header %s" % (path, " ".join(USED_HEADER)))

    used = {}
    for number, words in lines[1:]:
        where = "%s:%d" % (path, number)
        if len(words) != len(USED_HEADER):
            raise InputError("%s: %d fields, the header has %d" % (where, len(words), len(USED_HEADER)))
        _, group, cell, kind, x, y, distance, net = words
        try:
            site = (float(x), float(y))
            float(distance)
        except ValueError:
            raise InputError("%s: position or distance is not a number: %s" % (where, " ".join(words[4:7])))
        cell = unescape(cell)
        if cell in used:
            raise InputError("%s: %s is listed twice" % (where, cell))
        used[cell] = {"group": group, "kind": kind, "site": site, "net": unescape(net)}
    return used


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------

def read_lef(path, macros, sites):
    macro = site = pin = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"size": None, "class": "", "pins": {}}
            elif words[0] == "SITE" and macro is None:
                site = words[1]
            elif site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif site and words[:2] == ["END", site]:
                site = None
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                macros[macro]["class"] = " ".join(words[1:])
            elif words[0] == "PIN":
                pin = words[1].replace("\\", "")
                macros[macro]["pins"][pin] = {"dir": "INPUT", "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                macros[macro]["pins"][pin]["dir"] = words[1]
            elif pin and words[0] == "USE":
                macros[macro]["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1].replace("\\", "") == pin:
                pin = None
            elif words[:2] == ["END", macro]:
                macro = None


def def_section(text, keyword, path):
    match = re.search(r"^\s*%s\s+(\d+)\s*;(.*?)^\s*END\s+%s\b" % (keyword, keyword), text, re.S | re.M)
    if not match:
        raise InputError("%s: no %s section" % (path, keyword))
    statements = [s.strip() for s in match.group(2).split(";") if s.strip()]
    if len(statements) != int(match.group(1)):
        raise InputError("%s: %s holds %d statements, its header says %s"
                         % (path, keyword, len(statements), match.group(1)))
    return statements


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"path": path}

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise InputError("%s: no UNITS DISTANCE MICRONS" % path)
    scale = float(units.group(1))

    rows = []
    for match in re.finditer(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)\s*;", text, re.M):
        _, site, x, y, across, up, step_x, step_y = match.groups()
        rows.append({"site": site, "x": int(x) / scale, "y": int(y) / scale, "across": int(across),
                     "up": int(up), "step_x": int(step_x) / scale, "step_y": int(step_y) / scale})
    if len(rows) != len(re.findall(r"^\s*ROW\s", text, re.M)):
        raise InputError("%s: a ROW line not understood" % path)
    if not rows:
        raise InputError("%s: no ROW" % path)
    design["rows"] = rows

    components = {}
    place_format = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for statement in def_section(text, "COMPONENTS", path):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise InputError("%s: component not understood: %s" % (path, statement[:120]))
        place = place_format.search(statement)
        if place:
            components[unescape(words[1])] = (words[2], int(place.group(2)) / scale,
                                              int(place.group(3)) / scale, place.group(4))
        elif re.search(r"\+\s*UNPLACED\b", statement) or "+" not in statement:
            components[unescape(words[1])] = (words[2], None, None, None)
        else:
            raise InputError("%s: component placement not understood: %s" % (path, statement[:120]))
    design["components"] = components

    pins = {}
    for statement in def_section(text, "PINS", path):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            raise InputError("%s: pin not understood: %s" % (path, statement[:120]))
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", statement)
        use = re.search(r"\+\s*USE\s+(\S+)", statement)
        pins[unescape(words[1])] = {"dir": direction.group(1) if direction else "",
                                    "use": use.group(1) if use else "SIGNAL"}
    design["pins"] = pins

    nets, uses, pin_net = {}, {}, {}
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s*SYNTHESIZED)?\s*\)")
    for statement in def_section(text, "NETS", path):
        head, _, tail = statement.partition("+")
        name_words = connection.sub(" ", head).split()
        if len(name_words) != 2 or name_words[0] != "-":
            raise InputError("%s: net not understood: %s" % (path, statement[:120]))
        name = unescape(name_words[1])
        members = [(unescape(inst), unescape(pin)) for inst, pin in connection.findall(head)]
        nets[name] = members
        use = re.search(r"\bUSE\s+(\S+)", tail)
        uses[name] = use.group(1) if use else "SIGNAL"
        for member in members:
            pin_net[member] = name
    design["nets"], design["net_use"], design["pin_net"] = nets, uses, pin_net
    return design


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def cell_size(macros, master):
    entry = macros.get(master)
    if entry is None or entry["size"] is None:
        raise InputError("no LEF size for %s" % master)
    return entry["size"]


def cell_centre(macros, component):
    master, x, y, orient = component
    width, height = cell_size(macros, master)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x + width / 2, y + height / 2)


def cell_area(macros, master):
    width, height = cell_size(macros, master)
    return width * height


def row_area(rows, sites):
    area = 0.0
    for row in rows:
        if row["site"] not in sites:
            raise InputError("no LEF site %s" % row["site"])
        width, height = sites[row["site"]]
        area += ((row["across"] - 1) * row["step_x"] + width) * ((row["up"] - 1) * row["step_y"] + height)
    return area


def core_box(rows, sites):
    boxes = []
    for row in rows:
        width, height = sites[row["site"]]
        boxes.append((row["x"], row["y"], row["x"] + (row["across"] - 1) * row["step_x"] + width,
                      row["y"] + (row["up"] - 1) * row["step_y"] + height))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Faults:
    def __init__(self):
        self.lines = []

    def add(self, kind, text):
        self.lines.append((kind, text))


def find_groups(design, macros, plan, report, faults):
    """Spare cells of each planned group: group -> {suffix: component name}."""
    found = {name: {} for name in report}
    owners = sorted(report, key=len, reverse=True)
    for name in design["components"]:
        if not name.startswith("spare_"):
            continue
        owner = next((g for g in owners if name.startswith(g + "_")
                      and re.fullmatch(r"tie_\d+|[A-Za-z][A-Za-z0-9]*_\d+", name[len(g) + 1:])), None)
        if owner is None:
            faults.add("unplanned", "%s (%s) belongs to no planned group" % (name, design["components"][name][0]))
        else:
            found[owner][name[len(owner) + 1:]] = name

    for group, entry in sorted(report.items()):
        unit = plan_unit(plan, entry["unit"])
        cells = found[group]
        if not cells:
            faults.add("missing", "%s of unit %s has no cell in the layout" % (group, entry["unit"]))
            continue
        wanted = mix_cells(plan, unit["mix"])
        ties = sorted((s for s in cells if s.startswith("tie_")), key=lambda s: int(s[4:]))
        fewest, most = tie_bounds(plan, macros, unit["mix"])
        for k in range(len(ties)):
            wanted["tie_%d" % k] = plan["tie"]
        if (entry["mix"], entry["clock"]) != (unit["mix"], unit["clock"]) or entry["cells"] != len(wanted):
            faults.add("mix", "%s is reported as %s on %s with %d cells, the plan and its ties give %s on %s with %d"
                       % (group, entry["mix"], entry["clock"], entry["cells"], unit["mix"], unit["clock"],
                          len(wanted)))
        lacking = sorted(set(wanted) - set(cells))
        extra = sorted(set(cells) - set(wanted))
        wrong = sorted(s for s in set(wanted) & set(cells) if design["components"][cells[s]][0] != wanted[s])
        unplaced = sorted(s for s in cells if design["components"][cells[s]][1] is None)
        problems = [("lacks", lacking), ("extra", extra), ("other master", wrong), ("unplaced", unplaced)]
        if not fewest <= len(ties) <= most:
            problems.append(("ties", ["%d, the plan asks for %d to %d" % (len(ties), fewest, most)]))
        if any(cells for _, cells in problems):
            faults.add("mix", "%s: %s" % (group, ", ".join("%s %s" % (text, " ".join(cells))
                                                           for text, cells in problems if cells)))
    return found


def group_ties(design, macros, cells):
    """Net of each tie cell of one group: net -> tie."""
    components, pin_net = design["components"], design["pin_net"]
    tie_nets = {}
    for suffix, name in cells.items():
        if suffix.startswith("tie_"):
            outputs = [p for p, e in macros[components[name][0]]["pins"].items() if e["dir"] == "OUTPUT"]
            net = next((pin_net[(name, p)] for p in outputs if (name, p) in pin_net), None)
            if net is not None:
                tie_nets[net] = name
    return tie_nets


def check_connections(design, macros, plan, report, groups, before_tree, faults, used=()):
    """A listed spare is exempt from the tie and unloaded rules. Returns the
    unlisted spares that are connected all the same."""
    components, nets, pin_net = design["components"], design["nets"], design["pin_net"]
    connected = set()
    for group, cells in sorted(groups.items()):
        members = set(cells.values())
        tie_nets = group_ties(design, macros, cells)

        clock_port = plan_unit(plan, report[group]["unit"])["clock"]
        for suffix, name in sorted(cells.items()):
            if suffix.startswith("tie_"):
                continue
            master = components[name][0]
            register = master.startswith("DFF") or master.startswith("SDF")
            held = tied_inputs(macros, master)
            listed = name in used
            for pin, entry in sorted(macros[master]["pins"].items()):
                if entry["use"] in ("POWER", "GROUND"):
                    continue
                net = pin_net.get((name, pin))
                if entry["dir"] == "OUTPUT":
                    others = [m for m in nets.get(net, []) if m != (name, pin)]
                    if others and not listed:
                        connected.add(name)
                        faults.add("output", "%s/%s drives %s" % (name, pin, " ".join(
                            "%s/%s" % m for m in others[:3]) + (" and %d more" % (len(others) - 3)
                                                                 if len(others) > 3 else "")))
                elif register and pin == CLOCK_PIN:
                    check_clock(design, macros, name, net, clock_port, before_tree, faults)
                elif register and pin in SCAN_PINS:
                    if net is not None:
                        faults.add("scan", "%s/%s is on net %s" % (name, pin, net))
                elif pin in held and net not in tie_nets and not listed:
                    connected.add(name)
                    faults.add("untied", "%s/%s is on %s, not on a tie net of %s"
                               % (name, pin, net or "no net", group))
            ties = sorted({pin_net[(name, pin)] for pin in held if pin_net.get((name, pin)) in tie_nets})
            if len(ties) > 1 and not listed:
                faults.add("tie", "%s takes its inputs from %d ties (%s)" % (name, len(ties), " ".join(ties)))
            if REGISTER.match(master):
                faults.add("scan", "%s is a scan register (%s)" % (name, master))

        for net, tie in sorted(tie_nets.items()):
            loads = [m for m in nets[net] if m[0] not in (tie, "PIN")
                     and macros[components[m[0]][0]]["pins"].get(m[1], {}).get("dir") == "INPUT"]
            strangers = [m for m in nets[net] if m[0] != tie and (m[0] not in members or m not in loads
                         or m[1] not in tied_inputs(macros, components[m[0]][0]))]
            if strangers:
                faults.add("tie", "%s (%s) also reaches %s"
                           % (net, group, " ".join("%s/%s" % m for m in strangers[:4])))
            if len(loads) > plan["fanout"]:
                faults.add("fanout", "%s (%s) holds %d inputs, more than %d"
                           % (net, group, len(loads), plan["fanout"]))
    return connected


def net_drivers(design, macros, net):
    drivers = []
    for inst, pin in design["nets"].get(net, []):
        if inst == "PIN":
            if design["pins"].get(pin, {}).get("dir") == "INPUT":
                drivers.append((inst, pin))
            continue
        master = design["components"].get(inst, ("",))[0]
        if macros.get(master, {}).get("pins", {}).get(pin, {}).get("dir") == "OUTPUT":
            drivers.append((inst, pin))
    return drivers


def net_driver(design, macros, net):
    drivers = net_drivers(design, macros, net)
    return drivers[0] if drivers else None


def check_used(design, macros, groups, used, faults):
    """Each listed spare must read functional nets only and drive its listed
    net. Returns one row for each spare: cell, kind, group, drives, reads."""
    components, nets, pin_net = design["components"], design["nets"], design["pin_net"]
    owner, tie_owner = {}, {}
    for group, cells in groups.items():
        for suffix, name in cells.items():
            owner[name] = (group, suffix)
        for net in group_ties(design, macros, cells):
            tie_owner[net] = group

    rows = []
    for name, entry in sorted(used.items(), key=lambda item: natural(item[0])):
        if name not in owner or owner[name][1].startswith("tie_"):
            faults.add("used", "%s, listed in %s, is no spare cell of the layout" % (name, entry["group"]))
            continue
        group = owner[name][0]
        master, x, _, _ = components[name]
        kind = master.split("_")[0]
        if group != entry["group"]:
            faults.add("used", "%s is in %s, listed in %s" % (name, group, entry["group"]))
        if kind != entry["kind"]:
            faults.add("used", "%s is of kind %s, listed as %s" % (name, kind, entry["kind"]))
        if x is not None:
            centre = cell_centre(macros, components[name])
            if max(abs(centre[0] - entry["site"][0]), abs(centre[1] - entry["site"][1])) > SITE_TOLERANCE:
                faults.add("used", "%s is centred at (%.3f, %.3f), listed at (%.3f, %.3f)"
                           % ((name,) + centre + entry["site"]))

        # Inputs
        reads = []
        for pin in tied_inputs(macros, master):
            net = pin_net.get((name, pin))
            reads.append("%s=%s" % (pin, net or "-"))
            if net is None:
                faults.add("used", "%s/%s is on no net" % (name, pin))
            elif net in tie_owner:
                faults.add("used", "%s/%s is still on %s, a tie net of %s" % (name, pin, net, tie_owner[net]))
            elif not net_drivers(design, macros, net):
                faults.add("used", "%s/%s is on %s, which has no driver" % (name, pin, net))

        # Output
        outputs = sorted(p for p, e in macros[master]["pins"].items() if e["dir"] == "OUTPUT")
        driven = {pin_net.get((name, pin)): pin for pin in outputs}
        drives = " ".join("%s=%s" % (pin, pin_net.get((name, pin)) or "-") for pin in outputs)
        if entry["net"] not in driven:
            faults.add("used", "%s drives %s, listed as driving %s" % (name, drives, entry["net"]))
        else:
            net = entry["net"]
            loads = [m for m in nets[net] if m != (name, driven[net])]
            others = [m for m in net_drivers(design, macros, net) if m != (name, driven[net])]
            if not loads:
                faults.add("used", "%s drives %s, which has no load" % (name, net))
            if others:
                faults.add("used", "%s drives %s, which %s also drives"
                           % (name, net, " ".join("%s/%s" % m for m in others[:3])))
        rows.append((name, kind, group, drives, " ".join(reads)))
    return rows


def print_inventory(plan, report, groups, components, used, connected):
    """Free spare cells of each unit by kind, and of each group where a unit
    has several."""
    kinds = []
    mixes = {plan_unit(plan, entry["unit"])["mix"] for entry in report.values()}
    for mix, entries in plan["mixes"].items():
        if mix not in mixes:
            continue
        for master, _ in entries:
            if master.split("_")[0] not in kinds:
                kinds.append(master.split("_")[0])

    def counts(cells):
        spares = [n for s, n in cells if not s.startswith("tie_")]
        taken = [n for n in spares if n in used]
        free = Counter(components[n][0].split("_")[0] for n in spares if n not in used and n not in connected)
        return [len(spares), len(taken), sum(free.values())] + [free[k] for k in kinds]

    def line(unit, group, values):
        return "%-14s %-22s %6d %5d %5d" % ((unit, group) + tuple(values[:3])) + "".join(
            " %*d" % (len(k), v) for k, v in zip(kinds, values[3:]))

    print("free spare cells by kind, with %d used and %d connected but not listed"
          % (len(used), len(connected)))
    print("%-14s %-22s %6s %5s %5s" % ("unit", "group", "spares", "used", "free") + "".join(" " + k for k in kinds))
    everything = []
    for unit in sorted({entry["unit"] for entry in report.values()}, key=natural):
        own = sorted((g for g, entry in report.items() if entry["unit"] == unit), key=natural)
        for group in own:
            print(line(unit, group, counts(groups[group].items())))
        cells = [item for g in own for item in groups[g].items()]
        everything += cells
        if len(own) > 1:
            print(line(unit, "%d groups" % len(own), counts(cells)))
    print(line("total", "%d groups" % len(report), counts(everything)))


def check_clock(design, macros, name, net, clock_port, before_tree, faults):
    """Before the clock tree a spare register sits on the root net of its
    unit's clock. After it, the register must be on a leaf net of that clock,
    one that a tree buffer drives and that clocks functional registers too."""
    if net is None:
        faults.add("clock", "%s/CLK is on no net" % name)
        return
    root_net = design["pin_net"].get(("PIN", clock_port))
    if root_net is None:
        raise InputError("%s: no net on the clock port %s" % (design["path"], clock_port))
    if net == root_net:
        if not before_tree:
            faults.add("root", "%s/CLK is on %s, the net of the port %s" % (name, net, clock_port))
        return
    if design["net_use"].get(net) != "CLOCK":
        faults.add("clock", "%s/CLK is on %s, which is not a clock net" % (name, net))
        return

    current = net
    for _ in range(64):
        driver = net_driver(design, macros, current)
        if driver is None:
            faults.add("clock", "%s/CLK: net %s has no driver" % (name, current))
            return
        inst, pin = driver
        if inst == "PIN":
            break
        master = design["components"][inst][0]
        if CLOCK_GATE.match(master):
            faults.add("gated", "%s/CLK is on %s, behind the clock gate %s (%s)" % (name, net, inst, master))
            return
        if not CLOCK_BUFFER.match(master):
            faults.add("clock", "%s/CLK: net %s is driven by %s (%s)" % (name, current, inst, master))
            return
        inputs = [p for p, e in macros[master]["pins"].items() if e["dir"] == "INPUT" and e["use"] == "SIGNAL"]
        current = design["pin_net"].get((inst, inputs[0])) if len(inputs) == 1 else None
        if current is None:
            faults.add("clock", "%s/CLK: clock buffer %s has no input net" % (name, inst))
            return
    else:
        faults.add("clock", "%s/CLK: no clock port within 64 cells" % name)
        return

    if pin != clock_port:
        faults.add("domain", "%s/CLK is on %s of the clock %s, its unit takes %s" % (name, net, pin, clock_port))
    elif before_tree:
        faults.add("clock", "%s/CLK is on %s, not on the root net %s before the tree" % (name, net, root_net))
    elif not any(REGISTER.match(design["components"].get(m[0], ("",))[0]) and m[1] == CLOCK_PIN
                 and not m[0].startswith("spare_") for m in design["nets"][net]):
        faults.add("clock", "%s/CLK is on %s, which clocks no functional register" % (name, net))


def unit_members(design, macros, plan, spare_names):
    """Registers and cell count of each unit, first matching pattern wins."""
    members = defaultdict(lambda: {"cells": 0, "registers": []})
    for name, component in design["components"].items():
        master = component[0]
        kind = macros.get(master, {}).get("class", "")
        if name in spare_names or not kind.startswith("CORE") or kind in FREE_CLASSES:
            continue
        for unit in plan["units"]:
            match = unit["pattern"].search(name)
            if not match:
                continue
            unit_name = unit["name"] + (match.group(1) if unit["pattern"].groups and match.group(1) else "")
            members[unit_name]["cells"] += 1
            if REGISTER.match(master):
                if component[1] is None:
                    raise InputError("register %s is not placed" % name)
                members[unit_name]["registers"].append((name, component[1], component[2]))
            break
    return members


def check_reach(members, plan, report, centres, faults):
    """A register is served by the groups of every unit of its mix and clock."""
    reach = plan["reach"]
    kind_centres = defaultdict(dict)
    for group, (cx, cy) in centres.items():
        unit = plan_unit(plan, report[group]["unit"])
        kind_centres[(unit["mix"], unit["clock"])][group] = (cx, cy)
    worst = {}
    for unit_name, entry in sorted(members.items()):
        unit = plan_unit(plan, unit_name)
        own = kind_centres[(unit["mix"], unit["clock"])]
        far, beyond = (0.0, None), 0
        for name, x, y in entry["registers"]:
            near = min((math.hypot(x - cx, y - cy), group) for group, (cx, cy) in own.items()) \
                if own else (float("inf"), None)
            if near[0] > reach:
                beyond += 1
            if near[0] > far[0]:
                far = (near[0], (name, x, y, near[1]))
        worst[unit_name] = far[0]
        if beyond:
            name, x, y, group = far[1]
            faults.add("reach", "%s: %d of %d registers beyond %.1f um of a %s group on %s, worst %s at (%.3f, %.3f)"
                       " %.1f um from %s" % (unit_name, beyond, len(entry["registers"]), reach, unit["mix"],
                                             unit["clock"], name, x, y, far[0], group or "any group"))
    return worst


def check_regions(regions, members, report, centres, faults):
    for region, boxes in sorted(regions.items()):
        if region not in members:
            raise InputError("region %s names no unit of the plan" % region)
        own = [g for g, entry in report.items() if entry["unit"] == region and g in centres]
        if not any(inside(centres[g], box) for g in own for box in boxes):
            faults.add("region", "%s holds none of its %d groups (%s)"
                       % (region, len(own), " ".join("%s at (%.1f, %.1f)" % ((g,) + centres[g]) for g in own[:3])
                          or "none placed"))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def natural(text):
    return [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", text)]


def cell_kind(master):
    if master.startswith("TIE"):
        return "tie"
    if master.startswith(("DFF", "SDF")):
        return "register"
    if master.startswith(("BUF", "HB")):
        return "buffer"
    return "gate"


def kit_lefs(platform_dir):
    folder = os.path.join(platform_dir, "lef")
    cells = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_28_*_1x_*.lef")))
    if not cells:
        raise InputError("no cell LEF in %s" % folder)
    return (sorted(glob.glob(os.path.join(folder, "asap7_tech_*.lef"))) + cells
            + sorted(glob.glob(os.path.join(folder, "fake*.lef"))))


def run(args):
    plan = read_plan(args.plan, args.level)
    report = read_report(args.report, plan)
    if args.level == "brx" and not args.regions:
        raise InputError("the top needs --regions")
    regions = read_regions(args.regions) if args.regions else {}
    used = read_used(args.used) if args.used else {}

    macros, sites = {}, {}
    lefs = kit_lefs(args.platform_dir) + args.lef
    for lef in lefs:
        read_lef(lef, macros, sites)
    design = read_def(args.def_file)
    for master in {c[0] for c in design["components"].values()}:
        cell_size(macros, master)

    faults = Faults()
    groups = find_groups(design, macros, plan, report, faults)
    connected = check_connections(design, macros, plan, report, groups, args.before_tree, faults, used)
    used_rows = check_used(design, macros, groups, used, faults) if args.used else []

    spare_names = {name for cells in groups.values() for name in cells.values()}
    spare_names |= {n for n in design["components"] if n.startswith("spare_")}
    components = design["components"]
    centres = {}
    for group, cells in groups.items():
        placed = [components[n] for n in cells.values() if components[n][1] is not None]
        if placed:
            points = [cell_centre(macros, c) for c in placed]
            centres[group] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    members = unit_members(design, macros, plan, spare_names)
    if not any(entry["registers"] for entry in members.values()):
        raise InputError("%s: no functional register of any unit" % args.def_file)
    for unit, entry in sorted(members.items()):
        if entry["registers"] and not any(g["unit"] == unit for g in report.values()):
            faults.add("missing", "unit %s has %d registers and no planned group" % (unit, len(entry["registers"])))
    worst = check_reach(members, plan, report, centres, faults)
    check_regions(regions, members, report, centres, faults)

    # Listing of every spare cell
    lines = ["%-34s %-38s %-9s %-24s %10s %10s" % ("group", "cell", "kind", "master", "x_um", "y_um")]
    for group in sorted(groups, key=natural):
        for suffix, name in sorted(groups[group].items(), key=lambda item: natural(item[0])):
            master, x, y, _ = components[name]
            lines.append("%-34s %-38s %-9s %-24s %10s %10s" % (group, name, cell_kind(master), master,
                                                               "-" if x is None else "%.3f" % x,
                                                               "-" if y is None else "%.3f" % y))
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    # Summary by unit
    print("spare_cells: %s, %s%s%s" % (args.level, args.def_file, " (before the clock tree)" if args.before_tree else "",
                                       ", spares used as %s lists" % args.used if args.used else ""))
    print("%-14s %-9s %-9s %9s %7s %6s %9s %9s"
          % ("unit", "mix", "clock", "registers", "groups", "cells", "area_um2", "reach_um"))
    spare_area = 0.0
    totals = [0, 0, 0]
    for unit in sorted(set(members) | {g["unit"] for g in report.values()}, key=natural):
        own = [g for g, entry in report.items() if entry["unit"] == unit]
        cells = [n for g in own for n in groups[g].values()]
        area = sum(cell_area(macros, components[n][0]) for n in cells)
        registers = len(members.get(unit, {"registers": []})["registers"])
        spare_area += area
        totals[0] += registers
        totals[1] += len(own)
        totals[2] += len(cells)
        entry = plan_unit(plan, unit) or {"mix": "-", "clock": "-"}
        print("%-14s %-9s %-9s %9d %7d %6d %9.2f %9.1f" % (unit, entry["mix"], entry["clock"], registers, len(own),
                                                         len(cells), area, worst.get(unit, 0.0)))
    print("%-14s %-9s %-9s %9d %7d %6d %9.2f %9s" % ("total", "", "", totals[0], totals[1], totals[2], spare_area,
                                                     "of %.1f" % plan["reach"]))

    # Utilization of the core box and density over the rows
    cell_total = block_total = 0.0
    cell_count = 0
    core = core_box(design["rows"], sites)
    for name, (master, x, y, orient) in components.items():
        kind = macros[master]["class"]
        if kind.startswith("CORE") and kind not in FREE_CLASSES:
            cell_total += cell_area(macros, master)
            cell_count += 1
        elif kind.startswith("BLOCK") and x is not None:
            width, height = cell_size(macros, master)
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            block_total += (max(0.0, min(core[2], x + width) - max(core[0], x))
                            * max(0.0, min(core[3], y + height) - max(core[1], y)))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    rows = row_area(design["rows"], sites)
    function_area = cell_total - spare_area
    print("placed cells %d, %.1f um2; spare cells %d, %.1f um2, %.2f%% of the placed cell area"
          % (cell_count, cell_total, totals[2], spare_area, 100.0 * spare_area / cell_total if cell_total else 0.0))
    if args.level == "brx_port":
        print("utilization of the %.3f x %.3f um core with %.1f um2 of macros: %.2f%% without spares, %.2f%% with"
              % (core[2] - core[0], core[3] - core[1], block_total,
                 100.0 * (function_area + block_total) / core_area, 100.0 * (cell_total + block_total) / core_area))
    print("cell density over %.1f um2 of rows: %.2f%% without spares, %.2f%% with"
          % (rows, 100.0 * function_area / rows, 100.0 * cell_total / rows))
    if args.out:
        print("listing of %d spare cells in %s" % (len(lines) - 1, args.out))

    # Used spares and what is left
    if args.used:
        print()
        print("used spare cells, %d listed" % len(used))
        print("%-30s %-9s %-20s %-30s %s" % ("cell", "kind", "group", "drives", "reads"))
        for row in used_rows:
            print("%-30s %-9s %-20s %-30s %s" % row)
        print()
        print_inventory(plan, report, groups, components, used, connected)
        print()

    for kind, text in faults.lines[:40]:
        print("  %s: %s" % (kind, text))
    if len(faults.lines) > 40:
        print("  and %d more" % (len(faults.lines) - 40))
    print("spare_cells: %s, %d faults" % ("FAIL" if faults.lines else "PASS", len(faults.lines)))
    return 1 if faults.lines else 0


def main():
    parser = argparse.ArgumentParser(description="Spare cell groups of a placed or final layout against their plan.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF of one level")
    parser.add_argument("--plan", required=True, help="the flow's spare plan")
    parser.add_argument("--level", required=True, choices=["brx_port", "brx"])
    parser.add_argument("--report", required=True, help="spares.rpt of the layout")
    parser.add_argument("--regions", help="regions.rpt of the top's layout")
    parser.add_argument("--out", help="listing of every spare cell")
    parser.add_argument("--used", help="the ECO's list of the spare cells it connected and the net each drives")
    parser.add_argument("--before-tree", action="store_true",
                        help="a placed layout, whose spare registers are still on their clock's root net")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF read after the kit's, such as the partition's abstract")
    parser.add_argument("--platform-dir", default=os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"), help="the kit's platform folder")
    args = parser.parse_args()
    try:
        return run(args)
    except (InputError, OSError, ValueError, KeyError, IndexError) as error:
        print("spare_cells: error: %s" % error, file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
