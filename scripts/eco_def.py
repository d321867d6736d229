#!/usr/bin/env python3
"""DEF text steps of the hop_mismatch ECO route (flow/hop_mismatch_route.tcl).

hold    Copy a DEF with every regular net but the named ones turned into a special net,
        its wires written as special wires. The detailed router reads special wiring as
        fixed and routes only the regular nets that are left.
compare Fail unless the named nets' wiring is the same in two DEFs.
wires   Tabulate the named nets' wire length on each layer and their vias in two DEFs.
shapes  List the rectangles of every regular net's wires on some layers, for the ECO's
        choice of sites (flow/hop_mismatch_eco.tcl).
splice  Write the regular wiring of the named nets in a routed DEF as a Tcl script of
        wire encoder calls, which the ECO session runs on its own database.

Anything that this script does not know in the wiring (a taper, a mask, a virtual
wire, a non-default rule, a non-orthogonal segment, an unknown via) stops it.
"""
import argparse
import re
import sys


class DefError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error}")


def lef_via_rects(text):
    """Every technology via's rectangles in DEF units, by layer."""
    rects = {}
    for block in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
        name, body = block.group(1), block.group(2)
        layer = None
        for line in body.splitlines():
            words = line.split()
            if len(words) >= 2 and words[0].upper() == "LAYER":
                layer = words[1]
            elif words and words[0].upper() == "RECT":
                if layer is None or len(words) < 5:
                    raise DefError(f"via {name}: RECT not understood: {line.strip()}")
                box = tuple(round(float(v) * 1000) for v in words[1:5])
                rects.setdefault(name, []).append((layer, box))
    return rects


def lef_layers(text):
    """Routing layers' default widths and every via's layers, from a technology LEF."""
    widths = {}
    via_layers = {}
    for block in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
        name, body = block.group(1), block.group(2)
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            width = re.search(r"^\s*WIDTH\s+([0-9.]+)\s*;", body, re.M)
            if not width:
                raise DefError(f"routing layer {name} has no WIDTH in the LEF")
            widths[name] = float(width.group(1))
    for block in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
        name, body = block.group(1), block.group(2)
        via_layers[name] = re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M | re.I)
    if not widths:
        raise DefError("no routing layer found in the LEF")
    return widths, via_layers


def section(text, name):
    """Start and end offset of a DEF section's body, and its count."""
    start = re.search(rf"^{name}\s+(\d+)\s*;\s*\n", text, re.M)
    if not start:
        raise DefError(f"no {name} section in the DEF")
    end = re.search(rf"^END\s+{name}\s*\n", text[start.end():], re.M)
    if not end:
        raise DefError(f"{name} section has no end")
    return start.start(), start.end(), start.end() + end.start(), int(start.group(1))


def def_vias(text, via_layers):
    layers = dict(via_layers)
    try:
        _, body_start, body_end, _ = section(text, "VIAS")
    except DefError:
        return layers
    for statement in text[body_start:body_end].split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise DefError(f"unparsed VIAS statement: {statement.strip()[:80]}")
        name = tokens[1]
        if "+ LAYERS" in " ".join(tokens):
            index = tokens.index("LAYERS")
            layers[name] = tokens[index + 1:index + 4]
        else:
            layers[name] = [tokens[i + 1] for i, token in enumerate(tokens) if token == "RECT"]
    return layers


def statements(body):
    """The net statements of a NETS or SPECIALNETS body, each a list of tokens."""
    tokens = body.split()
    result = []
    current = None
    for token in tokens:
        if current is None:
            if token != "-":
                raise DefError(f"net statement does not start with '-': {token}")
            current = []
        if token == ";":
            result.append(current)
            current = None
        else:
            current.append(token)
    if current is not None:
        raise DefError("last net statement has no ';'")
    return result


def split_net(tokens):
    """Name, connections, plain attributes and the routing token lists of one net."""
    name = tokens[1]
    index = 2
    connections = []
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        connections.append(tokens[index:close + 1])
        index = close + 1
    attributes = []
    routes = []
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
        else:
            raise DefError(f"net {name}: attribute + {keyword} is not handled")
        index = following
    return name, connections, attributes, routes


def paths(name, route):
    """The paths of one routing statement: [layer, [items]], an item being
    ('point', x, y, ext), ('via', name) or ('rect', dx1, dy1, dx2, dy2)."""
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
        elif token in ("VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE", "SHAPE"):
            raise DefError(f"net {name}: {token} in the wiring is not handled")
        else:
            current[1].append(("via", token))
            index += 1
    return result


