#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_record.py : manifest and README of one revision's views
# ----------------------------------------------------------------------------

import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys
import textwrap

MAKE_FILES = ["Makefile", "handoff.mk", "tools/tools.mk"]
CHECKSUMS = {}


def sha256(path):
    real = os.path.realpath(path)
    if real not in CHECKSUMS:
        digest = hashlib.sha256()
        with open(real, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        CHECKSUMS[real] = digest.hexdigest()
    return CHECKSUMS[real]


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout


# A simple table whose last column wraps onto continuation lines
def rst_table(headers, rows, last_width=56):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(cell) for cell in column) for column in zip(headers, *rows)]
    widths[-1] = min(widths[-1], max(last_width, len(headers[-1])))
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(f"{cell:{width}}" for cell, width in zip(cells, widths)).rstrip()

    lines = [rule, line(headers), rule]
    for row in rows:
        wrapped = textwrap.wrap(row[-1], widths[-1]) or [""]
        lines.append(line(row[:-1] + wrapped[:1]))
        lines += [line([""] * (len(row) - 1) + [more]) for more in wrapped[1:]]
    return "\n".join(lines + [rule])


def paragraph(text):
    return textwrap.fill(text, 79) + "\n"


def bullet(text):
    return textwrap.fill(text, 79, initial_indent="- ", subsequent_indent="  ")


def lef_summary(path, level):
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"MACRO\s+" + re.escape(level) + r"\b.*?SIZE\s+(\S+)\s+BY\s+(\S+)", text, re.S)
    pins = re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M)
    supplies = [name for name, body in pins if re.search(r"USE\s+(POWER|GROUND)", body)]
    outline = f"{float(size.group(1)):.3f} x {float(size.group(2)):.3f}" if size else "unknown"
    return outline, len(pins) - len(supplies), " ".join(supplies)


def liberty_conditions(path):
    with open(path) as handle:
        head = handle.read(4000)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", head)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", head)
    return (f"{float(voltage.group(1)):.2f}" if voltage else "unknown",
            f"{float(temperature.group(1)):g}" if temperature else "unknown")


# ----------------------------------------------------------------------------
# README
# ----------------------------------------------------------------------------

