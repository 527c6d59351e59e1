#!/usr/bin/env python3
"""Idle window with the tiles kept awake, for testing the idle power script.

Writes a copy of the idle window's net SAIF in which every tile scope
carries the loaded window's activity, scaled to the idle window's length,
as if the root clock gates never closed and the traffic went on.
"""

import argparse
import re
import sys

NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
TILE = re.compile(r"^\(INSTANCE (g_tile\d\\\.)?u_tile\d$")


def duration(lines, path):
    for line in lines[:20]:
        match = re.match(r"^\(DURATION (\d+)\)$", line.strip())
        if match:
            return int(match.group(1))
    sys.exit(f"saif damage: no DURATION in {path}")


def main():
    parser = argparse.ArgumentParser(description="Give the tiles of an idle SAIF the loaded activity")
    parser.add_argument("idle")
    parser.add_argument("load")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.idle) as stream:
        idle = stream.read().splitlines()
    with open(arguments.load) as stream:
        load = stream.read().splitlines()
    if len(idle) != len(load):
        sys.exit("saif damage: the two SAIF files differ in length, so their nets do not pair up")
    scale = duration(idle, arguments.idle) / duration(load, arguments.load)

    depth = 0
    tile_depth = None
    changed = 0
    output = []
    for idle_line, load_line in zip(idle, load):
        text = idle_line.strip()
        if tile_depth is None and TILE.match(text):
            tile_depth = depth
        if text.startswith("("):
            depth += text.count("(") - text.count(")")
        elif text == ")":
            depth -= 1
        if tile_depth is not None and depth <= tile_depth:
            tile_depth = None
        if tile_depth is not None:
            idle_net, load_net = NET.match(text), NET.match(load_line.strip())
            if idle_net and load_net:
                if idle_net.group(1) != load_net.group(1):
                    sys.exit(f"saif damage: nets {idle_net.group(1)} and {load_net.group(1)} do not pair up")
                zero, one, unknown, toggles = (int(load_net.group(index)) * scale for index in range(2, 6))
                idle_line = f"({idle_net.group(1)} (T0 {round(zero)}) (T1 {round(one)}) (TX {round(unknown)}) (TC {round(toggles)}))"
                changed += 1
        output.append(idle_line)
    if changed == 0:
        sys.exit(f"saif damage: no tile scope found in {arguments.idle}")
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(output) + "\n")
    print(f"saif damage: {changed} tile nets given the loaded activity in {arguments.output}")


if __name__ == "__main__":
    main()
