#!/usr/bin/env python3
"""Deliberate scan chain fault, for testing the scan shift check.

Writes a damaged copy of a netlist whose chains are known from its chain
file: the scan inputs of two flops on different chains swapped, so that the
two chains cross, one flop's scan input cut, or an inverter put in front of
one flop's scan input.
"""

import argparse
import json
import sys


def scan_input_span(text, instance):
    """Start and end of the net on the SI pin of an instance."""
    start = text.find(f" {instance} ")
    if start < 0:
        raise SystemExit(f"scan damage: no instance {instance}")
    end = text.find(");", start)
    pin = text.find(".SI(", start, end)
    if pin < 0:
        raise SystemExit(f"scan damage: {instance} has no SI connection")
    net_start = pin + len(".SI(")
    return net_start, text.index(")", net_start)


def main():
    parser = argparse.ArgumentParser(description="Damage one scan chain connection of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True, help="chain file of the netlist")
    parser.add_argument("--mode", choices=["swap", "cut", "invert"], required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.chains, encoding="utf-8") as handle:
        chains = json.load(handle)["chains"]
    with open(arguments.netlist, encoding="utf-8") as handle:
        text = handle.read()

    # Flops well inside chains 1 and 2 for a swap, chain 3 for a cut and
    # chain 0 for an inverter
    if arguments.mode == "swap":
        first = chains[1]["flops"][100]
        second = chains[2]["flops"][600]
        first_span = scan_input_span(text, first)
        second_span = scan_input_span(text, second)
        first_net = text[first_span[0]:first_span[1]]
        second_net = text[second_span[0]:second_span[1]]
        for (start, end), net in sorted([(first_span, second_net), (second_span, first_net)], reverse=True):
            text = text[:start] + net + text[end:]
        print(f"scan damage: swapped the scan inputs of {first} (chain 1, flop 100) and {second} (chain 2, flop 600)")
    elif arguments.mode == "invert":
        victim = chains[0]["flops"][300]
        start, end = scan_input_span(text, victim)
        net = text[start:end]
        text = text[:start] + "scan_damage_inverted" + text[end:]
        close = text.rindex("endmodule")
        text = (text[:close] + " wire scan_damage_inverted;\n"
                f" INVx1_ASAP7_75t_R scan_damage_inverter (.A({net}),\n    .Y(scan_damage_inverted));\n" + text[close:])
        print(f"scan damage: put an inverter between {net} and the scan input of {victim} (chain 0, flop 300)")
    else:
        victim = chains[3]["flops"][800]
        start, end = scan_input_span(text, victim)
        print(f"scan damage: cut the scan input of {victim} (chain 3, flop 800) from {text[start:end]}")
        text = text[:start] + text[end:]

    with open(arguments.out, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(f"scan damage: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
