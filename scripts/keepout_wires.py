#!/usr/bin/env python3
"""Wire encoder calls for the nets of the grade's spare keep-out route.

It writes, as scripts/eco_branch.py splice does for new nets, the routed wiring of each
named net in the held route's DEF as Tcl calls that flow/grade150/keepout_splice.tcl
runs on the design's database, and adds to each segment's path whether it is tapered:
the keep-out route reroutes clock trunks of a non-default rule, and the detailed router
draws their segments at a pin at the default width (TAPER), which the splice must keep.
The DEF parsing is scripts/eco_branch.py's; anything that it does not know stops it.
"""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_branch import Design, read_changed  # noqa: E402
from eco_def import DefError  # noqa: E402


def point_text(point):
    return f"{point[0]} {point[1]}" + ("" if point[2] is None else f" {point[2]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--routed", required=True, help="DEF written by the held route")
    parser.add_argument("--nets", required=True, help="nets to splice, each with the kind new")
    parser.add_argument("--out", required=True, help="Tcl file to write")
    args = parser.parse_args()
    try:
        changed = read_changed(args.nets)
        design = Design(args.lef, args.routed)
        lines = [f"# wire encoder calls for {len(changed)} nets, written by scripts/keepout_wires.py from {args.routed}"]
        tapered = 0
        for name, kind in changed.items():
            if kind != "new":
                raise DefError(f"net {name}: kind {kind}, where the keep-out route routes whole nets")
            if name not in design.nets:
                raise DefError(f"net {name} is not in {args.routed}")
            items = design.items(name)
            if not items:
                raise DefError(f"net {name} has no wiring in {args.routed}")
            lines.append(f"eco_wire_begin {{{name}}}")
            for item in items:
                if item[0] == "segment":
                    lines.append(f"eco_wire_path {item[1]}" + (" taper" if item[4] else ""))
                    tapered += bool(item[4])
                    lines.append(f"eco_wire_point {point_text(item[2])}")
                    lines.append(f"eco_wire_point {point_text(item[3])}")
                elif item[0] == "via":
                    lines.append(f"eco_wire_path {item[1]}")
                    lines.append(f"eco_wire_point {point_text(item[2])}")
                    lines.append(f"eco_wire_via {item[3]}")
                else:
                    lines.append(f"eco_wire_path {item[1]}")
                    lines.append(f"eco_wire_point {point_text(item[2])}")
                    lines.append("eco_wire_rect " + " ".join(str(v) for v in item[3]))
            lines.append("eco_wire_end")
    except DefError as error:
        print(f"keepout wires: error: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"keepout wires: wiring of {len(changed)} nets written to {args.out}, {tapered} tapered segments")
    return 0


if __name__ == "__main__":
    sys.exit(main())