def walk(name, routes, widths, via_layers):
    """The wiring of one net as segments, vias and patches, each on its layer:
    ('segment', layer, start, end), ('via', layer, x, y, via) or
    ('rect', layer, x1, y1, x2, y2), a point being ('point', x, y, ext)."""
    for route in routes:
        for layer, items in paths(name, route):
            if layer not in widths:
                raise DefError(f"net {name}: layer {layer} is not a routing layer")
            previous = None
            for item in items:
                if item[0] == "point":
                    if previous is not None:
                        yield ("segment", layer, previous, item)
                    previous = item
                elif item[0] == "via":
                    if previous is None:
                        raise DefError(f"net {name}: via {item[1]} without a point")
                    if item[1] not in via_layers:
                        raise DefError(f"net {name}: via {item[1]} is not defined")
                    yield ("via", layer, previous[1], previous[2], item[1])
                    metals = [l for l in via_layers[item[1]] if l in widths]
                    others = [l for l in metals if l != layer]
                    if layer not in metals or len(others) != 1:
                        raise DefError(f"net {name}: via {item[1]} does not leave {layer}")
                    layer = others[0]
                    previous = ("point", previous[1], previous[2], None)
                else:
                    if previous is None:
                        raise DefError(f"net {name}: RECT without a point")
                    _, dx1, dy1, dx2, dy2 = item
                    x, y = previous[1], previous[2]
                    yield ("rect", layer, x + dx1, y + dy1, x + dx2, y + dy2)


def special_wiring(name, routes, widths, via_layers):
    """Special wiring lines that draw the same shapes as a net's regular wiring."""
    lines = []
    for shape in walk(name, routes, widths, via_layers):
        if shape[0] == "segment":
            _, layer, start, end = shape
            lines.extend(special_shape(name, layer, segment_box(name, widths[layer], start, end)))
        elif shape[0] == "via":
            _, layer, x, y, via = shape
            lines.append(f"+ ROUTED {layer} 0 ( {x} {y} ) {via}")
        else:
            lines.extend(special_shape(name, shape[1], shape[2:]))
    return lines


def special_path(layer, axis, low, high, start, end):
    """A special wire along an axis that the router reads as [start, end] x [low, high]."""
    width = high - low
    centre = (low + high) // 2
    if axis == "x":
        return f"+ ROUTED {layer} {width} ( {start + width // 2} {centre} ) ( {end - width // 2} {centre} )"
    return f"+ ROUTED {layer} {width} ( {centre} {start + width // 2} ) ( {centre} {end - width // 2} )"


def special_shape(name, layer, box):
    """Special wires that the detailed router reads as the given rectangle.

    The router extends every special wire by half its width at both ends of its long
    side, so a rectangle is written as a path that far short of its ends. A rectangle
    of odd width is written as two paths of the even width below it, one flush with
    each long edge. A square is written as two paths, one along each axis, each 2 DBU
    narrower than the square, so that only its four corner DBU are left out.
    """
    x1, y1, x2, y2 = box
    width, height = x2 - x1, y2 - y1
    if width <= 0 or height <= 0:
        raise DefError(f"net {name}: empty shape {box} on {layer}")
    if width == height:
        if width % 2 or width < 4:
            raise DefError(f"net {name}: square {box} on {layer} is not handled")
        return [special_path(layer, "x", y1 + 1, y2 - 1, x1, x2),
                special_path(layer, "y", x1 + 1, x2 - 1, y1, y2)]
    axis, low, high, start, end = ("x", y1, y2, x1, x2) if width > height else ("y", x1, x2, y1, y2)
    if (high - low) % 2 == 0:
        return [special_path(layer, axis, low, high, start, end)]
    return [special_path(layer, axis, low, high - 1, start, end),
            special_path(layer, axis, low + 1, high, start, end)]


def segment_box(name, width_um, start, end):
    """The rectangle of a regular wire segment, with its end extensions."""
    half = round(width_um * 1000) // 2
    _, x1, y1, e1 = start
    _, x2, y2, e2 = end
    e1 = half if e1 is None else e1
    e2 = half if e2 is None else e2
    if y1 == y2:
        if x1 > x2:
            x1, x2, e1, e2 = x2, x1, e2, e1
        return (x1 - e1, y1 - half, x2 + e2, y1 + half)
    if x1 == x2:
        if y1 > y2:
            y1, y2, e1, e2 = y2, y1, e2, e1
        return (x1 - half, y1 - e1, x1 + half, y2 + e2)
    raise DefError(f"net {name}: segment ({x1} {y1}) ({x2} {y2}) is not orthogonal")


