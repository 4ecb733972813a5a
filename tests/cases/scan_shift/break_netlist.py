#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# break_netlist.py : faulty copies of a top netlist for the shift check
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

INSTANCE = re.compile(r"^ ((SDFH|ICG)\S*) (\\\S+ |\S+) \((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def plain(name):
    return name.strip().lstrip("\\")


def replace_pin(text, match, pin, net):
    body = PIN.sub(lambda found: f".{pin}({net})" if found.group(1) == pin else found.group(0),
                   match.group(4))
    return text[:match.start(4)] + body + text[match.end(4):]


def main():
    parser = argparse.ArgumentParser(description="Writes moved_si.v, in which one scan flop takes the "
                                     "scan input of the flop before it, and test_enable.v, in which one "
                                     "clock gate has its functional enable as test enable")
    parser.add_argument("netlist", help="the top's final netlist")
    parser.add_argument("out_dir")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    flops = [match for match in INSTANCE.finditer(text) if match.group(2) == "SDFH"]
    gates = [match for match in INSTANCE.finditer(text) if match.group(2) == "ICG"]
    pins = {match.group(3): dict(PIN.findall(match.group(4))) for match in flops + gates}
    os.makedirs(args.out_dir, exist_ok=True)

    # Moved SI: the first flop whose SI comes straight from another flop
    by_output = {pins[match.group(3)]["QN"]: match for match in flops}
    for match in flops:
        before = by_output.get(pins[match.group(3)]["SI"])
        if before is not None:
            net = pins[before.group(3)]["SI"]
            with open(os.path.join(args.out_dir, "moved_si.v"), "w") as out:
                out.write(replace_pin(text, match, "SI", net))
            print(f"moved_si.v: SI of {plain(match.group(3))} moved to {plain(net)}, "
                  f"so {plain(before.group(3))} drops out")
            break
    else:
        print("break_netlist: no flop fed straight from another", file=sys.stderr)
        return 1

    # Lost test enable: the first clock gate
    if not gates:
        print("break_netlist: no clock gate", file=sys.stderr)
        return 1
    match = gates[0]
    net = pins[match.group(3)]["ENA"]
    with open(os.path.join(args.out_dir, "test_enable.v"), "w") as out:
        out.write(replace_pin(text, match, "SE", net))
    print(f"test_enable.v: SE of {plain(match.group(3))} joined to its ENA {plain(net)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
