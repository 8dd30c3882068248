#!/usr/bin/env python3
"""Copy of a netlist with one scan defect, to see the scan shift check fail"""

import argparse
import re
import sys

FLOP = re.compile(r"^[ \t]*SDF[HL]x\w+[ \t]+(\\\S+|\S+)[ \t]*\(.*?\);", re.MULTILINE | re.DOTALL)


def pin(statement, name):
    match = re.search(r"\." + name + r"\(([^()]*)\)", statement)
    if not match:
        raise SystemExit(f"break_chain: no pin {name} in {statement[:60]!r}")
    return match


def reconnect(statement, name, net):
    match = pin(statement, name)
    return statement[:match.start(1)] + net + statement[match.end(1):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["cut", "swap", "enable"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--flop", type=int, default=1000, help="index of the first flop, netlist order")
    parser.add_argument("--other", type=int, default=4000, help="index of the second flop for swap")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    flops = list(FLOP.finditer(text))
    first = flops[arguments.flop]
    edits = []

    if arguments.mode == "cut":
        # SI tied low: the link from the previous flop is gone
        edits.append((first, reconnect(first.group(0), "SI", "1'b0")))
        print(f"break_chain: SI of {first.group(1)} tied low")
    elif arguments.mode == "swap":
        second = flops[arguments.other]
        first_si = pin(first.group(0), "SI").group(1)
        second_si = pin(second.group(0), "SI").group(1)
        edits.append((first, reconnect(first.group(0), "SI", second_si)))
        edits.append((second, reconnect(second.group(0), "SI", first_si)))
        print(f"break_chain: SI of {first.group(1)} and {second.group(1)} swapped")
    else:
        # The chain is intact, but the flop captures D while shifting
        edits.append((first, reconnect(first.group(0), "SE", "1'b0")))
        print(f"break_chain: SE of {first.group(1)} tied low")

    for match, replacement in sorted(edits, key=lambda edit: -edit[0].start()):
        text = text[:match.start()] + replacement + text[match.end():]
    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
