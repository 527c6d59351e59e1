#!/usr/bin/env python3
"""SLVT share of standard cells."""

import argparse
import re
import sys

CELL = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<flavor>R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO_PREFIXES = ("fakeram7_", "stash_tile", "cluster_pll")
VERILOG_KEYWORDS = {
    "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
    "tri", "wand", "wor", "parameter", "localparam", "defparam", "genvar",
    "specify", "initial", "always", "function", "task", "integer", "real",
}


class ReadError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)


def verilog_tokens(text):
    token = re.compile(r"\\\S+|[A-Za-z_$][\w$]*|'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d[\w']*|\"[^\"]*\"|\S")
    return token.findall(text)


def read_verilog(path):
    """Instance counts by master for each module of a structural netlist."""
    with open(path, encoding="utf-8", errors="replace") as handle:
        tokens = verilog_tokens(strip_comments(handle.read()))
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        name = tokens[position + 1]
        counts = {}
        position += 2
        # Skip the header up to its closing semicolon
        depth = 0
        while position < len(tokens) and not (tokens[position] == ";" and depth == 0):
            depth += {"(": 1, ")": -1}.get(tokens[position], 0)
            position += 1
        position += 1
        statement = []
        while position < len(tokens) and tokens[position] != "endmodule":
            if tokens[position] != ";":
                statement.append(tokens[position])
                position += 1
                continue
            position += 1
            if not statement:
                continue
            head = statement[0]
            if head not in VERILOG_KEYWORDS and re.match(r"^[A-Za-z_\\]", head):
                if len(statement) < 3:
                    raise ReadError(f"{path}: cannot read the statement '{' '.join(statement[:6])}' in module {name}")
                counts[head] = counts.get(head, 0) + 1
            statement = []
        if position >= len(tokens):
            raise ReadError(f"{path}: module {name} has no endmodule")
        position += 1
        modules[name] = counts
    if not modules:
        raise ReadError(f"{path}: no module found")
    return modules


def read_def(path):
    """Instance counts by master in a DEF's COMPONENTS section."""
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, flags=re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.M | re.S)
    if not design or not section:
        raise ReadError(f"{path}: no DESIGN or COMPONENTS section")
    counts = {}
    entries = [entry for entry in section.group(2).split(";") if entry.strip()]
    for entry in entries:
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-":
            raise ReadError(f"{path}: cannot read the component '{entry.strip()[:80]}'")
        counts[fields[2]] = counts.get(fields[2], 0) + 1
    if len(entries) != int(section.group(1)):
        raise ReadError(f"{path}: COMPONENTS says {section.group(1)} but holds {len(entries)}")
    return {design.group(1): counts}


def read_design(path):
    if path.endswith(".def"):
        return read_def(path)
    if path.endswith(".v"):
        return read_verilog(path)
    raise ReadError(f"{path}: neither a .def nor a .v file")


def top_module(modules, wanted):
    if wanted:
        if wanted not in modules:
            raise ReadError(f"module {wanted} not found")
        return wanted
    used = {master for counts in modules.values() for master in counts}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ReadError(f"cannot tell the top module among {sorted(tops)}; give --top")
    return tops[0]


def add_counts(total, counts, times):
    for key, value in counts.items():
        total[key] = total.get(key, 0) + value * times


def leaf_counts(modules, name, blocks, times, total, trail):
    """Leaf masters under a module, hardened blocks expanded from their own views."""
    if name in trail:
        raise ReadError(f"module {name} instantiates itself")
    for master, count in modules[name].items():
        if master in blocks:
            block_modules, block_top = blocks[master]
            leaf_counts(block_modules, block_top, {}, times * count, total, [])
            add_counts(total, {f"block:{master}": count}, times)
        elif master in modules:
            if not modules[master]:
                raise ReadError(f"module {master} is empty in the netlist: give its view with --block {master}=FILE")
            leaf_counts(modules, master, blocks, times * count, total, trail + [name])
        else:
            add_counts(total, {master: count}, times)


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of a netlist or DEF.")
    parser.add_argument("design", help="structural Verilog (.v) or DEF (.def)")
    parser.add_argument("--top", help="top module of a hierarchical netlist")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=FILE",
                        help="count a hardened block's cells from its own netlist or DEF, once for each instance")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent (default 32)")
    args = parser.parse_args()

    try:
        print(f"slvt share: reading {args.design}")
        modules = read_design(args.design)
        top = top_module(modules, args.top)
        blocks = {}
        for item in args.block:
            if "=" not in item:
                raise ReadError(f"--block {item} is not MASTER=FILE")
            master, path = item.split("=", 1)
            print(f"slvt share: reading {path} for {master}")
            block_modules = read_design(path)
            blocks[master] = (block_modules, top_module(block_modules, master if master in block_modules else None))

        total = {}
        leaf_counts(modules, top, blocks, 1, total, [])
    except (OSError, ReadError, IndexError) as error:
        print(f"slvt share: ERROR {error}")
        return 2

    # Sort the leaves
    flavors = {"R": 0, "L": 0, "SL": 0}
    physical = 0
    macros = {}
    unknown = {}
    for master, count in total.items():
        if master.startswith("block:"):
            print(f"slvt share: {count} instances of {master[6:]} counted from its own view")
            continue
        match = CELL.match(master)
        if match and PHYSICAL.match(master):
            physical += count
        elif match:
            flavors[match.group("flavor")] += count
        elif master.startswith(MACRO_PREFIXES):
            macros[master] = macros.get(master, 0) + count
        else:
            unknown[master] = count

    if unknown:
        names = ", ".join(f"{name} ({count})" for name, count in sorted(unknown.items())[:10])
        print(f"slvt share: ERROR masters that are neither kit cells nor known macros: {names}")
        return 2
    cells = sum(flavors.values())
    if cells == 0:
        print("slvt share: ERROR no standard cells found")
        return 2

    print(f"slvt share: top {top}, {cells} standard cells, {physical} tap and fill cells left out, "
          f"{sum(macros.values())} macros left out")
    for flavor, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        print(f"slvt share: {name:4s} {flavors[flavor]:8d}  {100.0 * flavors[flavor] / cells:5.1f}%")
    share = 100.0 * flavors["SL"] / cells
    if share > args.limit:
        print(f"slvt share: FAIL {share:.2f}% SLVT is above the {args.limit:g}% limit")
        return 1
    print(f"slvt share: PASS {share:.2f}% SLVT, limit {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
