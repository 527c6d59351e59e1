#!/usr/bin/env python3
# Budget view of a block

import argparse
import re
import sys


def read_budgets(sdc_path):
    """Port patterns and -max budgets, by direction, from the block's SDC."""
    text = open(sdc_path).read()
    groups = {}
    for match in re.finditer(r"^set (\w+) \[get_ports \{([^}]*)\}\]", text, re.M):
        groups[match.group(1)] = match.group(2).split()
    budgets = {"input": [], "output": []}
    for match in re.finditer(r"^set_(input|output)_delay .*?-max (\S+) \$(\w+)\s*$", text, re.M):
        direction, value, group = match.groups()
        if group not in groups:
            sys.exit(f"budget view: {sdc_path} uses ${group}, which names no port list")
        try:
            budget = float(value)
        except ValueError:
            print(f"budget view: {group} keeps its real arcs (budget {value})")
            continue
        for pattern in groups[group]:
            budgets[direction].append((pattern_regex(pattern), budget))
        print(f"budget view: {group} {direction}s at {budget:g} ps ({len(groups[group])} patterns)")
    return budgets


def pattern_regex(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


def budget_of(budgets, direction, name):
    found = None
    for regex, budget in budgets[direction]:
        if regex.match(name):
            found = budget
    return found


def insertion(text, slew):
    """The view's max_clock_tree_path on clk at the given clock slew."""
    arc = re.search(r"timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\(\"([^\"]+)\"\)", text)
    if not arc:
        sys.exit("budget view: no max_clock_tree_path on clk")
    template = re.search(r"lu_table_template\(" + arc.group(1) + r"\)\s*\{[^}]*index_1\(\"([^\"]+)\"\)", text)
    index = [float(value) for value in template.group(1).split(",")]
    values = [float(value) for value in arc.group(2).split(",")]
    for step in range(1, len(index)):
        if slew <= index[step] or step == len(index) - 1:
            share = (slew - index[step - 1]) / (index[step] - index[step - 1])
            return values[step - 1] + share * (values[step] - values[step - 1])


def constant_tables(body, names, value):
    """Set every entry of the named tables in a timing group to one value."""
    def fill(match):
        rows = match.group(2)
        filled = re.sub(r"-?\d+(\.\d+)?(e-?\d+)?", f"{value:.2f}", rows)
        return match.group(1) + filled + match.group(3)
    pattern = r"(\b(?:" + "|".join(names) + r")\(\w+\)\s*\{\s*values\()([^;]*?)(\);)"
    return re.subn(pattern, fill, body)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view")
    parser.add_argument("sdc")
    parser.add_argument("output")
    parser.add_argument("--period", type=float, default=800.0)
    parser.add_argument("--uncertainty", type=float, default=25.0)
    parser.add_argument("--derate", type=float, default=1.05)
    parser.add_argument("--clock-slew", type=float, default=20.0)
    parser.add_argument("--clock-spread", type=float, default=10.0)
    args = parser.parse_args()

    text = open(args.view).read()
    budgets = read_budgets(args.sdc)
    tree = insertion(text, args.clock_slew)
    print(f"budget view: clock insertion {tree:.1f} ps at {args.clock_slew:g} ps of clock slew")

    # Give each budgeted input the setup time, and each budgeted output the
    # clock to output time, that its budget leaves the block. The output's
    # arc is divided by the late derate, which the top applies to it.
    counts = {"input": 0, "output": 0, "kept": 0}
    pieces = []
    position = 0
    for pin in re.finditer(r"pin\(\"([^\"]+)\"\)\s*\{\s*direction : (input|output);", text):
        name, direction = pin.groups()
        start = pin.start()
        end = text.find("\n    pin(", pin.end())
        end = len(text) if end < 0 else end
        body = text[start:end]
        budget = budget_of(budgets, direction, name)
        if budget is None or name == "clk":
            counts["kept"] += 1
            continue
        if direction == "input":
            setup = args.period - args.uncertainty - budget - tree + args.clock_spread
            new_body, changed = rewrite_groups(body, "setup_rising", ["rise_constraint", "fall_constraint"], setup)
        else:
            delay = (args.period - args.uncertainty - budget + tree) / args.derate
            new_body, changed = rewrite_groups(body, "rising_edge", ["cell_rise", "cell_fall"], delay)
        if changed:
            counts[direction] += 1
            pieces.append(text[position:start])
            pieces.append(new_body)
            position = end
        else:
            counts["kept"] += 1
    pieces.append(text[position:])
    out = "".join(pieces)
    out = out.replace("/* ", "/* budget view, written by flow/lib/budget_view.py: ", 1)
    open(args.output, "w").write(out)
    print(f"budget view: {counts['input']} inputs and {counts['output']} outputs set from budgets, "
          f"{counts['kept']} pins kept, in {args.output}")
    if not counts["input"] or not counts["output"]:
        sys.exit("budget view: no pin was set from a budget")


def rewrite_groups(body, timing_type, tables, value):
    changed = 0
    parts = re.split(r"(?=\n\s*timing\(\) \{)", body)
    for index, part in enumerate(parts):
        # Groups with an sdf_cond hold the early times, which stay
        if re.search(r"timing_type : " + timing_type + r";", part) and "sdf_cond" not in part:
            parts[index], count = constant_tables(part, tables, value)
            changed += count
    return "".join(parts), changed


if __name__ == "__main__":
    main()
