#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutant_proof.py : prove a unit equal or unequal to one mutant
# ----------------------------------------------------------------------------
"""Copy a unit's RTL, once for a model's gold and once, with a mutant, for its
gate side, and check the model's assertions. A miter's SBY run (mode bmc)
checks the first steps and writes the model, and ABC folds each clock period
into one step and proves the rest. A model in mode prove is judged by SBY
alone. An expectation that holds needs every proof to pass, one that fails a
counterexample, and one that stays unproved an induction that does not close
without one. A time-out, an error or a patch that does not apply exactly
fails."""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

# Concurrent assertions of the RTL, which the miter leaves out as the mutant
# draw does
ASSERTION = re.compile(r"^\s*(\w+\s*:\s*)?assert\s+property\s*\(.*?\);", re.S | re.M)


def sby_files(sby):
    files = []
    in_files = False
    for line in sby.read_text().splitlines():
        text = line.strip()
        if text.startswith("["):
            in_files = text == "[files]"
            continue
        if in_files and text and not text.startswith("#"):
            files.append(text.split()[0])
    return files


def abc(work, commands, seconds):
    result = subprocess.run(["timeout", str(seconds), "yosys-abc", "-c", commands],
                            cwd=work, capture_output=True, text=True)
    return result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("sby", type=pathlib.Path)
    parser.add_argument("task")
    parser.add_argument("patch", type=pathlib.Path)
    parser.add_argument("expect", choices=["holds", "fails", "unproved"])
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--seconds", type=int, default=1800)
    args = parser.parse_args()

    root = pathlib.Path.cwd()
    work = args.out.resolve() / args.name
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    start = time.time()

    # Sources, both copies of the unit and the miter beside the SBY file
    gate_files = []
    for entry in sby_files(args.sby):
        side, _, rest = entry.partition("/")
        target = work / entry
        target.parent.mkdir(parents=True, exist_ok=True)
        if side in ("gold", "gate"):
            text = ASSERTION.sub("", (root / rest).read_text())
            target.write_text(text)
            if side == "gate":
                gate_files.append(target)
        elif (root / entry).exists():
            shutil.copy(root / entry, target)
        else:
            shutil.copy(args.sby.parent / entry, target)
    shutil.copy(args.sby, work / "proof.sby")

    def verdict(found, detail):
        seconds = time.time() - start
        if found == args.expect or (args.expect == "unproved" and found in ("fails", "open")):
            print(f"{args.name:22s} PASS  {detail}, {seconds:.0f} s")
            return 0
        wanted = {"holds": "to hold", "fails": "to fail", "unproved": "to stay unproved"}[args.expect]
        print(f"{args.name:22s} FAIL  expected {wanted}, {detail}, {seconds:.0f} s, see {work}")
        return 1

    # The mutant must apply without fuzz to a file that the proof reads: the
    # gate side of a miter, or else the only copy
    if str(args.patch) != "-":
        target = work / "gate" if gate_files else work
        patched = subprocess.run(["patch", "-p1", "--batch", "--fuzz=0", "--no-backup-if-mismatch",
                                  "-d", str(target), "-i", str(root / args.patch)],
                                 capture_output=True, text=True)
        (work / "patch.log").write_text(patched.stdout + patched.stderr)
        if patched.returncode != 0 or "patching file" not in patched.stdout:
            return verdict("none", f"the mutant {args.patch} does not apply")

    # The mutated copy's modules get names of their own
    names = []
    for path in gate_files:
        names += re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M)
    for path in gate_files:
        text = path.read_text()
        for name in names:
            text = re.sub(rf"\b{name}\b", f"{name}_mutant", text)
        path.write_text(text)

    # First steps, and the model
    task = [] if args.task == "-" else [args.task]
    with open(work / "sby.log", "w") as log:
        subprocess.run(["timeout", str(args.seconds), "sby", "-f", "proof.sby"] + task,
                       cwd=work, stdout=log, stderr=subprocess.STDOUT)
    job = work / ("proof" + (f"_{args.task}" if task else ""))
    status_file = job / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    proving = re.search(r"^mode\s+prove", args.sby.read_text(), re.M)
    if status == "FAIL":
        return verdict("fails", "counterexample" + ("" if proving else " in the first steps"))
    if proving and status == "UNKNOWN":
        return verdict("open", "the induction did not close")
    if status != "PASS":
        return verdict("none", f"SBY ended {status}")
    if proving:
        return verdict("holds", "proved")

    # The rest, on the model folded to one step a clock period
    seconds = max(60, args.seconds - int(time.time() - start))
    model = job / "model" / "design_aiger.aig"
    # Folding starts after the steps that the ternary simulation needs to
    # settle, which the first run must have covered. The verbose fold prints
    # them, and is run apart since it can stop on an internal check later.
    folding = abc(work, f"read_aiger {model}; fold; strash; phase -F 2 -v", 600)
    lead = re.search(r"Lead =\s*(\d+)\.\s*Loop =\s*2\.", folding)
    depth = re.search(r"^depth\s+(\d+)", args.sby.read_text(), re.M)
    (work / "fold.log").write_text(lead.group(0) + "\n" if lead else folding[-2000:])
    if not lead or not depth or int(lead.group(1)) >= int(depth.group(1)):
        return verdict("none", "the clock period was not folded after the steps checked first")

    text = abc(work, f"read_aiger {model}; fold; strash; phase -F 2; strash; scleanup; "
                     f"dprove -T {seconds}", seconds + 60)
    (work / "abc.log").write_text(text)
    if "Networks are equivalent" in text:
        return verdict("holds", "proved")
    if re.search(r"Networks are not equivalent|NOT EQUIVALENT", text, re.I):
        return verdict("fails", "counterexample")
    return verdict("none", "the proof ended undecided")


if __name__ == "__main__":
    sys.exit(main())
