#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import math
import re
import sys

COLUMNS = ["port", "check", "transition", "nominal_ns", "ocv_ns", "endpoints", "load_pf"]
CHECKS = {"setup", "hold", "clock_to_output", "clock_to_output_min"}
HOLD_UNCERTAINTY = 0.05

# period and setup uncertainty of the 133.3 MHz grade
CLOCKS = {
    "clk_core": (7.5, 0.225),
    "clk_ringlet": (15.0, 0.45),
    "clk_cfg": (30.0, 0.9),
}

# label, clock, budget, direction, ports
GROUPS = [
    ("ringlet inputs", "clk_ringlet", 6.0, "input", ["ringlet0_*", "ringlet1_*"]),
    ("ringlet outputs", "clk_ringlet", 6.0, "output", ["ringlet0_*", "ringlet1_*"]),
    ("client inputs", "clk_core", 3.4, "input", ["client_*"]),
    ("client outputs", "clk_core", 3.4, "output", ["client_*"]),
    ("configuration inputs", "clk_cfg", 15.0, "input", ["cfg_*"]),
    ("configuration outputs", "clk_cfg", 15.0, "output", ["cfg_*"]),
    ("``pass_in``", "clk_core", 4.1, "input", ["pass_in*"]),
    ("``pass_out``", "clk_core", 4.1, "output", ["pass_out*"]),
    ("``clock_phase``", "clk_core", 3.4, "output", ["clock_phase*"]),
    ("``rst_n``, ``rst_core_n``", "clk_core", 3.0, "input", ["rst_n", "rst_core_n"]),
    ("``rst_ringlet_n``", "clk_ringlet", 6.0, "input", ["rst_ringlet_n"]),
    ("``rst_cfg_n``", "clk_cfg", 15.0, "input", ["rst_cfg_n"]),
]


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"{path}: cannot read ({error.strerror})")


def read_figures(path):
    lines = read_text(path).splitlines()
    if not lines:
        raise InputError(f"{path}: empty")
    header = next(csv.reader([lines[0]]))
    missing = [name for name in COLUMNS if name not in header]
    if missing:
        raise InputError(f"{path}: missing column {', '.join(missing)}")
    if header != COLUMNS:
        raise InputError(f"{path}: columns {','.join(header)}, expected {','.join(COLUMNS)}")

    figures = {}
    for number, fields in enumerate(csv.reader(lines[1:]), start=2):
        if len(fields) != len(COLUMNS):
            raise InputError(f"{path} line {number}: {len(fields)} fields, expected {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        key = (row["port"], row["check"], row["transition"])
        if row["check"] not in CHECKS or row["transition"] not in ("rise", "fall") or not row["endpoints"].isdigit():
            raise InputError(f"{path} line {number}: cannot parse {','.join(fields)}")
        if key in figures:
            raise InputError(f"{path} line {number}: {' '.join(key)} given twice")

        # a check without a path has no figures and no endpoint
        if row["ocv_ns"] == "" and row["nominal_ns"] == "" and row["endpoints"] == "0":
            figures[key] = None
            continue
        try:
            figures[key] = float(row["ocv_ns"])
            float(row["nominal_ns"])
        except ValueError:
            raise InputError(f"{path} line {number}: cannot parse {','.join(fields)}")
    if not figures:
        raise InputError(f"{path}: no figures")
    return figures


def parse_clocks(text):
    clocks = {}
    for item in text.split(","):
        fields = item.split(":")
        if len(fields) != 3:
            raise InputError(f"--clocks {text}: '{item}' is not clock:period:uncertainty")
        name, period, uncertainty = fields
        if name not in CLOCKS:
            raise InputError(f"--clocks {text}: unknown clock '{name}', expected one of {', '.join(CLOCKS)}")
        if name in clocks:
            raise InputError(f"--clocks {text}: {name} given twice")
        try:
            period = float(period)
            uncertainty = float(uncertainty)
        except ValueError:
            raise InputError(f"--clocks {text}: cannot parse '{item}'")
        if not (math.isfinite(period) and period > 0 and 0 <= uncertainty < period):
            raise InputError(f"--clocks {text}: {name} period {period} ns or uncertainty {uncertainty} ns out of range")
        clocks[name] = (period, uncertainty)
    missing = [name for name in CLOCKS if name not in clocks]
    if missing:
        raise InputError(f"--clocks {text}: no {', '.join(missing)}")
    return clocks


def read_arrivals(path, corner):
    arrivals = {}
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        if not line.startswith("mean arrival"):
            continue
        found = re.fullmatch(r"mean arrival (\w+) (\w+) (-?\d+\.\d+) ns", line.strip())
        if not found:
            raise InputError(f"{path} line {number}: cannot parse '{line.strip()}'")
        line_corner, clock, value = found.groups()
        if line_corner != corner:
            raise InputError(f"{path} line {number}: corner {line_corner}, expected {corner}")
        if clock in arrivals:
            raise InputError(f"{path} line {number}: mean arrival of {clock} given twice")
        arrivals[clock] = float(value)
    for clock in CLOCKS:
        if clock not in arrivals:
            raise InputError(f"{path}: no mean arrival of {clock} at the {corner} corner")
    return arrivals


def direction(figures, port):
    checks = {check for (name, check, _) in figures if name == port}
    for kind, expected in (("input", {"setup", "hold"}), ("output", {"clock_to_output", "clock_to_output_min"})):
        if checks & expected:
            if checks != expected:
                raise InputError(f"port {port} has the checks {', '.join(sorted(checks))}, "
                                 f"expected {', '.join(sorted(expected))}")
            for check in expected:
                for transition in ("rise", "fall"):
                    if (port, check, transition) not in figures:
                        raise InputError(f"port {port} has no {check} {transition} row")
            return kind
    raise InputError(f"port {port} has no known check")


def worst(figures, port, check, pick):
    values = [figures.get((port, check, transition)) for transition in ("rise", "fall")]
    values = [value for value in values if value is not None]
    return pick(values) if values else None


def group_margins(group, clocks, slow, fast, slow_arrivals, fast_arrivals, ports):
    label, clock, budget, kind, patterns = group
    period, setup_uncertainty = clocks[clock]
    members = [port for port in ports
               if ports[port] == kind and any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)]
    if not members:
        raise InputError(f"port group {label} has no sampled port")

    setup = []
    hold = []
    for port in members:
        if kind == "input":
            requirement = worst(slow, port, "setup", max)
            if requirement is not None:
                setup.append((period - setup_uncertainty - budget - slow_arrivals[clock] - requirement, port))
            requirement = worst(fast, port, "hold", max)
            if requirement is not None:
                hold.append((fast_arrivals[clock] - requirement - HOLD_UNCERTAINTY, port))
        else:
            delay = worst(slow, port, "clock_to_output", max)
            if delay is not None:
                setup.append((period + slow_arrivals[clock] - budget - setup_uncertainty - delay, port))
            delay = worst(fast, port, "clock_to_output_min", min)
            if delay is not None:
                hold.append((delay - fast_arrivals[clock] - HOLD_UNCERTAINTY, port))
    if not setup or not hold:
        raise InputError(f"port group {label} has no sampled port with a {'setup' if not setup else 'hold'} path")
    return min(setup), min(hold), members


