#!/usr/bin/env python3
"""Net activity to pin activity"""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
CONSTANT = re.compile(r"(\d+)'([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)$")
SAIF_SCOPE = re.compile(r"\(INSTANCE\s+(\S+)\s*$")
SAIF_NET = re.compile(r"\((\S+)\s+\(T0\s+(\d+)\)\s+\(T1\s+(\d+)\)\s+\(TX\s+(\d+)\)\s+\(TC\s+(\d+)\)\)\s*$")
SAIF_HEADER = re.compile(r"\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER)\b.*")


class ParseError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


def unescape(name):
    return name.replace("\\", "")


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.ports = []
        self.instances = []


def constant_bits(text):
    match = CONSTANT.match(text)
    width, base, digits = int(match.group(1)), match.group(2).lower(), match.group(3).replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base in "ho":
        step = 4 if base == "h" else 3
        bits = "".join("x" * step if digit in "xz?" else format(int(digit, 16), f"0{step}b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits[-width:].rjust(width, bits[0] if bits[0] in "xz" else "0")
    return [f"'{bit}" for bit in bits]


def read_netlist(path, modules):
    with open(path) as stream:
        tokens = [token for token in TOKEN.findall(stream.read()) if not token.startswith(("//", "/*"))]
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ParseError(f"{path}: unexpected end of file")
        token = tokens[position]
        if expected is not None and token != expected:
            raise ParseError(f"{path}: '{expected}' expected, '{token}' found near token {position}")
        position += 1
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    def bus_range():
        take("[")
        high = int(take())
        take(":")
        low = int(take())
        take("]")
        return high, low

    def expression(module):
        if peek() == "{":
            take("{")
            bits = []
            while True:
                bits += expression(module)
                if take() == "}":
                    return bits
        token = take()
        if CONSTANT.match(token):
            return constant_bits(token)
        name = plain(token)
        if peek() == "[":
            take("[")
            high = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            take("]")
            return [f"{name}[{high}]"]
        if name in module.ranges and module.ranges[name] is not None:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    while position < len(tokens):
        take("module")
        module = Module(plain(take()))
        while take() != ";":
            pass
        while True:
            keyword = take()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                declared = bus_range() if peek() == "[" else None
                while True:
                    name = plain(take())
                    module.ranges[name] = declared
                    if keyword != "wire":
                        module.ports.append(name)
                    if take() == ";":
                        break
                continue
            if keyword == "assign":
                raise ParseError(f"{path}: module {module.name} has an assign statement, which is not supported")
            cell = plain(keyword)
            if peek() == "#":
                raise ParseError(f"{path}: instance of {cell} in {module.name} has parameters, which are not supported")
            instance = plain(take())
            take("(")
            connections = {}
            while peek() != ")":
                take(".")
                pin = plain(take())
                take("(")
                connections[pin] = [] if peek() == ")" else expression(module)
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            module.instances.append((cell, instance, connections))
        modules[module.name] = module


def read_saif(path, scope):
    root = {"nets": {}, "scopes": {}}
    frames = []
    header = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text:
                continue
            match = SAIF_NET.match(text)
            if match:
                if not frames or frames[-1][0] != "net":
                    raise ParseError(f"{path}:{number}: net outside a NET list")
                node = next(frame[1] for frame in reversed(frames) if frame[0] == "instance")
                node["nets"][unescape(match.group(1))] = tuple(int(match.group(index)) for index in range(2, 6))
                continue
            match = SAIF_SCOPE.match(text)
            if match:
                parents = [frame[1] for frame in frames if frame[0] == "instance"]
                parent = parents[-1] if parents else root
                child = parent["scopes"].setdefault(unescape(match.group(1)), {"nets": {}, "scopes": {}})
                frames.append(("instance", child))
                continue
            if text == "(NET":
                frames.append(("net", None))
                continue
            if text == "(SAIFILE":
                frames.append(("file", None))
                continue
            if text == ")":
                if not frames:
                    raise ParseError(f"{path}:{number}: unbalanced parenthesis")
                frames.pop()
                continue
            match = re.match(r"\((TIMESCALE|DURATION)\s+(.*)\)$", text)
            if match:
                header[match.group(1)] = match.group(2).strip()
                continue
            if SAIF_HEADER.match(text) and text.endswith(")"):
                continue
            raise ParseError(f"{path}:{number}: unparsed line: {text[:120]}")
    if frames:
        raise ParseError(f"{path}: ends inside {len(frames)} open groups")
    for key in ("TIMESCALE", "DURATION"):
        if key not in header:
            raise ParseError(f"{path}: no {key} line")
    node = root
    for name in scope:
        if name not in node["scopes"]:
            raise ParseError(f"{path}: scope {'/'.join(scope)} not found (no instance {name})")
        node = node["scopes"][name]
    return header, node


def walk_scopes(node):
    yield node
    for child in node["scopes"].values():
        yield from walk_scopes(child)


def sta_name(name):
    return re.sub(r"([][/\\])", r"\\\1", name)


def expression_bits(name, module):
    declared = module.ranges.get(name)
    if declared is None:
        return [name]
    high, low = declared
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def pin_names(pin, bits):
    if len(bits) == 1:
        return [pin]
    return [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]


def saif_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description="Write pin activity SAIF for OpenSTA from a simulator's net SAIF")
    parser.add_argument("--netlist", action="append", required=True, help="structural Verilog, once per file")
    parser.add_argument("--top", required=True, help="module of the scope")
    parser.add_argument("--scope", required=True, help="instance path of the design in the SAIF, with / or .")
    parser.add_argument("--saif", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--max-unknown-pct", type=float, default=10.0,
                        help="largest share of net time spent at X that still makes a window")
    parser.add_argument("--whole", action="store_true", help="hold every net to that share, not only the top's")
    arguments = parser.parse_args()

    try:
        modules = {}
        for path in arguments.netlist:
            read_netlist(path, modules)
        if arguments.top not in modules:
            raise ParseError(f"module {arguments.top} is in none of the netlists")
        scope = [name for name in re.split(r"[/.]", arguments.scope) if name]
        header, design = read_saif(arguments.saif, scope)
        duration = int(header["DURATION"])
        if duration <= 0:
            raise ParseError(f"{arguments.saif}: duration {duration}")
    except (OSError, ParseError) as error:
        print(f"saif_pins: ERROR {error}")
        return 2
    counts = {"pins": 0, "constant": 0, "missing": 0, "instances": 0}
    used = {}
    missing = []
    lines = []

    def walk(module, node, depth):
        for cell, instance, connections in module.instances:
            child = modules.get(cell)
            if child is not None:
                if instance not in node["scopes"]:
                    raise ParseError(f"the SAIF has no scope for {instance} ({cell})")
                lines.append(f"(INSTANCE {sta_name(instance)}")
                walk(child, node["scopes"][instance], depth + 1)
                lines.append(")")
                continue
            entries = []
            for pin, bits in connections.items():
                if not bits:
                    continue
                for name, bit in zip(pin_names(pin, bits), bits):
                    if bit.startswith("'"):
                        high = duration if bit == "'1" else 0
                        entries.append((name, duration - high, high, 0))
                        counts["constant"] += 1
                    elif bit in node["nets"]:
                        zero, one, unknown, toggles = node["nets"][bit]
                        used[(id(node), bit)] = (depth, unknown)
                        entries.append((name, zero, one, toggles))
                    else:
                        counts["missing"] += 1
                        if len(missing) < 10:
                            missing.append(f"{instance}/{name} (net {bit})")
            if entries:
                counts["instances"] += 1
                counts["pins"] += len(entries)
                lines.append(f"(INSTANCE {sta_name(instance)}")
                lines.append("(NET")
                for name, zero, one, toggles in entries:
                    lines.append(f"({saif_name(name)} (T0 {zero}) (T1 {one}) (TC {toggles}))")
                lines.append(")")
                lines.append(")")

    top = modules[arguments.top]
    ports = []
    for port in top.ports:
        for bit in expression_bits(port, top):
            if bit in design["nets"]:
                zero, one, unknown, toggles = design["nets"][bit]
                ports.append(f"({saif_name(bit)} (T0 {zero}) (T1 {one}) (TC {toggles}))")
            else:
                counts["missing"] += 1
                if len(missing) < 10:
                    missing.append(f"port {bit}")
    if ports:
        lines.extend(["(NET"] + ports + [")"])
        counts["pins"] += len(ports)

    try:
        walk(top, design, 0)
    except ParseError as error:
        print(f"saif_pins: ERROR {error}")
        return 2

    if counts["pins"] == 0:
        print(f"saif_pins: ERROR no pin found a net in {arguments.saif}")
        return 2
    if counts["missing"]:
        print(f"saif_pins: ERROR {counts['missing']} pins have a net that {arguments.saif} lacks, such as {', '.join(missing)}")
        return 2

    # A net at X toggles in no count. Inside a block whose clock is stopped
    # nothing toggles either way, so the limit binds the top's own nets and,
    # with --whole, every net.
    shares = {}
    for label, depths in (("top", (0,)), ("blocks", None)):
        chosen = [unknown for depth, unknown in used.values() if (depth in depths if depths else depth > 0)]
        if chosen:
            shares[label] = (len(chosen), 100.0 * sum(chosen) / (len(chosen) * duration),
                             sum(1 for unknown in chosen if unknown >= duration))
    everything = [unknown for depth, unknown in used.values()]
    shares["all"] = (len(everything), 100.0 * sum(everything) / (len(everything) * duration),
                     sum(1 for unknown in everything if unknown >= duration))
    for label, (count, share, stuck) in shares.items():
        print(f"saif_pins: {label}: {count} nets reach a pin, {share:.2f}% of their time at X, {stuck} at X throughout")
    for label in ("top", "all") if arguments.whole else ("top",):
        if label in shares and shares[label][1] > arguments.max_unknown_pct:
            print(f"saif_pins: ERROR {shares[label][1]:.2f}% of the time of the {label} nets is at X,"
                  f" above {arguments.max_unknown_pct}%")
            return 2

    with open(arguments.output, "w") as stream:
        stream.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )\n")
        stream.write(f"(TIMESCALE {header['TIMESCALE']})\n(DURATION {duration})\n")
        for name in scope:
            stream.write(f"(INSTANCE {name}\n")
        stream.write("\n".join(lines))
        stream.write("\n" + ")\n" * len(scope) + ")\n")
    print(f"saif_pins: {counts['pins']} pins of {counts['instances']} instances ({counts['constant']} tied) "
          f"over {duration} {header['TIMESCALE']} into {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
