#!/usr/bin/env python3
"""Scan chain tracer."""

import argparse
import json
import re
import sys

DIRECTION = re.compile(r"(?:^|[;(,])\s*(input|output|inout)\b", re.M)
RANGE = re.compile(r"\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]")
TOKEN = re.compile(r"\\\S+|[A-Za-z_$][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
FLAVOR = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<flavor>R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_CELL = re.compile(r"^(BUF|HB\d|CKBUF|INV|CKINV|AO22)")
TILE_INSTANCE = re.compile(r"(^|\.)u_tile(\d+)$")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"}


class TraceError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)


def port_directions(path):
    """Port name to (direction, msb, lsb) for each module of a Verilog file."""
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = strip_comments(handle.read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S):
        name, body = match.group(1), match.group(2)
        ports = {}
        starts = [found.start(1) for found in DIRECTION.finditer(body)]
        for index, start in enumerate(starts):
            end = starts[index + 1] if index + 1 < len(starts) else len(body)
            chunk = body[start:end]
            stop = chunk.find(";")
            if stop >= 0:
                chunk = chunk[:stop]
            direction = chunk.split()[0]
            chunk = chunk[len(direction):]
            msb = lsb = None
            bounds = RANGE.search(chunk)
            if bounds:
                msb, lsb = int(bounds.group(1)), int(bounds.group(2))
                chunk = chunk[bounds.end():]
            for word in re.findall(r"\\\S+|[A-Za-z_]\w*", chunk.replace(")", " ")):
                if word in {"wire", "reg", "logic", "signed", "unsigned", "var"}:
                    continue
                ports[word] = (direction, msb, lsb)
        modules[name] = ports
    return modules


