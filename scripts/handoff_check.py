#!/usr/bin/env python3
"""Hand-off consistency"""

import argparse
import hashlib
import json
import os
import re
import sys


def fail(message):
    print(f"handoff: ERROR {message}")
    sys.exit(2)


def digest(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def run_inputs(report_path):
    if not os.path.isfile(report_path):
        fail(f"{report_path} does not exist")
    with open(report_path) as stream:
        report = json.load(stream)
    inputs = report.get("inputs")
    if not inputs:
        fail(f"{report_path} lists no inputs")
    return report.get("verdict"), inputs


def lef_macro(path, name):
    with open(path) as stream:
        text = stream.read()
    match = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.S | re.M)
    if not match:
        fail(f"{path} holds no macro {name}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", body, re.M)
    if not size:
        fail(f"{path}: macro {name} has no SIZE")
    pins = set(re.findall(r"^\s*PIN (\S+)\s*$", body, re.M))
    return float(size.group(1)), float(size.group(2)), pins


def liberty_pins(path):
    with open(path) as stream:
        text = stream.read()
    pins = set()
    for bus, body in re.findall(r'bus\("?([^")]+)"?\)\s*\{(.*?)\n    \}', text, re.S):
        for bit in re.findall(r'pin\("?([^")]+)"?\)', body):
            pins.add(bit if "[" in bit else f"{bus}[{bit}]")
    for pin in re.findall(r'^    pin\("?([^")]+)"?\)', text, re.M):
        pins.add(pin)
    if not pins:
        fail(f"{path} holds no pin")
    return pins


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off items with what sign-off judged")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--tile-run", required=True, help="the tile's sign-off folder")
    parser.add_argument("--top-run", required=True, help="the top's sign-off folder")
    arguments = parser.parse_args()
    problems = 0

    # Files that each sign-off run read, against the hand-off copies
    pairs = [
        ("top", "build/stash_cluster/final/stash_cluster.gds", "stash_cluster/stash_cluster.gds"),
        ("top", "build/stash_tile/final/stash_tile.gds", "stash_tile/stash_tile.gds"),
        ("top", "build/stash_tile/views/stash_tile.lef", "stash_tile/stash_tile.lef"),
        ("top", "build/stash_tile/views/stash_tile_slow.lib", "stash_tile/stash_tile_slow.lib"),
        ("top", "build/stash_tile/views/stash_tile_typical.lib", "stash_tile/stash_tile_typical.lib"),
        ("top", "build/stash_tile/views/stash_tile_fast.lib", "stash_tile/stash_tile_fast.lib"),
        ("tile", "build/stash_tile/final/stash_tile.gds", "stash_tile/stash_tile.gds"),
    ]
    runs = {
        "tile": run_inputs(os.path.join(arguments.tile_run, "report.json")),
        "top": run_inputs(os.path.join(arguments.top_run, "report.json")),
    }
    for level, (verdict, _) in runs.items():
        print(f"handoff: the {level}'s sign-off run ended {verdict}")
    for level, judged, copy in pairs:
        inputs = runs[level][1]
        if judged not in inputs:
            fail(f"the {level}'s sign-off run did not read {judged}")
        copied = digest(os.path.join(arguments.handoff, copy))
        same = copied == inputs[judged]
        problems += not same
        print(f"handoff: {'same' if same else 'DIFFERENT'} {copy} against {judged} of the {level}'s run ({copied[:12]})")

    # Tile views against the tile inside the assembled GDS
    import klayout.db as db
    layout = db.Layout()
    layout.read(os.path.join(arguments.handoff, "stash_cluster/stash_cluster.gds"))
    cell = layout.cell("stash_tile")
    if cell is None:
        fail("the assembled GDS holds no cell stash_tile")
    placed = sum(1 for _ in layout.top_cell().each_inst() if _.cell.name == "stash_tile")
    box = cell.dbbox()
    width, height, lef_pins = lef_macro(os.path.join(arguments.handoff, "stash_tile/stash_tile.lef"), "stash_tile")
    fits = abs(box.width() - width) < 0.001 and abs(box.height() - height) < 0.001
    problems += not fits
    print(f"handoff: {'same' if fits else 'DIFFERENT'} outline, LEF {width:.3f} x {height:.3f} um, "
          f"GDS cell {box.width():.3f} x {box.height():.3f} um, {placed} placed in the top")
    signal_pins = {pin for pin in lef_pins if pin not in ("VDD", "VSS")}
    for corner in ("slow", "typical", "fast"):
        pins = liberty_pins(os.path.join(arguments.handoff, f"stash_tile/stash_tile_{corner}.lib"))
        same = pins == signal_pins
        problems += not same
        print(f"handoff: {'same' if same else 'DIFFERENT'} pins, {len(signal_pins)} signal pins in the LEF, "
              f"{len(pins)} in the {corner} Liberty")
        if not same:
            print(f"handoff:   only in the LEF: {sorted(signal_pins - pins)[:5]}, only in Liberty: {sorted(pins - signal_pins)[:5]}")

    if problems:
        print(f"handoff: FAIL {problems} differences")
        sys.exit(1)
    print("handoff: PASS every item is the one that sign-off judged")


if __name__ == "__main__":
    main()
