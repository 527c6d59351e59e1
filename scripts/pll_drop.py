#!/usr/bin/env python3
"""PLL supply drop"""

import argparse
import csv
import glob
import os
import sys


def fail(message):
    print(f"pll drop: ERROR {message}")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description="Worst static drop of the PLL supply from a sign-off run's IR results")
    parser.add_argument("path", help="NET.voltage.csv, or the run's ir folder that holds it")
    parser.add_argument("--net", default="VDD_PLL")
    parser.add_argument("--supply", type=float, default=0.7, help="volts")
    parser.add_argument("--limit-pct", type=float, default=2.0)
    arguments = parser.parse_args()

    path = arguments.path
    if os.path.isdir(path):
        found = sorted(glob.glob(os.path.join(path, f"{arguments.net}.voltage.csv")))
        if not found:
            fail(f"no {arguments.net}.voltage.csv in {path}")
        path = found[0]
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    print(f"pll drop: reading {path}")

    points = []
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
                fail(f"{path}:{number}: {len(row)} fields, {len(columns)} expected: {','.join(row)}")
            try:
                volts = float(row[voltage_at])
            except ValueError:
                fail(f"{path}:{number}: unparsed voltage '{row[voltage_at]}'")
            if row[terminal_at].strip() == arguments.net:
                points.append((volts, row[instance_at].strip(), row[terminal_at].strip(), row))

    if not points:
        fail(f"{path} holds no {arguments.net} points")
    volts, instance, terminal, row = min(points)
    if not 0.0 < volts <= arguments.supply * 1.001:
        fail(f"lowest {arguments.net} voltage {volts} V lies outside 0 to {arguments.supply} V")
    drop_mv = (arguments.supply - volts) * 1e3
    drop_pct = 100.0 * (arguments.supply - volts) / arguments.supply
    print(f"pll drop: {len(points)} {arguments.net} points, lowest {volts:.6f} V at {instance}/{terminal} ({','.join(row)})")
    verdict = f"{arguments.net} drops {drop_mv:.2f} mV, {drop_pct:.3f}% of {arguments.supply} V"
    if drop_pct > arguments.limit_pct:
        print(f"pll drop: FAIL {verdict}, above the {arguments.limit_pct}% limit")
        return 1
    print(f"pll drop: PASS {verdict}, within the {arguments.limit_pct}% limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
