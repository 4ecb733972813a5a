#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# revb_pins.py : revision B outline and pin coordinates against A
# ----------------------------------------------------------------------------

import argparse
import re
import sys

# Width of B at most 93/100 of A, north and south pins west of A's eastern 7/100
WIDTH_PERCENT = 93
STRIP_PERCENT = 7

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
            if re.search(r"\+\s*(POLYGON|VIA)\b", entry):
                raise ValueError(f"{path}: pin {name} has a polygon or via, which is not compared")
            ports = [self.port(path, name, part) for part in re.split(r"\+\s*PORT\b", entry)[1:] or [entry]]
            corners = [corner for port in ports for corner in port["boxes"]]
            box = (min(c[0] for c in corners), min(c[1] for c in corners),
                   max(c[2] for c in corners), max(c[3] for c in corners))
            self.pins[name] = {"ports": ports, "box": box}
        if not self.pins:
            raise ValueError(f"{path}: no signal pin")

    @staticmethod
    def port(path, name, text):
        shapes = re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+(?:SPACING|DESIGNRULEWIDTH)\s+\d+)?\s*"
                            r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", text)
        if not shapes or not place:
            raise ValueError(f"{path}: pin {name} has no placed shape")
        origin = (int(place.group(1)), int(place.group(2)))
        orient = place.group(3)
        if orient not in ORIENT:
            raise ValueError(f"{path}: pin {name} has orientation {orient}")
        boxes = []
        for layer, *numbers in shapes:
            corners = [ORIENT[orient](int(numbers[i]), int(numbers[i + 1])) for i in (0, 2)]
            boxes.append((origin[0] + min(c[0] for c in corners), origin[1] + min(c[1] for c in corners),
                          origin[0] + max(c[0] for c in corners), origin[1] + max(c[1] for c in corners)))
        return {"origin": origin, "orient": orient, "shapes": sorted(shapes), "boxes": boxes}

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
        return [("units", f"{rev_a.dbu} and {rev_b.dbu} a micron")]

    # Outline
    limit = WIDTH_PERCENT * rev_a.width
    print(f"width   A {rev_a.um(rev_a.width):10.3f} um  B {rev_b.um(rev_b.width):10.3f} um  "
          f"0.93 A {rev_a.um(limit / 100):10.3f} um  B/A {rev_b.width / rev_a.width:.5f}")
    print(f"height  A {rev_a.um(rev_a.height):10.3f} um  B {rev_b.um(rev_b.height):10.3f} um")
    if 100 * rev_b.width > limit:
        faults.append(("width", f"B is {rev_b.width / rev_a.width:.5f} of A, "
                                f"{rev_a.um(100 * rev_b.width - limit) / 100:.3f} um over 0.93 of A"))
    if rev_b.height != rev_a.height:
        faults.append(("height", f"B is {rev_b.um(rev_b.height):.3f} um high, A {rev_a.um(rev_a.height):.3f} um"))
    if rev_b.die[:2] != rev_a.die[:2]:
        faults.append(("corner", "the south-west corner of B moved"))

    # Same pins, the east ones moved with the edge
    shift = rev_a.width - rev_b.width
    for name in sorted(set(rev_a.pins) ^ set(rev_b.pins)):
        faults.append(("pins", f"{name} only in {'A' if name in rev_a.pins else 'B'}"))
    counts = {"north": 0, "south": 0, "west": 0, "east": 0}
    strip_start = 100 * rev_a.die[2] - STRIP_PERCENT * rev_a.width
    for name in sorted(set(rev_a.pins) & set(rev_b.pins)):
        edge = rev_a.edge(name)
        counts[edge] += 1
        ports_a, ports_b = rev_a.pins[name]["ports"], rev_b.pins[name]["ports"]
        expected = [dict(port, origin=(port["origin"][0] - (shift if edge == "east" else 0), port["origin"][1]))
                    for port in ports_a]
        if [(port["origin"], port["orient"], port["shapes"]) for port in ports_b] != \
                [(port["origin"], port["orient"], port["shapes"]) for port in expected]:
            faults.append((edge, f"{name} at {fmt(rev_b, ports_b)}, expected {fmt(rev_b, expected)}"))

        # North and south pins stay west of the eastern 7% of A's edges
        if edge in ("north", "south"):
            for label, layout in (("A", rev_a), ("B", rev_b)):
                east_end = 100 * layout.pins[name]["box"][2]
                if east_end > strip_start:
                    faults.append(("strip", f"{edge} pin {name} of {label} reaches "
                                            f"{layout.um(east_end - strip_start) / 100:.3f} um into "
                                            f"the eastern 7% of A"))

    print("pins    " + "  ".join(f"{edge} {count}" for edge, count in counts.items())
          + f"  east shift {rev_a.um(shift):.3f} um")
    return faults


def fmt(layout, ports):
    return ", ".join(f"({layout.um(port['origin'][0]):.3f} {layout.um(port['origin'][1]):.3f}) {port['orient']} "
                     + " ".join(f"{shape[0]} ({' '.join(shape[1:])})" for shape in port["shapes"])
                     for port in ports)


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
    for kind, text in faults[:20]:
        print(f"  {kind}: {text}")
    if len(faults) > 20:
        print(f"  and {len(faults) - 20} more")
    print(f"revb_pins: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
