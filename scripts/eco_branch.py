#!/usr/bin/env python3
"""DEF steps of the status_write ECO route, in which changed nets keep their wires.

shapes  List the rectangles of every regular net's wires on some layers, for the
        choice of spare gates.
cut     Copy a DEF in which the wires that reached a pin that left a changed net are
        cut back from that pin, below Via4.
hold    Copy a DEF for the held route: every regular net but the ones to route turns
        into special wiring, and a net that gains a pin keeps only its new pins and
        one block pin whose shapes are its kept wires on the routing layers.
splice  Write the kept wires and the routed branches of the changed nets as Tcl wire
        encoder calls.
compare Fail unless the changed nets' wires in the spliced DEF are the kept wires and
        the routed branches, shape for shape.
wires   Tabulate the changed nets' wire length on each layer and their vias in two DEFs.

The DEF parsing is scripts/eco_def.py's. Anything that it does not know in the wiring
stops the script.
"""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_def import (DefError, lef_layers, lef_via_rects, read_text, section, segment_box,  # noqa: E402
                     special_shape, statements)

CUT_TOP = "Metal4"
ROUTING = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def split_net(tokens):
    """Name, connections, attributes, routing token lists and non-default rule of a net."""
    name = tokens[1]
    index = 2
    connections = []
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        connections.append(tokens[index:close + 1])
        index = close + 1
    attributes = []
    routes = []
    rule = None
    while index < len(tokens):
        if tokens[index] != "+":
            raise DefError(f"net {name}: unparsed token {tokens[index]}")
        keyword = tokens[index + 1]
        following = index + 2
        while following < len(tokens) and tokens[following] != "+":
            following += 1
        value = tokens[index + 2:following]
        if keyword in ("ROUTED", "FIXED", "COVER"):
            routes.append(value)
        elif keyword in ("USE", "SOURCE", "WEIGHT"):
            attributes.append((keyword, value))
        elif keyword == "NONDEFAULTRULE":
            rule = value[0]
        else:
            raise DefError(f"net {name}: attribute + {keyword} is not handled")
        index = following
    return name, connections, attributes, routes, rule


def paths(name, route):
    """The paths of one routing statement as eco_def.paths gives them, with TAPER
    (the default width from there to the path's end) as an item ('taper',)."""
    result = []
    index = 0
    current = None
    last = None
    while index < len(route):
        token = route[index]
        if token == "NEW" or current is None:
            if token == "NEW":
                index += 1
            current = [route[index], []]
            result.append(current)
            index += 1
            last = None
            continue
        if token == "(":
            close = route.index(")", index)
            values = route[index + 1:close]
            if len(values) not in (2, 3):
                raise DefError(f"net {name}: point {' '.join(values)} not understood")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) == 3 else None
            current[1].append(("point", x, y, ext))
            last = (x, y)
            index = close + 1
        elif token == "RECT":
            if route[index + 1] != "(" or route[index + 6] != ")":
                raise DefError(f"net {name}: RECT not understood")
            current[1].append(("rect",) + tuple(int(v) for v in route[index + 2:index + 6]))
            index += 7
        elif token == "TAPER":
            current[1].append(("taper",))
            index += 1
        elif token in ("VIRTUAL", "MASK", "TAPERRULE", "STYLE", "SHAPE"):
            raise DefError(f"net {name}: {token} in the wiring is not handled")
        else:
            current[1].append(("via", token))
            index += 1
    return result


def rule_widths(text, widths):
    """Wire widths of each non-default rule of a DEF, in um, by layer."""
    rules = {}
    try:
        _, body, end, _ = section(text, "NONDEFAULTRULES")
    except DefError:
        return rules
    for statement in text[body:end].split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise DefError(f"unparsed NONDEFAULTRULES statement: {statement.strip()[:80]}")
        layers = dict(widths)
        for i, token in enumerate(tokens):
            if token == "LAYER":
                if tokens[i + 2] != "WIDTH":
                    raise DefError(f"rule {tokens[1]}: layer {tokens[i + 1]} has no width")
                layers[tokens[i + 1]] = int(tokens[i + 3]) / 1000
        rules[tokens[1]] = layers
    return rules