def bit_names(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Netlist:
    """One flat module: instances, their pins by bit, and every net's driver and loads."""

    def __init__(self, path, top, library):
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = strip_comments(handle.read())
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, flags=re.S)
        if not match:
            raise TraceError(f"no module {top} in {path}")
        self.path = path
        self.top = top
        self.library = library
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.alias = {}
        self.read(TOKEN.findall(match.group(1)))
        self.connect()

    def read(self, tokens):
        position = 0
        # Skip the port list
        depth = 0
        while position < len(tokens):
            token = tokens[position]
            position += 1
            depth += {"(": 1, ")": -1}.get(token, 0)
            if token == ";" and depth == 0:
                break
        count = len(tokens)
        while position < count:
            token = tokens[position]
            if token in DECLARATIONS:
                position = self.read_declaration(tokens, position)
            elif token == "assign":
                position = self.read_assign(tokens, position)
            elif token == ";":
                position += 1
            else:
                position = self.read_instance(tokens, position)

    def read_declaration(self, tokens, position):
        kind = tokens[position]
        position += 1
        msb = lsb = None
        if tokens[position] == "[":
            msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
            if tokens[position + 2] != ":" or tokens[position + 4] != "]":
                raise TraceError(f"unparsed range near {' '.join(tokens[position:position + 6])}")
            position += 5
        while tokens[position] != ";":
            name = tokens[position]
            if name != ",":
                self.ranges[name] = (msb, lsb)
                if kind in ("input", "output", "inout"):
                    self.ports[name] = (kind, msb, lsb)
            position += 1
        return position + 1

    def read_assign(self, tokens, position):
        end = tokens.index(";", position)
        statement = tokens[position + 1:end]
        split = statement.index("=")
        left = self.expression(statement[:split])
        right = self.expression(statement[split + 1:])
        if len(left) != len(right):
            raise TraceError(f"assign of {len(right)} bits to {len(left)}: {' '.join(statement)}")
        for target, source in zip(left, right):
            self.alias.setdefault(target, source)
        return end + 1

    def read_instance(self, tokens, position):
        master = tokens[position]
        name = tokens[position + 1]
        if tokens[position + 2] != "(":
            raise TraceError(f"unparsed statement: {' '.join(tokens[position:position + 8])}")
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise TraceError(f"positional connection in {name}")
            pin = tokens[position + 1]
            if tokens[position + 2] != "(":
                raise TraceError(f"unparsed pin {pin} of {name}")
            depth = 1
            end = position + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                end += 1
            pins[pin] = self.expression(tokens[position + 3:end - 1])
            position = end
        if tokens[position + 1] != ";":
            raise TraceError(f"unparsed end of instance {name}")
        self.instances[name] = (master, pins)
        return position + 2

    def expression(self, tokens):
        """Bits of a connection, most significant first; None for a constant bit."""
        bits = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("{", "}", ","):
                position += 1
                continue
            if "'" in token:
                width = int(token.split("'")[0])
                bits.extend([None] * width)
                position += 1
                continue
            if position + 1 < len(tokens) and tokens[position + 1] == "[":
                first = int(tokens[position + 2])
                if tokens[position + 3] == ":":
                    last = int(tokens[position + 4])
                    bits.extend(bit_names(token, first, last))
                    position += 6
                else:
                    bits.append(f"{token}[{first}]")
                    position += 4
                continue
            msb, lsb = self.ranges.get(token, (None, None))
            bits.extend(bit_names(token, msb, lsb))
            position += 1
        return bits

    def canonical(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def master_ports(self, master):
        ports = self.library.get(master)
        if ports is None:
            flavor = FLAVOR.match(master)
            if flavor:
                ports = self.library.get(f"{flavor.group('base')}_ASAP7_75t_R")
        if ports is None:
            raise TraceError(f"no model gives the pins of {master}")
        return ports

    def connect(self):
        """Driver and loads of each net bit, by (instance, pin bit)."""
        self.driver = {}
        self.loads = {}
        self.pin_net = {}
        for name, (direction, msb, lsb) in self.ports.items():
            for bit in bit_names(name, msb, lsb):
                net = self.canonical(bit)
                if direction == "input":
                    self.driver[net] = ("port", bit)
                else:
                    self.loads.setdefault(net, []).append(("port", bit))
        for name, (master, pins) in self.instances.items():
            ports = self.master_ports(master)
            for pin, bits in pins.items():
                if pin not in ports:
                    raise TraceError(f"{master} has no pin {pin} (instance {name})")
                direction, msb, lsb = ports[pin]
                if not bits:
                    continue
                names = bit_names(pin, msb, lsb)
                if len(names) != len(bits):
                    raise TraceError(f"{len(bits)} bits on {len(names)}-bit pin {pin} of {name}")
                for pin_bit, net in zip(names, bits):
                    if net is None:
                        continue
                    net = self.canonical(net)
                    self.pin_net[(name, pin_bit)] = net
                    if direction == "output":
                        if net in self.driver:
                            raise TraceError(f"net {net} has two drivers")
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))

    def base(self, name):
        master = self.instances[name][0]
        flavor = FLAVOR.match(master)
        return flavor.group("base") if flavor else master

    def is_scan_flop(self, name):
        master, pins = self.instances[name]
        ports = self.master_ports(master)
        return "SI" in ports and "SE" in ports and ("QN" in ports or "Q" in ports)


def display(name):
    return name[1:] if name.startswith("\\") else name


