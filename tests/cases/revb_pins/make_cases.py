#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_cases.py : bad cases of the revision B pin check
# ----------------------------------------------------------------------------

import pathlib

FOLDER = pathlib.Path(__file__).resolve().parent

# Each case is one edit of the good pair: file, title, and the text replaced
CASES = {
    "rev_b_north_moved.def": ("rev_b.def", "revision B, north pin moved one row step east", [
        ("+ PLACED ( 40000 20000 ) N", "+ PLACED ( 40054 20000 ) N"),
    ]),
    "rev_b_too_wide.def": ("rev_b.def", "revision B one database unit over 0.93 of A", [
        ("DIEAREA ( 0 0 ) ( 93000 20000 )", "DIEAREA ( 0 0 ) ( 93001 20000 )"),
        ("+ PLACED ( 93000 6000 ) N", "+ PLACED ( 93001 6000 ) N"),
        ("+ PLACED ( 93000 12000 ) N", "+ PLACED ( 93001 12000 ) N"),
        ("+ PLACED ( 93000 14000 ) N", "+ PLACED ( 93001 14000 ) N"),
        ("+ PLACED ( 93000 16000 ) N", "+ PLACED ( 93001 16000 ) N"),
        ("+ PLACED ( 93000 18000 ) N", "+ PLACED ( 93001 18000 ) N"),
    ]),
    "rev_b_east_unmoved.def": ("rev_b.def", "revision B, one east pin left where A has it", [
        ("+ PLACED ( 93000 6000 ) N", "+ PLACED ( 100000 6000 ) N"),
    ]),
    "rev_b_scan_moved.def": ("rev_b.def", "revision B, new scan input one M4 track north of A's", [
        ("+ PLACED ( 93000 16000 ) N", "+ PLACED ( 93000 16048 ) N"),
    ]),
    "rev_b_scan_missing.def": ("rev_b.def", "revision B without the new scan output", [
        ("PINS 10 ;", "PINS 9 ;"),
        ("    - scan_out[42] + NET scan_out[42] + DIRECTION OUTPUT + USE SIGNAL\n"
         "      + PORT\n"
         "        + LAYER M4 ( -36 -12 ) ( 36 12 )\n"
         "        + PLACED ( 93000 18000 ) N ;\n", ""),
    ]),
    "rev_a_strip.def": ("rev_a.def", "revision A, north pin in the eastern 7%", [
        ("+ PLACED ( 60000 20000 ) N", "+ PLACED ( 95000 20000 ) N"),
    ]),
    "rev_b_strip.def": ("rev_b.def", "revision B, north pin at the same place", [
        ("+ PLACED ( 60000 20000 ) N", "+ PLACED ( 95000 20000 ) N"),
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
