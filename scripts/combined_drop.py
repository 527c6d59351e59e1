#!/usr/bin/env python3
"""Combined supply drop of both levels"""

import argparse
import csv
import json
import os
import re
import sys

TILE_NAME = re.compile(r"(^|[./])u_tile(\d+)$")


def fail(message):
    print(f"combined drop: ERROR {message}")
    sys.exit(2)


def tile_drops(report_path):
    if not os.path.isfile(report_path):
        fail(f"{report_path} does not exist")
    with open(report_path) as stream:
        try:
            report = json.load(stream)
        except json.JSONDecodeError as error:
            fail(f"{report_path} is not JSON: {error}")
    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"{report_path} holds no ir check")
    if check.get("status") != "pass":
        fail(f"the tile's ir check has status {check.get('status')}")
    drops = {}
    for item in check.get("items", []):
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        if not match:
            continue
        figure = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if not figure:
            fail(f"unparsed tile ir item {item.get('name')}: {item.get('text')}")
        drops[match.group(1)] = float(figure.group(1))
    return drops


def top_drops_at_tiles(path, net, supply, ground):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    worst = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None:
            fail(f"{path} is empty")
        columns = [name.strip().lower() for name in header]
        for needed in ("instance", "terminal", "voltage"):
            if needed not in columns:
                fail(f"{path} has no {needed} column in its header: {','.join(header)}")
        instance_at, terminal_at, voltage_at = (columns.index(name) for name in ("instance", "terminal", "voltage"))
        for number, row in enumerate(reader, 2):
            if not row:
                continue
            if len(row) != len(columns):
                fail(f"{path}:{number}: {len(row)} fields, {len(columns)} expected")
            match = TILE_NAME.search(row[instance_at].strip().replace("\\", ""))
            if not match or row[terminal_at].strip() != net:
                continue
            try:
                volts = float(row[voltage_at])
            except ValueError:
                fail(f"{path}:{number}: unparsed voltage '{row[voltage_at]}'")
            drop = volts if ground else supply - volts
            if drop < -1e-6 or drop > supply:
                fail(f"{path}:{number}: voltage {volts} V lies outside the rail")
            tile = int(match.group(2))
            worst[tile] = max(worst.get(tile, 0.0), drop)
    return worst


def main():
    parser = argparse.ArgumentParser(description="Worst tile's own drop plus the top's drop at that tile's supply pins, per rail")
    parser.add_argument("--tile-report", required=True, help="the tile's sign-off report.json")
    parser.add_argument("--top-ir", required=True, help="the top's sign-off ir folder")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--supply", type=float, default=0.7, help="volts")
    parser.add_argument("--limit-pct", type=float, default=2.5)
    arguments = parser.parse_args()

    own = tile_drops(arguments.tile_report)
    print(f"combined drop: tile's own drop from {arguments.tile_report}")
    failed = False
    for net, ground in (("VDD", False), ("VSS", True)):
        if net not in own:
            fail(f"the tile's report gives no drop for {net}")
        path = os.path.join(arguments.top_ir, f"{net}.voltage.csv")
        print(f"combined drop: reading {path}")
        at_tiles = top_drops_at_tiles(path, net, arguments.supply, ground)
        missing = [tile for tile in range(arguments.tiles) if tile not in at_tiles]
        if missing:
            fail(f"{path} holds no {net} point of tiles {missing}")
        tile = max(at_tiles, key=at_tiles.get)
        top_pct = 100.0 * at_tiles[tile] / arguments.supply
        total = own[net] + top_pct
        verdict = "PASS" if total <= arguments.limit_pct else "FAIL"
        failed |= verdict == "FAIL"
        print(f"combined drop: {verdict} {net}: tile {own[net]:.3f}% + top {top_pct:.3f}% at tile {tile}'s pins "
              f"({1000 * at_tiles[tile]:.2f} mV) = {total:.3f}% (at most {arguments.limit_pct}%)")
        for index in sorted(at_tiles):
            print(f"combined drop:   {net} tile {index}: top {1000 * at_tiles[index]:.2f} mV")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