class Tracer:
    def __init__(self, netlist, block=None):
        self.netlist = netlist
        self.block = block
        self.scan_flops = [name for name in netlist.instances if netlist.is_scan_flop(name)]
        self.scan_flop_set = set(self.scan_flops)
        self.tiles = {}
        for name, (master, _) in netlist.instances.items():
            found = TILE_INSTANCE.search(display(name))
            if block and master == block["module"] and found:
                self.tiles[int(found.group(2))] = name

    def sinks(self, net, parity):
        """Scan inputs and ports that a net reaches through buffers and inverters."""
        found = []
        stack = [(net, parity)]
        seen = set()
        while stack:
            current, current_parity = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.netlist.loads.get(current, []):
                if instance == "port":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, current_parity))
                    continue
                base = self.netlist.base(instance)
                if pin == "A" and (BUFFER.match(base) or INVERTER.match(base)):
                    output = self.netlist.pin_net.get((instance, "Y"))
                    if output is not None:
                        stack.append((output, current_parity ^ bool(INVERTER.match(base))))
                elif pin == "SI" and instance in self.scan_flop_set:
                    found.append(("flop", instance, current_parity))
                elif pin.startswith("scan_in[") and instance in self.tiles.values():
                    found.append(("tile", (instance, pin), current_parity))
        return found

    def trace(self, index):
        """Follow the chain from scan_in[index] to the scan output it reaches."""
        chain = {"index": index, "in": f"scan_in[{index}]", "out": None, "length": 0,
                 "inverted": None, "flops": [], "segments": [], "error": None}
        start = self.netlist.canonical(f"scan_in[{index}]")
        if self.netlist.driver.get(start) != ("port", f"scan_in[{index}]"):
            chain["error"] = f"scan_in[{index}] drives no net of its own"
            return chain
        net, parity = start, False
        visited = set()
        while True:
            found = self.sinks(net, parity)
            where = chain["flops"][-1] if chain["flops"] else chain["in"]
            if not found:
                chain["error"] = f"broken after {chain['length']} flops: {display(where)} reaches no scan input or output"
                return chain
            if len(found) > 1:
                reached = ", ".join(display(str(item[1])) for item in found[:4])
                chain["error"] = f"forks after {chain['length']} flops at {display(where)}: {reached}"
                return chain
            kind, target, parity = found[0]
            if kind == "port":
                chain["out"] = target
                chain["inverted"] = parity
                return chain
            if kind == "flop":
                if target in visited:
                    chain["error"] = f"loops back to {display(target)} after {chain['length']} flops"
                    return chain
                visited.add(target)
                chain["flops"].append(target)
                chain["length"] += 1
                output_pin = "QN" if (target, "QN") in self.netlist.pin_net else "Q"
                net = self.netlist.pin_net.get((target, output_pin))
                parity ^= output_pin == "QN"
                if net is None:
                    chain["error"] = f"{display(target)} has no scan output net"
                    return chain
                continue
            instance, pin = target
            tile_chain = int(pin[len("scan_in["):-1])
            inner = self.block["chains"][tile_chain]
            if (instance, tile_chain) in visited:
                chain["error"] = f"passes {display(instance)} chain {tile_chain} twice"
                return chain
            visited.add((instance, tile_chain))
            chain["segments"].append({"position": chain["length"], "instance": display(instance),
                                      "chain": tile_chain, "length": inner["length"]})
            chain["length"] += inner["length"]
            parity ^= inner["inverted"]
            net = self.netlist.pin_net.get((instance, inner["out"]))
            if net is None:
                chain["error"] = f"{display(instance)} {inner['out']} is not connected"
                return chain

    def enable_check(self, port="scan_en"):
        """Scan flops and tiles whose enable is not the scan enable port, through buffers only."""
        reached = set()
        start = self.netlist.canonical(port)
        stack = [start]
        seen = set()
        inverted_paths = 0
        parity_of = {start: False}
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.netlist.loads.get(net, []):
                if instance == "port":
                    continue
                base = self.netlist.base(instance)
                if pin == "A" and (BUFFER.match(base) or INVERTER.match(base)):
                    output = self.netlist.pin_net.get((instance, "Y"))
                    if output is not None:
                        parity_of[output] = parity_of[net] ^ bool(INVERTER.match(base))
                        stack.append(output)
                elif pin in ("SE", "scan_en"):
                    if parity_of[net]:
                        inverted_paths += 1
                    else:
                        reached.add(instance)
        missing = [flop for flop in self.scan_flops if flop not in reached]
        missing += [tile for tile in self.tiles.values() if tile not in reached]
        return missing, inverted_paths


    def clock_depths(self, port):
        """Cells between the clock port and each scan flop, through buffers, muxes and gates."""
        depths = {}
        stack = [(self.netlist.canonical(port), 0)]
        seen = set()
        while stack:
            net, depth = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.netlist.loads.get(net, []):
                if instance == "port":
                    continue
                base = self.netlist.base(instance)
                if pin in ("A", "A1", "A2", "B1", "B2") and CLOCK_CELL.match(base):
                    output = self.netlist.pin_net.get((instance, "Y"))
                elif pin == "CLK" and base.startswith("ICG"):
                    output = self.netlist.pin_net.get((instance, "GCLK"))
                elif pin == "CLK" and instance in self.scan_flop_set:
                    depths[instance] = depth + 1
                    continue
                elif pin == "clk" and instance in self.tiles.values():
                    for inner in self.block["clock_depths"]:
                        depths[(instance, int(inner))] = depth + int(inner)
                    continue
                else:
                    continue
                if output is not None:
                    stack.append((output, depth + 1))
        return depths


