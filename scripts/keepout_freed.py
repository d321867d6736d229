#!/usr/bin/env python3
"""Held nets to free after a keep-out held route that left violations.

The keep-out route's held route (release 2.1) routes the selected nets in a scratch
database that holds every other net as fixed special wiring. Where the detailed router
leaves a violation between a routed net and a held one, the held net cannot move, and
more passes of the router do not clear it. This script reads the router's violation
report and appends to the freed list each held net named in a violation, so that the
next selection routes it with the others on its own guides.

It stops (exit 1) when the report is missing or empty, when a line of it is not
understood, when a violation names no held net (between routed nets alone, or against
an obstruction or a cell), or when every held net that it names was freed before, since
another route would meet the same violation.
"""
import argparse
import re
import sys

TYPE = re.compile(r"^violation type:\s*(\S.*)$")
SOURCES = re.compile(r"^srcs:\s*(\S.*)$")
BOX = re.compile(r"^bbox = \(\s*[-\d.]+,\s*[-\d.]+\)\s*-\s*\(\s*[-\d.]+,\s*[-\d.]+\) on Layer \S+$")


def read_names(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def read_report(path):
    """A list of (type, [source tokens], bbox line) for each violation."""
    violations = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            match = TYPE.match(text)
            if match:
                violations.append([match.group(1), None, None])
                continue
            if not violations:
                raise ValueError(f"{path}:{number}: a line before the first violation: {text}")
            match = SOURCES.match(text)
            if match and violations[-1][1] is None:
                violations[-1][1] = match.group(1).split()
                continue
            if BOX.match(text) and violations[-1][2] is None:
                violations[-1][2] = text
                continue
            raise ValueError(f"{path}:{number}: not understood: {text}")
    for kind, sources, box in violations:
        if sources is None or box is None:
            raise ValueError(f"{path}: the {kind} violation has no sources or no box")
    return violations


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True, help="the held route's violation report")
    parser.add_argument("--routed", required=True, help="the nets that the held route routed, a name a line")
    parser.add_argument("--freed", required=True, help="the freed list, read and appended to")
    args = parser.parse_args()

    try:
        violations = read_report(args.report)
        routed = set(read_names(args.routed))
        freed = read_names(args.freed)
    except (OSError, ValueError) as error:
        print(f"spare keep-out: {error}", file=sys.stderr)
        return 1
    if not violations:
        print(f"spare keep-out: {args.report} holds no violation", file=sys.stderr)
        return 1

    new = []
    for kind, sources, box in violations:
        held = []
        for token in sources:
            if not token.startswith("net:"):
                continue
            name = token[len("net:"):]
            if name not in routed:
                held.append(name)
        if not held:
            print(f"spare keep-out: the {kind} violation between {' '.join(sources)} ({box}) names no held net",
                  file=sys.stderr)
            return 1
        for name in held:
            if name not in freed and name not in new:
                new.append(name)
    if not new:
        print("spare keep-out: every held net in the violations was freed before", file=sys.stderr)
        return 1
    with open(args.freed, "a") as handle:
        for name in new:
            handle.write(name + "\n")
    print(f"spare keep-out: {len(new)} held nets freed to route again: {' '.join(new)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