def readme(args, stages, commit, changes, made):
    top, partition = args.top, args.partition
    title = f"Conegliano-BRX hand-off views, revision {args.revision}"
    if args.eco:
        title += f", {args.eco.upper().replace('ECO', 'ECO ')}"
    text = ["=" * len(title), title, "=" * len(title), ""]

    text += ["1 Design", "========", ""]
    text += [paragraph(
        f"{top} is the eight-port upstream coherent burst receiver of the OLT, in ASAP7 at 1.0 GHz. "
        f"Its top level places eight copies of the hardened partition {partition}. This folder holds "
        f"the views of both levels, each made from one layout: {top} for the chip, and {partition} "
        f"as the macro inside {top}, which a flat analysis of the top needs.")]
    if args.revision == "B":
        text += [paragraph(
            "Revision B has the netlists of revision A in an outline 7% narrower. Its north, south "
            "and west pins keep revision A's coordinates, and its east pins move with the east edge.")]
    if args.eco == "eco1":
        text += [paragraph(
            f"These are the views after {args.eco.upper().replace('ECO', 'ECO ')}, a metal-only change of "
            f"the top on release 1.3, in which a burst that fails its preamble test is sent as its header "
            f"alone. The top's cells and places are those of release 1.3; spare cells take the change. "
            f"The partition is release 1.3's.")]
    elif args.eco == "eco2":
        text += [paragraph(
            "These are the views after ECO 2, a metal-only change of the partition on release 1.3, in "
            "which a soft bit saturates at -7 as at +7. The partition's cells and places are those of "
            "release 1.3; spare cells take the change. The top is release 1.4's, with ECO 1, and its "
            "own layout is unchanged.")]
    elif args.eco:
        raise ValueError(f"no description of {args.eco}")
    text += [paragraph("The levels are listed below with the layout stage that their views come from.")]
    rows = []
    for level in (top, partition):
        outline, signals, supplies = lef_summary(os.path.join(args.folder, level, level + ".lef"), level)
        rows.append([level, outline, signals, supplies, stages[level]])
    text += [rst_table(["Level", "Outline (um)", "Signal pins", "Supply pins", "Stage"], rows), ""]
    state = "with local changes to " + ", ".join(changes) if changes else "without local changes"
    text += [paragraph(
        f"The views were made on {made} from commit {commit[:12]}, {state}. MANIFEST.tsv lists the "
        f"sources of every view with their SHA-256 checksums.")]

    text += ["2 Views", "=======", ""]
    text += [paragraph("Each level has a folder of its own, which holds the files below (LEVEL stands "
                       "for the level's name).")]
    rows = [
        ["LEVEL.gds", "layout", "The final DEF streamed by KLayout with the kit's cell layouts and, at "
         "the top, the partition's GDS. The SRAMs have no layout, so their cells are empty."],
        ["LEVEL.lef", "abstract", "write_abstract_lef on the last stage's database, with the occupied "
         "layers bloated into obstructions."],
        ["LEVEL_CORNER.lib", "timing model", "write_timing_model on the last stage's database, in one "
         "session for each corner (section 3)."],
        ["LEVEL_CORNER.spef", "parasitics", "Extraction with the kit's rules (section 3)."],
        ["LEVEL.v", "netlist", "write_verilog of the last stage's database."],
        ["LEVEL_func.sdc", "constraints", "The project's functional-mode constraints, unchanged."],
        ["LEVEL_shift.sdc", "constraints", "The project's scan shift constraints, unchanged."],
        ["LEVEL_pins.csv", "pin plan", "pin_plan.py on the final DEF (section 4)."],
    ]
    text += [rst_table(["File", "Contents", "Made by"], rows), ""]

    text += ["3 Corners and timing models", "===========================", ""]
    text += [paragraph("The corners are those of the kit's cell libraries, with the conditions below.")]
    rows = []
    for corner, kit in (("slow", "SS"), ("typical", "TT"), ("fast", "FF")):
        voltage, temperature = liberty_conditions(os.path.join(args.folder, top, f"{top}_{corner}.lib"))
        rows.append([corner, kit, voltage, temperature])
    text += [rst_table(["Corner", "Cell libraries", "Voltage (V)", "Temperature (C)"], rows), ""]
    text += [paragraph("The SRAMs have a typical view only, which the partition's constraints derate at "
                       "every corner.")]
    text += [paragraph(
        "Each timing model is written in a session that loads a single corner, because with several "
        "corners loaded every model takes the slow clock-to-output. The SDC is the functional one "
        "without its set_driving_cell lines, since the model would otherwise count the input driver "
        "into every arc. The partition's SDC also leaves out the case analysis and the false paths, so "
        "that the top can time its scan chains through the partition in shift mode. The top's SDC "
        "keeps them, so its model covers functional mode (scan_en and scan_mode at 0). The top's "
        "session times each partition by the partition's model of the same corner.")]
    text += [paragraph(
        "Exceptions with -to or -through, such as the false paths to the scan outputs and the bounds "
        "between clk and ring_clk, do not pass into the top's model, which can be tighter than the "
        "layout on those paths.")]
    text += [paragraph("The kit has one set of extraction rules (rcx_patterns.rules) for a single process "
                       "corner, so the SPEF of every corner holds the same parasitics:")]
    text += [bullet(f"{top}_CORNER.spef is a copy of the extraction that the last layout stage "
                    f"({stages[top]}) wrote of its final database, and the three files are identical."),
             bullet(f"{partition}_CORNER.spef is the extraction made with the same rules in the "
                    f"session that wrote the corner's timing model, so the three files hold the same "
                    f"parasitics up to rounding."), ""]
    text += [paragraph(
        "The constraints source the port-budget helper of the sign-off installation "
        "(/opt/signoff/sdc.tcl), which sets each budget against the layout's mean clock arrival, so a "
        "tool that reads them needs that helper.")]

    text += ["4 Pin plan", "==========", ""]
    text += [paragraph(
        "LEVEL_pins.csv lists every pin shape of the final DEF, one a line, in order along the north, "
        "east, south and west edges, and then the supply straps inside the outline. Its columns are "
        "given below.")]
    rows = [
        ["pin", "port name, a bus bit as name[index]"],
        ["direction", "input, output or inout"],
        ["layer", "metal layer of the shape"],
        ["edge", "north, east, south or west, or inside for a supply strap"],
        ["x_um, y_um", "centre of the shape from the south-west corner of the outline"],
        ["width_um, height_um", "size of the shape"],
    ]
    text += [rst_table(["Column", "Meaning"], rows), ""]

    text += ["5 Consistency check", "===================", ""]
    text += [paragraph("views_check.log is the report of check_views.py on this folder. The check "
                       "passes when, for each level:")]
    text += [bullet("the LEF holds one macro and the GDS one top cell, both named after the level;"),
             bullet("every master that the netlist places is a cell of the GDS (standard cells, SRAMs "
                    "and, at the top, the partition);"),
             bullet("the LEF, each timing model and the netlist have the same pins with the same "
                    "directions, every bus has the same bits and range in the timing models as in the "
                    "netlist, and the supply pins of the timing models are those of the LEF;"),
             bullet(f"every copy of {partition} in the netlist of {top} connects the partition's ports "
                    f"at their widths and leaves no input open.")]
    return "\n".join(text)


# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Manifest and README of one revision's views")
    parser.add_argument("folder", help="hand-off folder of the revision")
    parser.add_argument("--revision", required=True, choices=["A", "B"])
    parser.add_argument("--eco", help="name of the ECO whose views these are, eco1 or eco2")
    parser.add_argument("--sources", required=True, help="folder of the views' source lists")
    parser.add_argument("--stage", action="append", default=[], metavar="LEVEL=STAGE")
    parser.add_argument("--top", default="brx")
    parser.add_argument("--partition", default="brx_port")
    args = parser.parse_args()

    stages = dict(item.split("=", 1) for item in args.stage)
    levels = [args.top, args.partition]
    try:
        views = []
        for level in levels:
            for name in sorted(os.listdir(os.path.join(args.folder, level))):
                view = f"{level}/{name}"
                with open(os.path.join(args.sources, view + ".from")) as handle:
                    sources = handle.read().split()
                if not sources:
                    raise ValueError(f"no sources recorded for {view}")
                views.append((view, sources))
        missing = [level for level in levels if level not in stages]
        if missing:
            raise ValueError(f"no layout stage given for {' '.join(missing)}")

        commit = git("rev-parse", "HEAD").strip()
        tracked = sorted({source for _, sources in views for source in sources
                          if not os.path.isabs(source)} | set(MAKE_FILES))
        changes = sorted({line[3:] for line in git("status", "--porcelain", "--", *tracked).splitlines()})
        made = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")

        rows = []
        for view, sources in views:
            view_sum = sha256(os.path.join(args.folder, view))
            rows += [f"{view}\t{view_sum}\t{source}\t{sha256(source)}" for source in sources]
    except (OSError, ValueError, RuntimeError) as error:
        print(f"handoff_record: {error}", file=sys.stderr)
        return 1

    with open(os.path.join(args.folder, "MANIFEST.tsv"), "w") as handle:
        handle.write(f"# revision\t{args.revision}\n")
        handle.write(f"# commit\t{commit}\n")
        handle.write(f"# local changes\t{' '.join(changes) if changes else 'none'}\n")
        for level in levels:
            handle.write(f"# layout stage\t{level}\t{stages[level]}\n")
        handle.write(f"# made\t{made}\n")
        handle.write("view\tview_sha256\tsource\tsource_sha256\n")
        handle.write("\n".join(rows) + "\n")
    with open(os.path.join(args.folder, "README.rst"), "w") as handle:
        handle.write(readme(args, stages, commit, changes, made) + "\n")
    print(f"handoff_record: {len(views)} views of revision {args.revision}, {len(rows)} sources")
    return 0


if __name__ == "__main__":
    sys.exit(main())
