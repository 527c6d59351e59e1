#!/usr/bin/env python3
"""Slowed net in a SPEF copy, for testing the flat timing and skew scripts.

Writes a copy of a SPEF in which one net carries extra capacitance to
ground at its first node, so that its driver and every load behind it are
slower.
"""

import argparse
import re
import sys

UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3}


def main():
    parser = argparse.ArgumentParser(description="Add capacitance to one net of a SPEF")
    parser.add_argument("spef")
    parser.add_argument("output")
    parser.add_argument("net", help="net name as the SPEF's name map gives it")
    parser.add_argument("--add-pf", type=float, default=1.0)
    arguments = parser.parse_args()

    index = None
    scale = None
    state = "header"
    done = False
    with open(arguments.spef) as source, open(arguments.output, "w") as target:
        for line in source:
            if scale is None and line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * UNITS[unit.upper()]
            elif state == "header" and line.startswith("*NAME_MAP"):
                state = "names"
            elif state == "names" and line.startswith("*D_NET"):
                state = "nets"
            elif state == "names" and line.startswith("*"):
                key, _, name = line.rstrip("\n").partition(" ")
                if name.replace("\\", "") == arguments.net:
                    index = key
            if state == "nets" and not done:
                fields = line.split()
                if line.startswith("*D_NET"):
                    inside = fields[1] in (index, arguments.net)
                    if inside:
                        added = arguments.add_pf / scale
                        line = f"*D_NET {fields[1]} {float(fields[2]) + added:g}\n"
                elif inside and len(fields) == 3 and re.match(r"\d+$", fields[0]):
                    line = f"{fields[0]} {fields[1]} {float(fields[2]) + added:g}\n"
                    done = True
            target.write(line)
    if scale is None:
        sys.exit(f"spef damage: {arguments.spef} has no C_UNIT line")
    if not done:
        sys.exit(f"spef damage: no ground capacitance of net {arguments.net} found in {arguments.spef}")
    print(f"spef damage: {arguments.add_pf} pF added to net {arguments.net} in {arguments.output}")


if __name__ == "__main__":
    main()
