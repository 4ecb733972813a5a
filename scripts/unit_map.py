#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_map.py : cells of a level coloured by unit, with placement regions
# ----------------------------------------------------------------------------

import argparse
import re
import struct
import sys
import zlib

# Unit colours, first match wins
UNITS = [
    (r"^spare_", (40, 230, 255)),
    (r"^u_packer\.gen_lane", (230, 60, 60)),
    (r"^u_packer\.", (250, 160, 40)),
    (r"^u_grant\.gen_queue|^u_grant\.burst_", (60, 190, 80)),
    (r"^u_grant\.", (150, 220, 120)),
    (r"^u_ring_master\.", (170, 90, 220)),
    (r"^u_top_regs\.", (240, 220, 60)),
    (r"", (150, 150, 150)),
]
PORT_UNITS = [
    (r"^spare_", (40, 230, 255)),
    (r"^u_carrier\.", (230, 60, 60)),
    (r"^u_equalizer\.", (60, 190, 80)),
    (r"^u_ifest\.", (250, 160, 40)),
    (r"^u_shifter\.", (170, 90, 220)),
    (r"^u_frontend\.|^u_prebuf\.", (240, 220, 60)),
    (r"^u_burst_ctrl\.|^u_onu_state\.|^u_reg_stop\.", (150, 220, 120)),
    (r"", (150, 150, 150)),
]
PARTITION = (200, 220, 235)
BACKGROUND = (20, 20, 20)
REGION = (255, 255, 255)
USED = (255, 0, 255)
WIRE = (255, 255, 0)
SKIPPED = ("TAPCELL", "FILLER", "DECAP")


def read_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        text = open(lef).read()
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1\b", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_regions(path):
    boxes = []
    for line in open(path):
        found = re.findall(r"\{([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)\}", line)
        if not found:
            raise SystemExit(f"unit_map: no box in region line: {line.strip()}")
        boxes.extend(tuple(float(value) for value in box) for box in found)
    return boxes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3])
                    for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", choices=["brx", "brx_port"], default="brx")
    parser.add_argument("--regions", help="the top's placement regions, which the top needs")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--used", help="an ECO's list of the spare cells it used, marked in the picture")
    parser.add_argument("--nets", help="an ECO's list of changed nets, whose wires are drawn")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.level == "brx" and not args.regions:
        parser.error("the top's picture needs --regions")

    sizes = read_sizes(args.lef)
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    width = int(die[2] * args.scale) + 1
    height = int(die[3] * args.scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(x0, y0, x1, y1, colour):
        left, right = int(x0 * args.scale), min(width, int(x1 * args.scale) + 1)
        bottom, top = int(y0 * args.scale), min(height, int(y1 * args.scale) + 1)
        for y in range(max(0, bottom), top):
            row = (height - 1 - y) * width
            pixels[(row + left) * 3:(row + right) * 3] = bytes(colour) * (right - left)

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    drawn = 0
    patterns = [(re.compile(pattern), colour) for pattern, colour in (UNITS if args.level == "brx" else PORT_UNITS)]
    for match in re.finditer(r"- (\S+) (\S+)\s[^;]*?(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                             components):
        name, master = match.group(1).replace("\\", ""), match.group(2)
        if master.startswith(SKIPPED):
            continue
        if master not in sizes:
            raise SystemExit(f"unit_map: no LEF size for {master} ({name})")
        x, y = int(match.group(4)) / units, int(match.group(5)) / units
        cell_width, cell_height = sizes[master]
        if match.group(6) in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if match.group(3) == "FIXED" and cell_width > 20:
            colour = PARTITION
        else:
            colour = next(colour for pattern, colour in patterns if pattern.search(name))
        fill(x, y, x + cell_width, y + cell_height, colour)
        drawn += 1
    if drawn == 0:
        raise SystemExit("unit_map: no placed cell in the DEF")

    line = 1.0 / args.scale
    if args.nets:
        wanted = {name.strip().replace("\\", "") for name in open(args.nets) if name.strip()}
        nets = text[text.index("\nNETS"):text.index("END NETS")]
        wires = 0
        for block in nets.split(" ;\n"):
            found = re.search(r"^\s*- (\S+)", block, re.M)
            if not found or found.group(1).replace("\\", "") not in wanted:
                continue
            for segment in re.findall(r"(?:ROUTED|NEW)\s+\S+[^\n]*", block):
                # A patch's RECT holds offsets from the point before it
                segment = re.sub(r"RECT\s*\([^)]*\)", "", segment)
                points, last = [], None
                for x_text, y_text in re.findall(r"\(\s*(\S+)\s+(\S+)[^)]*\)", segment):
                    x = last[0] if x_text == "*" else int(x_text) / units
                    y = last[1] if y_text == "*" else int(y_text) / units
                    last = (x, y)
                    points.append(last)
                for (xa, ya), (xb, yb) in zip(points, points[1:]):
                    fill(min(xa, xb), min(ya, yb), max(xa, xb) + line, max(ya, yb) + line, WIRE)
                    wires += 1
        print(f"unit_map: {wires} wire segments of {len(wanted)} changed nets")
    if args.used:
        marked = 0
        placed = {match.group(1).replace("\\", ""): (int(match.group(4)) / units, int(match.group(5)) / units)
                  for match in re.finditer(r"- (\S+) (\S+)\s[^;]*?(PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                                           components)}
        for row in open(args.used).read().splitlines()[1:]:
            cell = row.split()[2]
            if cell not in placed:
                raise SystemExit(f"unit_map: used spare {cell} is not in the DEF")
            x, y = placed[cell]
            for ring in (3.0, 3.0 + 2 * line):
                fill(x - ring, y - ring, x + ring, y - ring + line, USED)
                fill(x - ring, y + ring, x + ring, y + ring + line, USED)
                fill(x - ring, y - ring, x - ring + line, y + ring, USED)
                fill(x + ring, y - ring, x + ring + line, y + ring, USED)
            marked += 1
        print(f"unit_map: {marked} used spares marked")
    for x0, y0, x1, y1 in read_regions(args.regions) if args.regions else []:
        fill(x0, y0, x1, y0 + line, REGION)
        fill(x0, y1 - line, x1, y1, REGION)
        fill(x0, y0, x0 + line, y1, REGION)
        fill(x1 - line, y0, x1, y1, REGION)

    write_png(args.out, width, height, pixels)
    print(f"unit_map: {drawn} cells, {args.out} ({width} x {height})")


if __name__ == "__main__":
    sys.exit(main())
