#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_cases.py : ECO cases of the spare cell check
# ----------------------------------------------------------------------------

import pathlib

FOLDER = pathlib.Path(__file__).resolve().parent

# Lane 0 takes its NOR2 and BUFx8 into the next value of beat_reg[0], lane 1
# its NOR2 into beat_reg[1]. Each lane's NOR2 reads the QN of both registers.
LANE_NETS = (
    "    - u_packer.gen_lane\\[0\\].beat_q\\[0\\] ( u_packer.gen_lane\\[0\\].beat_reg\\[0\\] QN )"
    " ( spare_lane0_0_NOR2x1_0 A ) + USE SIGNAL ;\n"
    "    - u_packer.gen_lane\\[0\\].beat_q\\[1\\] ( u_packer.gen_lane\\[0\\].beat_reg\\[1\\] QN )"
    " ( spare_lane0_0_NOR2x1_0 B ) + USE SIGNAL ;\n"
    "    - eco1_lane0_idle ( spare_lane0_0_NOR2x1_0 Y ) ( spare_lane0_0_BUFx8_0 A ) + USE SIGNAL ;\n"
    "    - eco1_lane0_idle_buf ( spare_lane0_0_BUFx8_0 Y ) ( u_packer.gen_lane\\[0\\].beat_reg\\[0\\] D )"
    " + USE SIGNAL ;\n"
    "    - u_packer.gen_lane\\[1\\].beat_q\\[0\\] ( u_packer.gen_lane\\[1\\].beat_reg\\[0\\] QN )"
    " ( spare_lane1_0_NOR2x1_0 A ) + USE SIGNAL ;\n"
    "    - u_packer.gen_lane\\[1\\].beat_q\\[1\\] ( u_packer.gen_lane\\[1\\].beat_reg\\[1\\] QN )"
    " ( spare_lane1_0_NOR2x1_0 B ) + USE SIGNAL ;\n"
    "    - eco1_lane1_idle ( spare_lane1_0_NOR2x1_0 Y ) ( u_packer.gen_lane\\[1\\].beat_reg\\[1\\] D )"
    " + USE SIGNAL ;\n"
)

# Layouts: file, source, title, and the text replaced
LAYOUTS = {
    "eco_top.def": ("top.def", "three spares of lanes 0 and 1 taken off their ties into the lane logic", [
        ("( spare_lane0_0_DFFHQNx1_0 D ) ( spare_lane0_0_NOR2x1_0 A )\n      ( spare_lane0_0_NOR2x1_0 B ) + USE SIGNAL",
         "( spare_lane0_0_DFFHQNx1_0 D ) + USE SIGNAL"),
        ("( spare_lane0_0_tie_1 L ) ( spare_lane0_0_BUFx8_0 A ) + USE SIGNAL", "( spare_lane0_0_tie_1 L ) + USE SIGNAL"),
        ("( spare_lane1_0_DFFHQNx1_0 D ) ( spare_lane1_0_NOR2x1_0 A )\n      ( spare_lane1_0_NOR2x1_0 B ) + USE SIGNAL",
         "( spare_lane1_0_DFFHQNx1_0 D ) + USE SIGNAL"),
        ("NETS 12 ;", "NETS 19 ;"),
        ("END NETS", LANE_NETS + "END NETS"),
    ]),
    "eco_tied.def": ("eco_top.def", "input B of lane 1's used NOR2 back on its tie", [
        ("( spare_lane1_0_DFFHQNx1_0 D ) + USE SIGNAL",
         "( spare_lane1_0_DFFHQNx1_0 D ) ( spare_lane1_0_NOR2x1_0 B ) + USE SIGNAL"),
        (" ( u_packer.gen_lane\\[1\\].beat_reg\\[1\\] QN ) ( spare_lane1_0_NOR2x1_0 B )",
         " ( u_packer.gen_lane\\[1\\].beat_reg\\[1\\] QN )"),
    ]),
}

# Used lists in the layout stage's format, centres of the cells in um
USED = ("lane  group          cell                      kind       x_um      y_um  distance  net\n"
        "0     spare_lane0_0  spare_lane0_0_NOR2x1_0    NOR2x1   20.196    20.655      10.3  eco1_lane0_idle\n"
        "0     spare_lane0_0  spare_lane0_0_BUFx8_0     BUFx8    20.682    20.655      10.3  eco1_lane0_idle_buf\n"
        "1     spare_lane1_0  spare_lane1_0_NOR2x1_0    NOR2x1  120.204    20.655      10.0  eco1_lane1_idle\n")

LISTS = {
    "eco_used.txt": [],
    "eco_unlisted.txt": [
        ("1     spare_lane1_0  spare_lane1_0_NOR2x1_0    NOR2x1  120.204    20.655      10.0  eco1_lane1_idle\n", ""),
    ],
    "eco_kind.txt": [("spare_lane1_0_NOR2x1_0    NOR2x1 ", "spare_lane1_0_NOR2x1_0    NAND2x1")],
    "eco_net.txt": [("10.3  eco1_lane0_idle_buf", "10.3  eco1_lane0_idle")],
    "eco_absent.txt": [
        ("eco1_lane1_idle\n", "eco1_lane1_idle\n"
         "1     spare_lane1_0  spare_lane1_0_INVx1_0     INVx1   120.366    20.655      10.1  eco1_lane1_idle_n\n"),
    ],
    "eco_garbled.txt": [("10.0  eco1_lane1_idle\n", "10.0\n")],
}


def edit(text, edits, source):
    for old, new in edits:
        if text.count(old) != 1:
            raise SystemExit(f"eco_cases: '{old}' not found once in {source}")
        text = text.replace(old, new)
    return text


def main():
    for name, (source, title, edits) in LAYOUTS.items():
        lines = (FOLDER / source).read_text().splitlines(keepends=True)
        lines[1] = f"# {name} : {title}\n"
        (FOLDER / name).write_text(edit("".join(lines), edits, source))
        print(f"wrote {name}")

    for name, edits in LISTS.items():
        (FOLDER / name).write_text(edit(USED, edits, "the used list"))
        print(f"wrote {name}")


if __name__ == "__main__":
    main()
