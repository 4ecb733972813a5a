#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# revb_pins.py : revision B outline and pin coordinates against A
# ----------------------------------------------------------------------------

import argparse
import re
import sys

WIDTH_RATIO = 0.93
EAST_STRIP = 0.07

# Pin shape corners under each DEF orientation
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

class Layout:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            text = handle.read()

        units = re.search(r"\bUNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
        if not units:
            raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")
        self.dbu = int(units.group(1))

        die = re.search(r"\bDIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
        if not die:
            raise ValueError(f"{path}: no DIEAREA")
        points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
        xs, ys = [x for x, _ in points], [y for _, y in points]
        self.die = (min(xs), min(ys), max(xs), max(ys))

        steps = {int(step) for step in re.findall(
            r"^\s*ROW\s+\S+\s+\S+\s+-?\d+\s+-?\d+\s+\S+\s+DO\s+\d+\s+BY\s+\d+\s+STEP\s+(\d+)\s+\d+",
            text, re.M)}
        if not steps:
            raise ValueError(f"{path}: no ROW with a STEP, so no placement grid")
        self.step = max(steps)

        pins = re.search(r"^\s*PINS\s+\d+\s*;(.*?)^\s*END\s+PINS", text, re.S | re.M)
        if not pins:
            raise ValueError(f"{path}: no PINS section")
        self.pins = {}
        for entry in pins.group(1).split(";"):
            entry = entry.strip()
            if not entry.startswith("-"):
                continue
            name = entry.split()[1]
            if re.search(r"\+\s*USE\s+(POWER|GROUND)", entry):
                continue
            layer = re.search(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+SPACING\s+\d+)?\s*"
                              r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
            if not layer or not place:
                raise ValueError(f"{path}: pin {name} has no placed shape")
            origin = (int(place.group(1)), int(place.group(2)))
            orient = place.group(3)
            if orient not in ORIENT:
                raise ValueError(f"{path}: pin {name} has orientation {orient}")
            corners = [ORIENT[orient](int(layer.group(i)), int(layer.group(i + 1))) for i in (2, 4)]
            box = (origin[0] + min(c[0] for c in corners), origin[1] + min(c[1] for c in corners),
                   origin[0] + max(c[0] for c in corners), origin[1] + max(c[1] for c in corners))
            self.pins[name] = {"layer": layer.group(1), "origin": origin, "orient": orient, "box": box}
        if not self.pins:
            raise ValueError(f"{path}: no signal pin")

    @property
    def width(self):
        return self.die[2] - self.die[0]

    @property
    def height(self):
        return self.die[3] - self.die[1]

    def edge(self, name):
        llx, lly, urx, ury = self.die
        box = self.pins[name]["box"]
        distance = {
            "west": abs(box[0] - llx), "east": abs(urx - box[2]),
            "south": abs(box[1] - lly), "north": abs(ury - box[3]),
        }
        return min(distance, key=distance.get)

    def um(self, value):
        return value / self.dbu


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def compare(rev_a, rev_b):
    faults = []
    if rev_a.dbu != rev_b.dbu:
        return [f"units differ: {rev_a.dbu} and {rev_b.dbu} a micron"]

    # Outline
    wanted = WIDTH_RATIO * rev_a.width
    print(f"width   A {rev_a.um(rev_a.width):10.3f} um  B {rev_b.um(rev_b.width):10.3f} um  "
          f"0.93 A {rev_a.um(wanted):10.3f} um  grid {rev_a.um(rev_a.step):.3f} um")
    print(f"height  A {rev_a.um(rev_a.height):10.3f} um  B {rev_b.um(rev_b.height):10.3f} um")
    if abs(rev_b.width - wanted) > rev_a.step:
        faults.append(f"width of B is {rev_b.width / rev_a.width:.5f} of A, "
                      f"{rev_a.um(abs(rev_b.width - wanted)):.3f} um from 0.93")
    if rev_b.height != rev_a.height:
        faults.append("height changed")
    if rev_b.die[0] != rev_a.die[0] or rev_b.die[1] != rev_a.die[1]:
        faults.append("south-west corner moved")

    # Same pins on the same edges
    shift = rev_a.width - rev_b.width
    for name in sorted(set(rev_a.pins) ^ set(rev_b.pins)):
        faults.append(f"pin {name} only in {'A' if name in rev_a.pins else 'B'}")
    counts = {"north": 0, "south": 0, "west": 0, "east": 0}
    for name in sorted(set(rev_a.pins) & set(rev_b.pins)):
        edge = rev_a.edge(name)
        counts[edge] += 1
        pin_a, pin_b = rev_a.pins[name], rev_b.pins[name]
        if rev_b.edge(name) != edge:
            faults.append(f"pin {name} moved from the {edge} edge to the {rev_b.edge(name)} edge")
            continue
        expected = pin_a["origin"]
        if edge == "east":
            expected = (expected[0] - shift, expected[1])
        if pin_b["origin"] != expected or pin_b["layer"] != pin_a["layer"] \
                or pin_b["orient"] != pin_a["orient"]:
            faults.append(f"{edge} pin {name} at {fmt(rev_b, pin_b)}, expected "
                          f"({rev_b.um(expected[0]):.3f} {rev_b.um(expected[1]):.3f}) "
                          f"{pin_a['layer']} {pin_a['orient']}")

        # North and south pins stay west of the eastern strip
        if edge in ("north", "south"):
            for label, layout in (("A", rev_a), ("B", rev_b)):
                limit = layout.die[2] - EAST_STRIP * layout.width
                east_end = layout.pins[name]["box"][2]
                if east_end > limit:
                    faults.append(f"{edge} pin {name} in the eastern 7% of {label}, "
                                  f"{layout.um(east_end - limit):.3f} um inside")

    print("pins    " + "  ".join(f"{edge} {count}" for edge, count in counts.items())
          + f"  east shift {rev_a.um(shift):.3f} um")
    return faults


def fmt(layout, pin):
    return f"({layout.um(pin['origin'][0]):.3f} {layout.um(pin['origin'][1]):.3f}) " \
           f"{pin['layer']} {pin['orient']}"


def main():
    parser = argparse.ArgumentParser(description="Revision B outline and pin coordinates against revision A")
    parser.add_argument("rev_a", help="revision A DEF")
    parser.add_argument("rev_b", help="revision B DEF of the same level")
    args = parser.parse_args()

    try:
        rev_a = Layout(args.rev_a)
        rev_b = Layout(args.rev_b)
    except (OSError, ValueError) as error:
        print(f"revb_pins: {error}", file=sys.stderr)
        return 1

    faults = compare(rev_a, rev_b)
    for fault in faults[:20]:
        print(f"  {fault}")
    if len(faults) > 20:
        print(f"  and {len(faults) - 20} more")
    print(f"revb_pins: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