def dut_instance(netlist, clock, holds):
    """The macro SCAN_DUT: the block with the shift clock, the held ports and the chains, every other input at 0."""
    held = dict(hold.split("=", 1) for hold in holds)
    lines = [f"{netlist.top} dut ("]
    for name, (direction, msb, lsb) in netlist.ports.items():
        width = 1 if msb is None else abs(msb - lsb) + 1
        if name == clock:
            value = "shift_clock"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif name in held:
            value = f"{width}'d{held.pop(name)}"
        elif direction == "input":
            value = f"{width}'d0"
        else:
            value = ""
        lines.append(f"    .{name}({value}),")
    if held:
        raise TraceError(f"no port {', '.join(held)} to hold")
    lines[-1] = lines[-1].rstrip(",")
    lines.append(");")
    return "`define SCAN_DUT \\\n" + " \\\n".join(lines) + "\n"


def split_lengths(total, count):
    return [total // count + (chain < total % count) for chain in range(count)]


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--level", choices=["tile", "cluster"], required=True)
    parser.add_argument("--lib", nargs="+", default=[], help="Verilog files that give the pins of cells and macros")
    parser.add_argument("--block", help="chain file of the tile, for the cluster")
    parser.add_argument("--clock", required=True, help="the clock port that shifts the chains")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held during the shift")
    parser.add_argument("--json", required=True)
    parser.add_argument("--svh", required=True)
    arguments = parser.parse_args()

    errors = []
    library = {}
    for path in arguments.lib:
        library.update(port_directions(path))
    block = None
    if arguments.level == "cluster":
        if not arguments.block:
            raise SystemExit("scan trace: the cluster needs the tile's chain file")
        with open(arguments.block, encoding="utf-8") as handle:
            block = json.load(handle)
        if block.get("errors"):
            errors.append(f"the tile's own chains failed: {block['errors'][0]}")

    print(f"scan trace: reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist, arguments.top, library)
    tracer = Tracer(netlist, block)
    inputs = netlist.ports.get("scan_in")
    outputs = netlist.ports.get("scan_out")
    if not inputs or not outputs:
        raise SystemExit("scan trace: no scan_in or scan_out port")
    count = abs(inputs[1] - inputs[2]) + 1
    print(f"scan trace: {len(netlist.instances)} instances, {len(tracer.scan_flops)} scan flops, {count} chains")

    # Expected lengths, from counts alone: the tile's flops split evenly over
    # its chains, and at the top each tile's chain k on chain 4t + k with the
    # spine's own flops split over the last four. Every scan flop drives its
    # successor from QN and the cells between them keep the polarity, so a
    # chain inverts when its length is odd.
    if arguments.level == "tile":
        expected = split_lengths(len(tracer.scan_flops), count)
    else:
        tile_chains = len(block["chains"])
        spine_chains = count - tile_chains * len(tracer.tiles)
        if spine_chains <= 0 or sorted(tracer.tiles) != list(range(len(tracer.tiles))):
            raise SystemExit(f"scan trace: tiles {sorted(tracer.tiles)} leave no spine chains of {count}")
        expected = [block["chains"][chain % tile_chains]["expected"] for chain in range(tile_chains * len(tracer.tiles))]
        expected += split_lengths(len(tracer.scan_flops), spine_chains)
        print(f"scan trace: {len(tracer.tiles)} tiles of {tile_chains} chains, {spine_chains} spine chains")

    # Trace each chain and check it against the counts
    chains = []
    on_chains = set()
    for index in range(count):
        chain = tracer.trace(index)
        chain["expected"] = expected[index]
        on_chains.update(chain["flops"])
        if chain["error"]:
            errors.append(f"chain {index}: {chain['error']}")
        elif chain["out"] != f"scan_out[{index}]":
            errors.append(f"chain {index}: scan_in[{index}] reaches {chain['out']}")
        elif chain["length"] != chain["expected"]:
            errors.append(f"chain {index}: {chain['length']} flops, expected {chain['expected']}")
        elif chain["inverted"] != bool(chain["expected"] % 2):
            errors.append(f"chain {index}: inverted by the cells between its flops")
        if arguments.level == "cluster" and not chain["error"]:
            tile, tile_chain = divmod(index, len(block["chains"]))
            wanted = [(display(tracer.tiles[tile]), tile_chain)] if tile in tracer.tiles else []
            passed = [(segment["instance"], segment["chain"]) for segment in chain["segments"]]
            if passed != wanted:
                errors.append(f"chain {index}: passes {passed or 'no tile'}, expected {wanted or 'no tile'}")
        state = "inverted" if chain["inverted"] else ("not inverted" if chain["inverted"] is not None else "inversion unknown")
        print(f"scan trace: chain {index} {chain['in']} to {chain['out'] or 'nowhere'}: "
              f"{chain['length']} flops traced, {chain['expected']} expected, {state}"
              + (f", {len(chain['segments'])} tile chains" if chain["segments"] else "")
              + (f", ERROR {chain['error']}" if chain["error"] else ""))
        chains.append(chain)

    # Every scan flop on one chain, with its enable on scan_en
    orphans = [flop for flop in tracer.scan_flops if flop not in on_chains]
    if orphans:
        errors.append(f"{len(orphans)} scan flops on no chain, such as {display(orphans[0])}")
    without_enable, inverted_enables = tracer.enable_check()
    if without_enable:
        errors.append(f"{len(without_enable)} scan flops or tiles without scan_en, such as {display(without_enable[0])}")
    if inverted_enables:
        errors.append(f"{inverted_enables} SE pins see scan_en inverted")
    print(f"scan trace: {len(tracer.scan_flops) - len(orphans)} of {len(tracer.scan_flops)} scan flops on chains, "
          f"{len(tracer.scan_flops) + len(tracer.tiles) - len(without_enable)} of "
          f"{len(tracer.scan_flops) + len(tracer.tiles)} scan flops and tiles with scan_en")

    # Clock depth to each scan flop; in a zero-delay simulation a flop
    # clocked later than the one ahead of it in a chain can take its new value
    depths = tracer.clock_depths(arguments.clock)
    depth_counts = {}
    for key, depth in depths.items():
        weight = 1 if isinstance(key, str) else block["clock_depths"][str(key[1])]
        depth_counts[depth] = depth_counts.get(depth, 0) + weight
    missing_clock = len(tracer.scan_flops) - sum(1 for key in depths if isinstance(key, str))
    print(f"scan trace: scan flops by cells from {arguments.clock}: "
          + ", ".join(f"{flops} at {depth}" for depth, flops in sorted(depth_counts.items())))
    if missing_clock:
        errors.append(f"{missing_clock} scan flops not reached from {arguments.clock}")
    later = sum(1 for chain in chains for previous, flop in zip(chain["flops"], chain["flops"][1:])
                if depths.get(flop, 0) > depths.get(previous, 0))
    if later:
        print(f"scan trace: WARNING {later} flops are clocked through more cells than the flop ahead of them, "
              "so the zero-delay shift can race there")

    # Chain file and the testbench's parameters
    with open(arguments.json, "w", encoding="utf-8") as handle:
        json.dump({"module": arguments.top, "netlist": arguments.netlist, "scan_flops": len(tracer.scan_flops),
                   "errors": errors, "clock_depths": depth_counts, "chains": chains}, handle)
    inverted = [length % 2 for length in expected]
    with open(arguments.svh, "w", encoding="utf-8") as handle:
        handle.write(f"// Generated by tests/scan/scan_chains.py from {arguments.netlist}\n")
        handle.write(f"`define SCAN_CHAINS {count}\n")
        handle.write(f"`define SCAN_LENGTHS '{{{', '.join(str(value) for value in expected)}}}\n")
        handle.write(f"`define SCAN_INVERTED '{{{', '.join(str(value) for value in inverted)}}}\n")
        handle.write(dut_instance(netlist, arguments.clock, arguments.hold))
    for error in errors:
        print(f"scan trace: ERROR {error}")
    print(f"scan trace: {'FAIL' if errors else 'PASS'}, chains in {arguments.json}")
    return 1 if errors else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except TraceError as error:
        print(f"scan trace: ERROR {error}")
        sys.exit(1)