def wire_shapes(name, routes, widths, via_rects):
    """Every rectangle of a net's regular wiring: (layer, x1, y1, x2, y2)."""
    via_layers = {via: [layer for layer, _ in rects] for via, rects in via_rects.items()}
    result = []
    for shape in walk(name, routes, widths, via_layers):
        if shape[0] == "segment":
            _, layer, start, end = shape
            result.append((layer, *segment_box(name, widths[layer], start, end)))
        elif shape[0] == "via":
            _, _, x, y, via = shape
            for via_layer, (x1, y1, x2, y2) in via_rects[via]:
                result.append((via_layer, x + x1, y + y1, x + x2, y + y2))
        else:
            result.append(shape[1:])
    return result


def shapes(args):
    lef = read_text(args.lef)
    widths, _ = lef_layers(lef)
    via_rects = lef_via_rects(lef)
    text = read_text(args.defin)
    _, n_body, n_end, _ = section(text, "NETS")
    layers = set(args.layers.split(","))
    count = 0
    with open(args.out, "w") as handle:
        handle.write(f"# wire shapes on {args.layers}, written by scripts/eco_def.py from {args.defin}\n")
        for tokens in statements(text[n_body:n_end]):
            name, _, _, routes = split_net(tokens)
            for shape in wire_shapes(name, routes, widths, via_rects):
                if shape[0] in layers:
                    handle.write(f"{{{name}}} {' '.join(str(v) for v in shape)}\n")
                    count += 1
    if count == 0:
        raise DefError(f"no wire shape on {args.layers}")
    print(f"eco def: {count} wire shapes on {args.layers} written to {args.out}")


def net_routes(path, names):
    text = read_text(path)
    _, n_body, n_end, _ = section(text, "NETS")
    found = {}
    for tokens in statements(text[n_body:n_end]):
        name, _, _, routes = split_net(tokens)
        if name in names:
            found[name] = routes
    return found


def compare(args):
    names = read_names(args.nets)
    first = net_routes(args.defs[0], names)
    second = net_routes(args.defs[1], names)
    differ = []
    for name in names:
        if name not in first or name not in second:
            raise DefError(f"net {name} is missing from {args.defs[0] if name not in first else args.defs[1]}")
        if not first[name]:
            raise DefError(f"net {name} has no wiring in {args.defs[0]}")
        if sorted(" ".join(r) for r in first[name]) != sorted(" ".join(r) for r in second[name]):
            differ.append(name)
    if differ:
        raise DefError("wiring differs between the DEFs: " + ", ".join(differ))
    print(f"eco def: the wiring of {len(names)} nets is the same in both DEFs")


def wire_figures(name, routes, widths, via_layers):
    """Length in um on each layer and the number of vias of a net's wiring."""
    lengths = {}
    vias = 0
    for shape in walk(name, routes, widths, via_layers):
        if shape[0] == "segment":
            _, layer, start, end = shape
            length = abs(end[1] - start[1]) + abs(end[2] - start[2])
            lengths[layer] = lengths.get(layer, 0) + length / 1000
        elif shape[0] == "via":
            vias += 1
    return lengths, vias


def wires(args):
    widths, via_layers = lef_layers(read_text(args.lef))
    via_layers = def_vias(read_text(args.after), via_layers)
    names = read_names(args.nets)
    before = net_routes(args.before, names)
    after = net_routes(args.after, names)
    layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
    print(f"{'net':40} {'wiring':7} " + " ".join(f"{l:>8}" for l in layers) + f" {'total':>8} {'vias':>5}")
    for name in names:
        if name not in after or not after[name]:
            raise DefError(f"net {name} has no wiring in {args.after}")
        for label, found in (("before", before), ("after", after)):
            if name not in found:
                print(f"{name:40} {label:7} (no such net)")
                continue
            lengths, vias = wire_figures(name, found[name], widths, via_layers)
            print(f"{name:40} {label:7} " + " ".join(f"{lengths.get(l, 0):8.1f}" for l in layers)
                  + f" {sum(lengths.values()):8.1f} {vias:5d}")