class Design:
    """A DEF's nets with the technology's widths and vias."""

    def __init__(self, lef_path, def_path):
        lef = read_text(lef_path)
        self.widths, self.via_layers = lef_layers(lef)
        self.via_rects = lef_via_rects(lef)
        self.text = read_text(def_path)
        self.rules = rule_widths(self.text, self.widths)
        self.n_start, self.n_body, self.n_end, count = section(self.text, "NETS")
        self.nets = collections.OrderedDict()
        for tokens in statements(self.text[self.n_body:self.n_end]):
            net = split_net(tokens)
            self.nets[net[0]] = (tokens,) + net[1:]
        if len(self.nets) != count:
            raise DefError(f"{def_path}: NETS says {count} nets and holds {len(self.nets)}")

    def widths_of(self, name):
        rule = self.nets[name][4]
        if rule is None:
            return self.widths
        if rule not in self.rules:
            raise DefError(f"net {name}: rule {rule} is not defined")
        return self.rules[rule]

    def items(self, name):
        """A net's wiring as single items: ('segment', layer, start, end),
        ('via', layer, point, via) or ('rect', layer, point, box), a point being
        (x, y, ext)."""
        result = []
        for route in self.nets[name][3]:
            for layer, elements in paths(name, route):
                previous = None
                taper = False
                for element in elements:
                    if element[0] == "taper":
                        taper = True
                    elif element[0] == "point":
                        point = (element[1], element[2], element[3])
                        if previous is not None:
                            result.append(("segment", layer, previous, point, taper))
                        previous = point
                    elif element[0] == "via":
                        if previous is None or element[1] not in self.via_layers:
                            raise DefError(f"net {name}: via {element[1]} not understood")
                        result.append(("via", layer, previous, element[1]))
                        metals = [l for l in self.via_layers[element[1]] if l in self.widths]
                        others = [l for l in metals if l != layer]
                        if layer not in metals or len(others) != 1:
                            raise DefError(f"net {name}: via {element[1]} does not leave {layer}")
                        layer = others[0]
                        previous = (previous[0], previous[1], None)
                    else:
                        if previous is None:
                            raise DefError(f"net {name}: RECT without a point")
                        result.append(("rect", layer, previous, element[1:]))
        return result

    def shapes(self, name, items):
        """Rectangles of single items: (layer, x1, y1, x2, y2)."""
        widths = self.widths_of(name)
        result = []
        for item in items:
            kind, layer, point = item[0], item[1], item[2]
            if kind == "segment":
                width = self.widths[layer] if item[4] else widths[layer]
                box = segment_box(name, width, ("point",) + point, ("point",) + item[3])
                result.append((layer,) + box)
            elif kind == "via":
                if item[3] not in self.via_rects:
                    raise DefError(f"net {name}: via {item[3]} has no shapes in the LEF")
                for via_layer, (x1, y1, x2, y2) in self.via_rects[item[3]]:
                    result.append((via_layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
            else:
                dx1, dy1, dx2, dy2 = item[3]
                result.append((layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
        return result


def via_span(design, via, layer):
    """The two routing layers of a via, lower first."""
    metals = [l for l in design.via_layers[via] if l in design.widths]
    return sorted(metals, key=ROUTING.index)


def routing_text(items):
    """DEF regular wiring of single items, one path each."""
    parts = []
    for item in items:
        kind, layer, point = item[0], item[1], item[2]
        start = f"( {point[0]} {point[1]}" + ("" if point[2] is None else f" {point[2]}") + " )"
        if kind == "segment":
            end = item[3]
            parts.append(f"{layer} {'TAPER ' if item[4] else ''}{start} ( {end[0]} {end[1]}"
                         + ("" if end[2] is None else f" {end[2]}") + " )")
        elif kind == "via":
            parts.append(f"{layer} {start} {item[3]}")
        else:
            parts.append(f"{layer} {start} RECT ( {' '.join(str(v) for v in item[3])} )")
    return " NEW ".join(parts)


def read_pins(path):
    """Pins of the edit: (action, net, instance, pin, box)."""
    pins = []
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) != 8 or words[0] not in ("leave", "join", "stay"):
            raise DefError(f"{path}: line not understood: {line}")
        pins.append((words[0], words[1], words[2], words[3], tuple(int(v) for v in words[4:8])))
    return pins


def read_changed(path):
    changed = collections.OrderedDict()
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) != 2 or words[1] not in ("new", "gains", "tie"):
            raise DefError(f"{path}: line not understood: {line}")
        changed[words[0]] = words[1]
    if not changed:
        raise DefError(f"{path} names no net")
    return changed


def end_point(coordinates, item):
    """A piece's end: the segment's own end with its extension, or a plain point."""
    for point in (item[2], item[3]):
        if coordinates == point[:2]:
            return point
    return coordinates + (None,)


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def cut_back(design, name, items, leaving, staying):
    """The items left once the wires that served only the leaving pins are taken
    down, from each such pin towards the rest of the net, stopping at a pin that
    stays, at a branch point, and at Via4 or anything above Metal4."""
    top = ROUTING.index(CUT_TOP)
    points = collections.defaultdict(set)
    for item in items:
        layer, point = item[1], item[2]
        if item[0] == "segment":
            points[layer].add(point[:2])
            points[layer].add(item[3][:2])
        elif item[0] == "via":
            for metal in via_span(design, item[3], layer):
                points[metal].add(point[:2])
        else:
            points[layer].add(point[:2])
    # segments split at every point that lies inside them
    edges = []
    for index, item in enumerate(items):
        layer = item[1]
        if item[0] == "segment":
            (x1, y1, _), (x2, y2, _) = item[2], item[3]
            on = sorted(p for p in points[layer] if min(x1, x2) <= p[0] <= max(x1, x2)
                        and min(y1, y2) <= p[1] <= max(y1, y2) and (p[0] == x1 == x2 or p[1] == y1 == y2))
            for a, b in zip(on, on[1:]):
                edges.append((index, (layer,) + a, (layer,) + b))
        elif item[0] == "via":
            low, high = via_span(design, item[3], layer)
            edges.append((index, (low,) + item[2][:2], (high,) + item[2][:2]))
    incident = collections.defaultdict(set)
    for number, (_, a, b) in enumerate(edges):
        incident[a].add(number)
        incident[b].add(number)

    def at_pin(node, boxes):
        return node[0] == "Metal1" and any(inside(box, node[1], node[2]) for box in boxes)

    removed_edges = set()
    removed_nodes = set()
    for box in leaving:
        frontier = [node for node in incident if at_pin(node, [box])]
        while frontier:
            node = frontier.pop()
            if node in removed_nodes or at_pin(node, staying):
                continue
            live = [e for e in incident[node] if e not in removed_edges]
            if len(live) > 1:
                continue
            removed_nodes.add(node)
            if not live:
                continue
            index, a, b = edges[live[0]]
            item = items[index]
            highest = item[1] if item[0] == "segment" else via_span(design, item[3], item[1])[1]
            if ROUTING.index(highest) > top:
                continue
            removed_edges.add(live[0])
            frontier.append(b if a == node else a)

    # what is left of each item
    kept = []
    pieces = collections.defaultdict(list)
    for number, (index, a, b) in enumerate(edges):
        pieces[index].append((number, a, b))
    for index, item in enumerate(items):
        if item[0] == "rect":
            node = (item[1],) + item[2][:2]
            if node not in removed_nodes:
                kept.append(item)
        elif item[0] == "via":
            if pieces[index][0][0] not in removed_edges:
                kept.append(item)
        else:
            left = [(a, b) for number, a, b in pieces[index] if number not in removed_edges]
            if len(left) == len(pieces[index]):
                kept.append(item)
                continue
            for a, b in left:
                kept.append(("segment", item[1], end_point(a[1:], item), end_point(b[1:], item), item[4]))
    return kept, len(edges) - len(removed_edges), len(removed_edges)


def net_statement(name, connections, attributes, routes_text, rule):
    text = "    - " + name + " " + " ".join(" ".join(c) for c in connections)
    if rule:
        text += f" + NONDEFAULTRULE {rule}"
    if routes_text:
        text += " + ROUTED " + routes_text
    for keyword, value in attributes:
        text += f" + {keyword} " + " ".join(value)
    return text + " ;\n"


def lengths_by_layer(design, name, items):
    result = collections.Counter()
    vias = 0
    for item in items:
        if item[0] == "segment":
            result[item[1]] += (abs(item[3][0] - item[2][0]) + abs(item[3][1] - item[2][1])) / 1000
        elif item[0] == "via":
            vias += 1
    return result, vias


def cut(args):
    design = Design(args.lef, args.defin)
    changed = read_changed(args.nets)
    pins = read_pins(args.pins)
    lines = []
    replaced = {}
    for name, kind in changed.items():
        if kind == "new":
            continue
        if name not in design.nets:
            raise DefError(f"net {name} is not in {args.defin}")
        leaving = [box for action, net, _, _, box in pins if action == "leave" and net == name]
        staying = [box for action, net, _, _, box in pins if action == "stay" and net == name]
        if not leaving:
            continue
        items = design.items(name)
        kept, _, removed = cut_back(design, name, items, leaving, staying)
        before, _ = lengths_by_layer(design, name, items)
        after, _ = lengths_by_layer(design, name, kept)
        lines.append(f"eco cut: {name}: {len(leaving)} pins left, {removed} wire pieces taken down, "
                     + ", ".join(f"{layer} {before[layer]:.2f} to {after[layer]:.2f} um"
                                 for layer in ROUTING if before[layer] or after[layer]))
        tokens, connections, attributes, _, rule = design.nets[name]
        replaced[name] = net_statement(name, connections, attributes, routing_text(kept), rule)
    body = []
    for name, (tokens, *_rest) in design.nets.items():
        body.append(replaced.get(name, "    " + " ".join(tokens) + " ;\n"))
    out = design.text[:design.n_body] + "".join(body) + design.text[design.n_end:]
    with open(args.out, "w") as handle:
        handle.write(out)
    print("\n".join(lines) if lines else "eco cut: no pin left a net")


def held_wiring(design, name):
    """Special wiring lines that draw the same shapes as a net's regular wiring."""
    lines = []
    for item in design.items(name):
        if item[0] == "via":
            lines.append(f"+ ROUTED {item[1]} 0 ( {item[2][0]} {item[2][1]} ) {item[3]}")
        else:
            shape = design.shapes(name, [item])[0]
            lines.extend(special_shape(name, shape[0], shape[1:]))
    return lines


def touches(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def split_tap(design, name, items, start):
    """The shapes on the start shape's layer that touch it, directly or through
    each other, and special wiring lines for the rest of the items."""
    layer = start[0]
    on_layer = []
    for index, item in enumerate(items):
        for shape in design.shapes(name, [item]):
            if shape[0] == layer:
                on_layer.append((index, shape))
    tap = {start}
    grown = True
    while grown:
        grown = False
        for _, shape in on_layer:
            if shape not in tap and any(touches(shape, t) for t in tap):
                tap.add(shape)
                grown = True
    in_tap = {index for index, shape in on_layer if shape in tap}
    lines = []
    for index, item in enumerate(items):
        if index not in in_tap:
            if item[0] == "via":
                lines.append(f"+ ROUTED {item[1]} 0 ( {item[2][0]} {item[2][1]} ) {item[3]}")
            else:
                shape = design.shapes(name, [item])[0]
                lines.extend(special_shape(name, shape[0], shape[1:]))
        elif item[0] == "via":
            # the via's other metal is held; its cut is left out
            for shape in design.shapes(name, [item]):
                if shape[0] in design.widths and shape[0] != layer:
                    lines.extend(special_shape(name, shape[0], shape[1:]))
    return sorted(tap), lines


def hold(args):
    design = Design(args.lef, args.defin)
    changed = read_changed(args.nets)
    pins = read_pins(args.pins)
    text = design.text
    s_start, s_body, s_end, s_count = section(text, "SPECIALNETS")
    p_start, p_body, p_end, p_count = section(text, "PINS")
    if not (p_end < s_start and s_end < design.n_start):
        raise DefError("PINS, SPECIALNETS and NETS are not in that order")
    kept = []
    special = []
    taps = []
    routed = []
    for name, (tokens, connections, attributes, routes, rule) in design.nets.items():
        kind = changed.get(name)
        if kind == "new":
            kept.append("    " + " ".join(tokens) + " ;\n")
            routed.append(name)
            continue
        if kind == "gains":
            new_pins = [(inst, pin) for action, net, inst, pin, _ in pins if action == "join" and net == name]
            if not new_pins:
                raise DefError(f"net {name} gains no pin")
            items = design.items(name)
            segments = [item for item in items if item[0] == "segment"]
            shapes = [s for s in design.shapes(name, segments) if s[0] in ROUTING[1:ROUTING.index(CUT_TOP) + 1]
                      and max(s[3] - s[1], s[4] - s[2]) >= 1000]
            if not shapes:
                raise DefError(f"net {name} keeps no wire of 1 um or more on Metal2 to {CUT_TOP} to join")
            # The branch joins the kept wire nearest to its new pin. That wire and all
            # that touches it on its layer become a block pin of the net, and the rest
            # of the kept wires is held with the old pins as a special net of its own.
            boxes = [box for action, net, _, _, box in pins if action == "join" and net == name]
            x = (boxes[0][0] + boxes[0][2]) // 2
            y = (boxes[0][1] + boxes[0][3]) // 2
            shape = min(shapes, key=lambda s: (max(s[1] - x, 0, x - s[3]) + max(s[2] - y, 0, y - s[4]), s))
            tap_shapes, held_lines = split_tap(design, name, items, shape)
            tap = f"eco_tap_{len(taps)}"
            taps.append(f"    - {tap} + NET {name} + DIRECTION INPUT + USE SIGNAL\n      + PORT\n"
                        + "".join(f"        + LAYER {t[0]} ( {t[1]} {t[2]} ) ( {t[3]} {t[4]} )\n" for t in tap_shapes)
                        + "        + FIXED ( 0 0 ) N ;\n")
            print(f"eco hold: {name} joins {len(tap_shapes)} {shape[0]} shapes of its kept wires, the nearest "
                  f"{(abs((shape[1] + shape[3]) // 2 - x) + abs((shape[2] + shape[4]) // 2 - y)) / 1000:.1f} um "
                  "from its new pin")
            old_pins = [c for c in connections if (c[1], c[2]) not in new_pins]
            special.append("    - " + name + "__kept " + " ".join(" ".join(c) for c in old_pins)
                           + "".join("\n      " + line for line in held_lines) + " ;\n")
            connections = [["(", "PIN", tap, ")"]] + [["(", inst, pin, ")"] for inst, pin in new_pins]
            kept.append(net_statement(name, connections, attributes, "", None))
            routed.append(name)
            continue
        lines = held_wiring(design, name)
        head = "    - " + name + " " + " ".join(" ".join(c) for c in connections)
        use = [value for keyword, value in attributes if keyword == "USE"]
        if use:
            head += " + USE " + " ".join(use[0])
        special.append(head + "".join("\n      " + line for line in lines) + " ;\n")
    missing = set(changed) - set(design.nets)
    if missing:
        raise DefError("changed nets not in the DEF: " + ", ".join(sorted(missing)))
    out = (text[:p_start] + f"PINS {p_count + len(taps)} ;\n" + text[p_body:p_end] + "".join(taps)
           + text[p_end:s_start] + f"SPECIALNETS {s_count + len(special)} ;\n" + text[s_body:s_end]
           + "".join(special) + text[s_end:design.n_start] + f"NETS {len(kept)} ;\n" + "".join(kept)
           + text[design.n_end:])
    with open(args.out, "w") as handle:
        handle.write(out)
    with open(args.routed, "w") as handle:
        handle.write("\n".join(routed) + "\n")
    print(f"eco hold: {len(special)} nets held as special wiring, {len(routed)} nets to route, "
          f"{len(taps)} of them joining their kept wires")


def expected_items(kept_design, routed_design, name, kind):
    items = []
    if kind != "new":
        items += kept_design.items(name)
    if kind != "tie":
        if name not in routed_design.nets:
            raise DefError(f"net {name} is not in the routed DEF")
        branch = routed_design.items(name)
        if not branch:
            raise DefError(f"net {name} has no routed wire")
        items += branch
    return items


def splice(args):
    changed = read_changed(args.nets)
    kept_design = Design(args.lef, args.kept)
    routed_design = Design(args.lef, args.routed)
    lines = [f"# wire encoder calls for {len(changed)} nets, written by scripts/eco_branch.py "
             f"from {args.kept} and {args.routed}"]
    for name, kind in changed.items():
        items = expected_items(kept_design, routed_design, name, kind)
        lines.append(f"eco_wire_begin {{{name}}}")
        for item in items:
            lines.append(f"eco_wire_path {item[1]}")
            point = item[2]
            lines.append(f"eco_wire_point {point[0]} {point[1]}" + ("" if point[2] is None else f" {point[2]}"))
            if item[0] == "segment":
                end = item[3]
                lines.append(f"eco_wire_point {end[0]} {end[1]}" + ("" if end[2] is None else f" {end[2]}"))
            elif item[0] == "via":
                lines.append(f"eco_wire_via {item[3]}")
            else:
                lines.append("eco_wire_rect " + " ".join(str(v) for v in item[3]))
        lines.append("eco_wire_end")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco splice: wiring of {len(changed)} nets written to {args.out}")


def compare(args):
    changed = read_changed(args.nets)
    kept_design = Design(args.lef, args.kept)
    routed_design = Design(args.lef, args.routed)
    spliced = Design(args.lef, args.spliced)
    differ = []
    for name, kind in changed.items():
        expected = collections.Counter(kept_design.shapes(name, expected_items(kept_design, routed_design, name, kind)))
        if name not in spliced.nets:
            raise DefError(f"net {name} is not in {args.spliced}")
        found = collections.Counter(spliced.shapes(name, spliced.items(name)))
        if expected != found:
            differ.append(f"{name} ({sum((expected - found).values())} shapes missing, "
                          f"{sum((found - expected).values())} extra)")
    if differ:
        raise DefError("wiring differs from the kept and routed wires: " + ", ".join(differ))
    print(f"eco compare: the wiring of {len(changed)} nets is the kept wires and the routed branches, shape for shape")


def wires(args):
    changed = read_changed(args.nets)
    before = Design(args.lef, args.before)
    after = Design(args.lef, args.after)
    layers = ROUTING[:5]
    print(f"{'net':36} {'kind':5} {'wiring':7} " + " ".join(f"{l:>8}" for l in layers) + f" {'vias':>5}")
    for name, kind in changed.items():
        for label, design in (("before", before), ("after", after)):
            if name not in design.nets:
                print(f"{name:36} {kind:5} {label:7} (no such net)")
                continue
            lengths, vias = lengths_by_layer(design, name, design.items(name))
            print(f"{name:36} {kind:5} {label:7} " + " ".join(f"{lengths[l]:8.2f}" for l in layers) + f" {vias:5d}")


def shapes(args):
    design = Design(args.lef, args.defin)
    layers = set(args.layers.split(","))
    count = 0
    with open(args.out, "w") as handle:
        handle.write(f"# wire shapes on {args.layers}, written by scripts/eco_branch.py from {args.defin}\n")
        for name in design.nets:
            for shape in design.shapes(name, design.items(name)):
                if shape[0] in layers:
                    handle.write(f"{{{name}}} {' '.join(str(v) for v in shape)}\n")
                    count += 1
    if count == 0:
        raise DefError(f"no wire shape on {args.layers}")
    print(f"eco shapes: {count} wire shapes on {args.layers} written to {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True, help="technology LEF")
    commands = parser.add_subparsers(dest="command", required=True)
    shaped = commands.add_parser("shapes")
    shaped.add_argument("--def", dest="defin", required=True)
    shaped.add_argument("--layers", required=True, help="layers, separated by commas")
    shaped.add_argument("--out", required=True)
    cutting = commands.add_parser("cut")
    cutting.add_argument("--def", dest="defin", required=True)
    cutting.add_argument("--nets", required=True, help="changed nets and their kinds")
    cutting.add_argument("--pins", required=True, help="pins that leave, join and stay")
    cutting.add_argument("--out", required=True)
    held = commands.add_parser("hold")
    held.add_argument("--def", dest="defin", required=True, help="DEF with the cut-back wires")
    held.add_argument("--nets", required=True)
    held.add_argument("--pins", required=True)
    held.add_argument("--out", required=True)
    held.add_argument("--routed", required=True, help="list of the nets to route, written")
    spliced = commands.add_parser("splice")
    spliced.add_argument("--kept", required=True, help="DEF with the cut-back wires")
    spliced.add_argument("--routed", required=True, help="DEF of the held route")
    spliced.add_argument("--nets", required=True)
    spliced.add_argument("--out", required=True, help="Tcl script")
    compared = commands.add_parser("compare")
    compared.add_argument("--kept", required=True)
    compared.add_argument("--routed", required=True)
    compared.add_argument("--spliced", required=True)
    compared.add_argument("--nets", required=True)
    reported = commands.add_parser("wires")
    reported.add_argument("--before", required=True)
    reported.add_argument("--after", required=True)
    reported.add_argument("--nets", required=True)
    args = parser.parse_args()
    try:
        {"shapes": shapes, "cut": cut, "hold": hold, "splice": splice, "compare": compare,
         "wires": wires}[args.command](args)
    except DefError as error:
        print(f"eco branch: error: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
