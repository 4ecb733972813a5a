#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_cases.py : bad cases of the spare cell check
# ----------------------------------------------------------------------------

import pathlib

FOLDER = pathlib.Path(__file__).resolve().parent

# Each case is one edit of a good layout: file, title, and the text replaced
CASES = {
    "port_missing.def": ("port.def", "group spare_ctrl_1 left out", [
        ("COMPONENTS 17 ;", "COMPONENTS 12 ;"),
        ("    - spare_ctrl_1_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 27972 14040 ) N ;\n"
         "    - spare_ctrl_1_tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 28458 14310 ) FS ;\n"
         "    - spare_ctrl_1_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 28134 14040 ) N ;\n"
         "    - spare_ctrl_1_NAND2x1_0 NAND2x1_ASAP7_75t_R + PLACED ( 27972 14310 ) FS ;\n"
         "    - spare_ctrl_1_INVx1_0 INVx1_ASAP7_75t_R + PLACED ( 28296 14310 ) FS ;\n", ""),
        ("\n      ( spare_ctrl_1_DFFHQNx1_0 CLK ) + USE CLOCK ;", " + USE CLOCK ;"),
        ("NETS 9 ;", "NETS 7 ;"),
        ("    - spare_ctrl_1_low_0 ( spare_ctrl_1_tie_0 L ) ( spare_ctrl_1_DFFHQNx1_0 D ) ( spare_ctrl_1_NAND2x1_0 A )\n"
         "      ( spare_ctrl_1_NAND2x1_0 B ) + USE SIGNAL ;\n"
         "    - spare_ctrl_1_low_1 ( spare_ctrl_1_tie_1 L ) ( spare_ctrl_1_INVx1_0 A ) + USE SIGNAL ;\n", ""),
    ]),
    "port_untied.def": ("port.def", "input B of a spare NAND left open", [
        ("( spare_ctrl_0_NAND2x1_0 A )\n      ( spare_ctrl_0_NAND2x1_0 B ) + USE SIGNAL",
         "( spare_ctrl_0_NAND2x1_0 A ) + USE SIGNAL"),
    ]),
    "port_output.def": ("port.def", "a spare inverter drives a state register", [
        ("NETS 9 ;", "NETS 10 ;"),
        ("END NETS", "    - u_ctrl.next ( spare_ctrl_0_INVx1_0 Y ) ( u_ctrl.state_reg\\[1\\] D ) + USE SIGNAL ;\nEND NETS"),
    ]),
    "port_reach.def": ("port.def", "a register 30 um from the nearest group", [
        ("+ PLACED ( 30024 15120 ) N", "+ PLACED ( 55026 28080 ) N"),
    ]),
    "port_gated.def": ("port.def", "a spare register clocked behind the clock gate", [
        ("\n      ( spare_ctrl_1_DFFHQNx1_0 CLK ) + USE CLOCK ;", " + USE CLOCK ;"),
        ("( u_ctrl.gated_reg CLK ) + USE CLOCK", "( u_ctrl.gated_reg CLK ) ( spare_ctrl_1_DFFHQNx1_0 CLK ) + USE CLOCK"),
    ]),
    "port_clock.def": ("port.def", "a spare register clocked from a data net", [
        ("\n      ( spare_ctrl_1_DFFHQNx1_0 CLK ) + USE CLOCK ;", " + USE CLOCK ;"),
        ("( u_ctrl.next_state A ) + USE SIGNAL", "( u_ctrl.next_state A ) ( spare_ctrl_1_DFFHQNx1_0 CLK ) + USE SIGNAL"),
    ]),
    "port_root.def": ("port.def", "a spare register on the clock port's own net", [
        ("\n      ( spare_ctrl_1_DFFHQNx1_0 CLK ) + USE CLOCK ;", " + USE CLOCK ;"),
        ("( PIN clk ) ( clkbuf_0_clk A )", "( PIN clk ) ( clkbuf_0_clk A ) ( spare_ctrl_1_DFFHQNx1_0 CLK )"),
    ]),
    "port_placed.def": ("port.def", "both spare registers on the root net, as placed", [
        ("( u_ctrl.u_gate.u_icg CLK ) ( spare_ctrl_0_DFFHQNx1_0 CLK )\n      ( spare_ctrl_1_DFFHQNx1_0 CLK ) + USE CLOCK",
         "( u_ctrl.u_gate.u_icg CLK ) + USE CLOCK"),
        ("( PIN clk ) ( clkbuf_0_clk A )",
         "( PIN clk ) ( clkbuf_0_clk A ) ( spare_ctrl_0_DFFHQNx1_0 CLK ) ( spare_ctrl_1_DFFHQNx1_0 CLK )"),
    ]),
    "port_leaf.def": ("port.def", "a spare register alone behind a buffer of its own", [
        ("COMPONENTS 17 ;", "COMPONENTS 18 ;"),
        ("END COMPONENTS", "    - clkbuf_1_clk BUFx4_ASAP7_75t_R + PLACED ( 28026 15120 ) N ;\nEND COMPONENTS"),
        ("\n      ( spare_ctrl_1_DFFHQNx1_0 CLK ) + USE CLOCK ;", " ( clkbuf_1_clk A ) + USE CLOCK ;"),
        ("NETS 9 ;", "NETS 10 ;"),
        ("END NETS", "    - clknet_1_clk ( clkbuf_1_clk Y ) ( spare_ctrl_1_DFFHQNx1_0 CLK ) + USE CLOCK ;\nEND NETS"),
    ]),
    "port_scan.def": ("port.def", "a scan register in a group, its SE on scan_en", [
        ("spare_ctrl_0_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R", "spare_ctrl_0_DFFHQNx1_0 SDFHx1_ASAP7_75t_R"),
        ("( u_ctrl.u_gate.u_icg SE ) + USE SIGNAL", "( u_ctrl.u_gate.u_icg SE ) ( spare_ctrl_0_DFFHQNx1_0 SE ) + USE SIGNAL"),
    ]),
    "port_tie.def": ("port.def", "a tie net that also holds a gate of the function", [
        ("( spare_ctrl_1_tie_1 L ) ( spare_ctrl_1_INVx1_0 A )",
         "( spare_ctrl_1_tie_1 L ) ( spare_ctrl_1_INVx1_0 A ) ( u_ctrl.next_state B )"),
    ]),
    "port_fanout.def": ("port.def", "four inputs on one tie, the second tie idle", [
        ("( spare_ctrl_0_NAND2x1_0 B ) + USE SIGNAL", "( spare_ctrl_0_NAND2x1_0 B ) ( spare_ctrl_0_INVx1_0 A ) + USE SIGNAL"),
        ("NETS 9 ;", "NETS 8 ;"),
        ("    - spare_ctrl_0_low_1 ( spare_ctrl_0_tie_1 L ) ( spare_ctrl_0_INVx1_0 A ) + USE SIGNAL ;\n", ""),
    ]),
    "port_garbled.def": ("port.def", "a placement without its y", [
        ("+ PLACED ( 10314 5400 ) FS", "+ PLACED ( 10314 ) FS"),
    ]),
    "top_region.def": ("top.def", "lane 1's group 15 um east of its region", [
        ("spare_lane1_0_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 120042", "spare_lane1_0_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 135042"),
        ("spare_lane1_0_tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 120366", "spare_lane1_0_tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 135366"),
        ("spare_lane1_0_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 120204",
         "spare_lane1_0_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 135204"),
        ("spare_lane1_0_NOR2x1_0 NOR2x1_ASAP7_75t_R + PLACED ( 120042", "spare_lane1_0_NOR2x1_0 NOR2x1_ASAP7_75t_R + PLACED ( 135042"),
        ("spare_lane1_0_BUFx8_0 BUFx8_ASAP7_75t_R + PLACED ( 120366", "spare_lane1_0_BUFx8_0 BUFx8_ASAP7_75t_R + PLACED ( 135366"),
    ]),
    "top_domain.def": ("top.def", "the ring's spare register on a leaf of clk", [
        ("( u_ring.node_reg CLK ) ( spare_ring_0_DFFHQNx1_0 CLK )", "( u_ring.node_reg CLK )"),
        ("( spare_desc_0_DFFHQNx1_0 CLK ) + USE CLOCK", "( spare_desc_0_DFFHQNx1_0 CLK ) ( spare_ring_0_DFFHQNx1_0 CLK ) + USE CLOCK"),
    ]),
    "top_reach.def": ("top.def", "the ring's group 60 um west, 30 um from a lane group on clk", [
        ("spare_ring_0_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 149958", "spare_ring_0_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 89958"),
        ("spare_ring_0_tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 150282", "spare_ring_0_tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 90282"),
        ("spare_ring_0_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 150120",
         "spare_ring_0_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 90120"),
        ("spare_ring_0_NOR2x1_0 NOR2x1_ASAP7_75t_R + PLACED ( 149958", "spare_ring_0_NOR2x1_0 NOR2x1_ASAP7_75t_R + PLACED ( 89958"),
        ("spare_ring_0_BUFx8_0 BUFx8_ASAP7_75t_R + PLACED ( 150282", "spare_ring_0_BUFx8_0 BUFx8_ASAP7_75t_R + PLACED ( 90282"),
    ]),
}


def main():
    for name, (source, title, edits) in CASES.items():
        lines = (FOLDER / source).read_text().splitlines(keepends=True)
        lines[1] = f"# {name} : {title}\n"
        text = "".join(lines)
        for old, new in edits:
            if text.count(old) != 1:
                raise SystemExit(f"make_cases: '{old}' not found once in {source}")
            text = text.replace(old, new)
        (FOLDER / name).write_text(text)
        print(f"wrote {name}")


if __name__ == "__main__":
    main()