def read_names(path):
    names = [line.strip() for line in read_text(path).splitlines() if line.strip()]
    if not names:
        raise DefError(f"{path} names no net")
    return names


def hold(args):
    widths, via_layers = lef_layers(read_text(args.lef))
    text = read_text(args.defin)
    via_layers = def_vias(text, via_layers)
    routed = set(read_names(args.nets))
    n_start, n_body, n_end, n_count = section(text, "NETS")
    s_start, s_body, s_end, s_count = section(text, "SPECIALNETS")
    if not s_end < n_start:
        raise DefError("SPECIALNETS does not come before NETS")
    nets = statements(text[n_body:n_end])
    if len(nets) != n_count:
        raise DefError(f"NETS says {n_count} nets and holds {len(nets)}")
    kept = []
    special = []
    found = set()
    shapes = 0
    for tokens in nets:
        name, connections, attributes, routes = split_net(tokens)
        if name in routed:
            found.add(name)
            kept.append("    " + " ".join(tokens) + " ;\n")
            continue
        lines = special_wiring(name, routes, widths, via_layers)
        shapes += len(lines)
        head = "    - " + name + " " + " ".join(" ".join(c) for c in connections)
        use = [value for keyword, value in attributes if keyword == "USE"]
        if use:
            head += " + USE " + " ".join(use[0])
        special.append(head + "".join("\n      " + line for line in lines) + " ;\n")
    missing = routed - found
    if missing:
        raise DefError("nets to route not in the DEF: " + ", ".join(sorted(missing)))
    out = (text[:s_start] + f"SPECIALNETS {s_count + len(special)} ;\n" + text[s_body:s_end]
           + "".join(special) + text[s_end:n_start] + f"NETS {len(kept)} ;\n" + "".join(kept)
           + text[n_end:])
    with open(args.out, "w") as handle:
        handle.write(out)
    print(f"eco def: {len(special)} nets held as special wiring ({shapes} wires), "
          f"{len(kept)} nets left to route")


def splice(args):
    routed = read_names(args.nets)
    found = net_routes(args.defin, routed)
    lines = [f"# wire encoder calls for {len(routed)} nets, written by scripts/eco_def.py "
             f"from {args.defin}"]
    for name in routed:
        if name not in found:
            raise DefError(f"net {name} is not in the routed DEF")
        if not found[name]:
            raise DefError(f"net {name} has no wiring in the routed DEF")
        lines.append(f"eco_wire_begin {{{name}}}")
        for route in found[name]:
            for layer, items in paths(name, route):
                lines.append(f"eco_wire_path {layer}")
                for item in items:
                    if item[0] == "point":
                        lines.append(f"eco_wire_point {item[1]} {item[2]}"
                                     + ("" if item[3] is None else f" {item[3]}"))
                    elif item[0] == "via":
                        lines.append(f"eco_wire_via {item[1]}")
                    else:
                        lines.append("eco_wire_rect " + " ".join(str(v) for v in item[1:]))
        lines.append("eco_wire_end")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco def: wiring of {len(routed)} nets written to {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    held = commands.add_parser("hold")
    held.add_argument("--lef", required=True, help="technology LEF")
    held.add_argument("--def", dest="defin", required=True)
    held.add_argument("--nets", required=True, help="file naming the nets to route, one a line")
    held.add_argument("--out", required=True)
    spliced = commands.add_parser("splice")
    spliced.add_argument("--def", dest="defin", required=True, help="routed DEF")
    spliced.add_argument("--nets", required=True)
    spliced.add_argument("--out", required=True, help="Tcl script")
    shaped = commands.add_parser("shapes")
    shaped.add_argument("--lef", required=True, help="technology LEF")
    shaped.add_argument("--def", dest="defin", required=True)
    shaped.add_argument("--layers", required=True, help="layers, separated by commas")
    shaped.add_argument("--out", required=True)
    compared = commands.add_parser("compare")
    compared.add_argument("defs", nargs=2)
    compared.add_argument("--nets", required=True)
    reported = commands.add_parser("wires")
    reported.add_argument("--lef", required=True, help="technology LEF")
    reported.add_argument("--before", required=True)
    reported.add_argument("--after", required=True)
    reported.add_argument("--nets", required=True)
    args = parser.parse_args()
    try:
        {"hold": hold, "splice": splice, "shapes": shapes, "compare": compare, "wires": wires}[args.command](args)
    except DefError as error:
        print(f"eco def: error: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