def table(rows):
    header = ["ports", "clock", "budget (ns)", "setup margin, slow (ns)", "hold margin, fast (ns)",
              "worst sampled port (setup, hold)"]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow-csv", required=True)
    parser.add_argument("--fast-csv", required=True)
    parser.add_argument("--slow-log", required=True)
    parser.add_argument("--fast-log", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--clocks", help="period and setup uncertainty in ns of every clock, "
                        "for example clk_core:6.667:0.2,clk_ringlet:13.334:0.4,clk_cfg:26.668:0.8 "
                        "(default: the 133.3 MHz grade's)")
    args = parser.parse_args()

    try:
        clocks = parse_clocks(args.clocks) if args.clocks is not None else CLOCKS
        slow = read_figures(args.slow_csv)
        fast = read_figures(args.fast_csv)
        slow_arrivals = read_arrivals(args.slow_log, "slow")
        fast_arrivals = read_arrivals(args.fast_log, "fast")

        if set(slow) != set(fast):
            raise InputError("the slow and fast figures have different rows")
        ports = {port: direction(slow, port) for port, _, _ in slow}

        rows = []
        summary = []
        grouped = set()
        for group in GROUPS:
            (setup, setup_port), (hold, hold_port), members = group_margins(
                group, clocks, slow, fast, slow_arrivals, fast_arrivals, ports)
            grouped.update(members)
            label, clock, budget = group[:3]
            names = f"``{setup_port}``" if setup_port == hold_port else f"``{setup_port}``, ``{hold_port}``"
            rows.append([label, f"``{clock}``", f"{budget:.1f}", f"{setup:.3f}", f"{hold:.3f}", names])
            summary.append(f"{label:28} setup {setup:7.3f} ns {setup_port:28} hold {hold:6.3f} ns {hold_port}")
        outside = sorted(set(ports) - grouped)
        if outside:
            raise InputError(f"sampled port {', '.join(outside)} belongs to no port group")
    except InputError as error:
        print(f"port margins: FAIL {error}", file=sys.stderr)
        sys.exit(1)

    print("\n".join(summary))
    with open(args.output, "w") as output:
        command = "scripts/port_margins.py" + (f" --clocks {args.clocks}" if args.clocks is not None else "")
        output.write(f".. Generated by {command} from the model_block and model_check files "
                     "of make model-check. Do not edit.\n\n")
        output.write(table(rows))
    print(f"wrote {args.output}")


if __name__ == "__main__":
    main()
