#!/usr/bin/env python3
import argparse
import csv
import re
import sys


def pin_groups(text):
    starts = list(re.finditer(r'^    pin\("([^"]+)"\) \{$', text, re.M))
    for index, start in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        yield start.group(1), text[start.end():end]


def numbers(values):
    return [float(value) for value in values.replace('"', "").split(",")]


def table(group, name):
    found = re.search(name + r'\(\w+\) \{\s*(?:index_1\("([^"]*)"\);\s*)?values\("([^"]*)"\);', group)
    if not found:
        return None
    index = numbers(found.group(1)) if found.group(1) else None
    return index, numbers(found.group(2))


def at_load(index, values, load):
    if index is None:
        return values[0]
    for position in range(1, len(index)):
        if load <= index[position] or position == len(index) - 1:
            low, high = index[position - 1], index[position]
            share = (load - low) / (high - low)
            return values[position - 1] + share * (values[position] - values[position - 1])


def model_figures(path, loads):
    text = open(path).read()
    figures = {}
    for pin, group in pin_groups(text):
        # the table's index is the whole net, the port's own wire included
        own = re.search(r"^      capacitance : ([\d.]+);", group, re.M)
        load = loads.get(pin, 0.0) + (float(own.group(1)) if own else 0.0)
        for arc in re.split(r"\n      timing\(\) \{", group)[1:]:
            kind = re.search(r"timing_type : (\w+);", arc).group(1)
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                for transition in ("rise", "fall"):
                    index, values = table(arc, transition + "_constraint")
                    key = (pin, check, transition)
                    figures[key] = max(figures.get(key, -1e30), values[0])
            elif kind == "rising_edge":
                for transition in ("rise", "fall"):
                    index, values = table(arc, "cell_" + transition)
                    figures[(pin, "clock_to_output", transition)] = at_load(index, values, load)
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--tolerance", type=float, default=0.020)
    args = parser.parse_args()

    block = {}
    loads = {}
    for row in csv.DictReader(open(args.block)):
        block[(row["port"], row["check"], row["transition"])] = row
        if row["load_pf"]:
            loads[row["port"]] = float(row["load_pf"])
    model = model_figures(args.model, loads)

    failures = []
    worst = 0.0
    compared = 0
    print(f"corner {args.corner}, model {args.model}")
    print(f"{'port':28} {'check':19} {'edge':4} {'model':>8} {'block':>8} {'diff':>7} {'ocv':>8}")
    for key, row in block.items():
        port, check, transition = key
        if check == "clock_to_output_min":
            if row["nominal_ns"]:
                print(f"{port:28} {check:19} {transition:4} {'':>8} {float(row['nominal_ns']):8.3f} {'':>7} {float(row['ocv_ns']):8.3f}")
            continue
        if not row["nominal_ns"]:
            if key in model:
                failures.append(f"{port} {check} {transition}: the model has an arc where the block has no path")
            continue
        if key not in model:
            failures.append(f"{port} {check} {transition}: no arc in the model")
            continue
        nominal = float(row["nominal_ns"])
        difference = model[key] - nominal
        compared += 1
        worst = max(worst, abs(difference))
        print(f"{port:28} {check:19} {transition:4} {model[key]:8.3f} {nominal:8.3f} {difference * 1000:6.1f}p {float(row['ocv_ns']):8.3f}")
        if abs(difference) > args.tolerance:
            failures.append(f"{port} {check} {transition}: model {model[key]:.3f} ns, block {nominal:.3f} ns, "
                            f"beyond {args.tolerance:.3f} ns")

    print(f"worst difference {worst * 1000:.1f} ps over {compared} figures, tolerance {args.tolerance * 1000:.0f} ps")
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        sys.exit(1)
    print(f"model check {args.corner}: PASS")


if __name__ == "__main__":
    main()
