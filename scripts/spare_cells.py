# usage: openroad -python -no_splash -exit scripts/spare_cells.py --settings FILE [--settings FILE ...]
#          [--used FILE] [--keepout MICRONS] --command COMMAND DATABASE RECORD
# The list of used spares holds a line "instance pin net" for each signal pin of a spare
# gate that a change uses, and '#' comments.
import argparse
import collections
import os
import re
import sys

import odb

SPARE = re.compile(r"^spare_(\d+)_")
TIES = {"sg13g2_tielo": "low", "sg13g2_tiehi": "high"}
TIE_MASTERS = {level: master for master, level in TIES.items()}
REPEATER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
DOMAIN_GATES = ("core", "ringlet", "cfg")

failures = []


def fail(message):
    failures.append(message)


def read_used(path):
    used = collections.defaultdict(dict)
    if path is None:
        return used
    if not os.path.isfile(path):
        print(f"FAIL: list of used spares {path} is missing")
        sys.exit(1)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) != 3:
                print(f"FAIL: {path} line {number} is not 'instance pin net': {line.strip()}")
                sys.exit(1)
            instance, pin, net = fields
            if pin in used[instance]:
                fail(f"{instance}/{pin} is listed twice in {path}")
            used[instance][pin] = net
    return used


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2).strip("{}").split()
    for name in ("spare_islands", "spare_cells", "tie_fanout", "scan_flop"):
        if name not in settings:
            print(f"FAIL: {name} is set in none of {', '.join(paths)}")
            sys.exit(1)
    return settings


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def upstream(net):
    """The net in front of a repeater that drives this one, if any."""
    source = driver(net)
    if source is None or not REPEATER.match(source.getInst().getMaster().getName()):
        return None
    return source.getInst().findITerm("A").getNet()


def clock_domain(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(32):
        source = driver(net) if net else None
        if source is None:
            return None
        name = source.getInst().getName()
        for domain in DOMAIN_GATES:
            if name.endswith(f"u_clock_reset/u_{domain}_gate/u_cell"):
                return domain
        if "gcp" in source.getInst().getMaster().getName():
            net = source.getInst().findITerm("CLK").getNet()
        else:
            net = upstream(net)
    return None


def reaches_port(net, port):
    for _ in range(32):
        if net is None:
            return False
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        net = upstream(net)
    return False


def tied_pins(db, expected, scan_flop):
    """Pins that an island ties low and high, as the placement stage counts them."""
    pins = collections.Counter()
    for name, count in expected.items():
        if name == scan_flop:
            pins["low"] += count
            pins["high"] += count
            continue
        master = db.findMaster(name)
        if master is None:
            print(f"FAIL: spare master {name} is not in the libraries")
            sys.exit(1)
        inputs = [mterm for mterm in master.getMTerms() if mterm.getSigType() == "SIGNAL" and mterm.getIoType() == "INPUT"]
        pins["low"] += count * len(inputs)
    return pins


def logic_pins(inst, scan_flop):
    """Pins of an unlisted spare that carry logic: a tied input that no tie drives, or a
    gate output with loads."""
    found = []
    master = inst.getMaster().getName()
    for iterm in inst.getITerms():
        port = iterm.getMTerm().getName()
        net = iterm.getNet()
        if net is None:
            continue
        if iterm.isOutputSignal():
            if master != scan_flop and len(net.getITerms()) + len(net.getBTerms()) > 1:
                found.append(f"{port} drives {net.getName()}")
            continue
        if not iterm.isInputSignal() or (master == scan_flop and port not in ("D", "RESET_B")):
            continue
        source = driver(net)
        if net.getBTerms() or (source is not None and source.getInst().getMaster().getName() not in TIES):
            found.append(f"{port} on {net.getName()}")
    return found


def tie_loads(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return [other for other in iterm.getNet().getITerms() if other.isInputSignal()]
    return []


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def check_island(number, cells, expected, ties, settings, stitched, used):
    name = f"spare_{number:02d}"
    masters = collections.Counter(inst.getMaster().getName() for inst in cells)
    for master, count in list(expected.items()) + [(TIE_MASTERS[level], count) for level, count in ties.items()]:
        if masters[master] < count:
            fail(f"island {name} lacks {count - masters[master]} {master}")
    for master, count in masters.items():
        planned = expected.get(master, 0) + ties.get(TIES.get(master), 0)
        if count > planned:
            fail(f"island {name} has {count - planned} {master} more than planned")

    members = {inst.getName() for inst in cells}
    scan_flop = settings["scan_flop"][0]
    in_use = any(inst.getName() in used for inst in cells)
    domain = None
    for inst in cells:
        master = inst.getMaster().getName()
        listed = used.get(inst.getName())
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "FIXED"):
            fail(f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")
        if listed is None and (master == scan_flop) == inst.isDoNotTouch():
            fail(f"{inst.getName()} is {'' if inst.isDoNotTouch() else 'not '}dont_touch")
        if master in TIES:
            for iterm in inst.getITerms():
                kind = iterm.getMTerm().getSigType()
                if kind in ("POWER", "GROUND") and (iterm.getNet() is None or iterm.getNet().getSigType() != kind):
                    fail(f"{inst.getName()}/{iterm.getMTerm().getName()} is not on the {kind.lower()} net")
        if listed is None and master not in TIES:
            carried = logic_pins(inst, scan_flop)
            if carried:
                fail(f"used spare {inst.getName()} is not listed: {', '.join(carried)}")
                continue
        for iterm in inst.getITerms():
            port = iterm.getMTerm().getName()
            pin = f"{inst.getName()}/{port}"
            net = iterm.getNet()
            if listed is not None and port in listed:
                continue
            if iterm.isOutputSignal():
                if master in TIES:
                    # A tie that a used spare left without a load stays placed on its supply.
                    loads = tie_loads(inst)
                    if not loads and not in_use:
                        fail(f"{pin} drives nothing")
                    if len(loads) > int(settings["tie_fanout"][0]):
                        fail(f"{pin} drives {len(loads)} pins, more than {settings['tie_fanout'][0]}")
                    if any(load.getInst().getName() not in members for load in loads):
                        fail(f"{pin} drives a pin outside island {name}")
                    if loads and not net.isDoNotTouch():
                        fail(f"tie net {net.getName()} is not dont_touch")
                elif master != scan_flop and net is not None and len(net.getITerms()) + len(net.getBTerms()) > 1:
                    fail(f"{pin} is connected to {net.getName()}")
                continue
            if not iterm.isInputSignal():
                continue
            if master == scan_flop and port == "CLK":
                domain = clock_domain(inst)
                if domain is None:
                    fail(f"{pin} reaches no domain clock gate")
                continue
            if master == scan_flop and port == "SCE":
                if not reaches_port(net, "scan_en"):
                    fail(f"{pin} is not on the scan enable")
                continue
            if master == scan_flop and port == "SCD":
                if net is None and stitched:
                    fail(f"{pin} is open and the other flops are stitched")
                continue
            if net is None:
                fail(f"{pin} is open")
                continue
            source = driver(net)
            level = "high" if master == scan_flop and port == "RESET_B" else "low"
            if source is None or TIES.get(source.getInst().getMaster().getName()) != level:
                fail(f"{pin} is not tied {level}")
            elif source.getInst().getName() not in members:
                fail(f"{pin} is tied by {source.getInst().getName()}, outside island {name}")
    return domain


def via_metal2(via, cache):
    name = via.getName()
    if name not in cache:
        cache[name] = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in via.getBoxes()
                       if box.getTechLayer() is not None and box.getTechLayer().getName() == "Metal2"]
    return cache[name]


def metal2_shapes(net, cache):
    """Metal2 rectangles of a net's wires: segments, patches and via enclosures."""
    wire = net.getWire()
    if wire is None:
        return []
    shapes = []
    items = odb.dbWirePathItr()
    path = odb.dbWirePath()
    part = odb.dbWirePathShape()
    items.begin(wire)
    while items.getNextPath(path):
        while items.getNextShape(part):
            shape = part.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                shapes += [(x + x1, y + y1, x + x2, y + y2) for x1, y1, x2, y2 in via_metal2(via, cache)]
            elif shape.getTechLayer().getName() == "Metal2":
                shapes.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return shapes


def check_keepout(block, islands, gates, distance):
    """Fails every spare gate pin whose box, grown by the distance, holds Metal2 of a
    net that connects to no cell of the gate's island. Returns the pins and gates."""
    reach = round(distance * block.getDbUnitsPerMicron())
    step = 10 * block.getDbUnitsPerMicron()
    pins = []
    grid = collections.defaultdict(list)
    for number, cells in islands.items():
        for inst in cells:
            if inst.getMaster().getName() not in gates:
                continue
            for iterm in inst.getITerms():
                if iterm.getMTerm().getSigType() != "SIGNAL":
                    continue
                box = iterm.getBBox()
                left, bottom, right, top = box.xMin(), box.yMin(), box.xMax(), box.yMax()
                for x in range((left - reach) // step, (right + reach) // step + 1):
                    for y in range((bottom - reach) // step, (top + reach) // step + 1):
                        grid[x, y].append(len(pins))
                pins.append((number, f"{inst.getName()}/{iterm.getMTerm().getName()}", left, bottom, right, top))

    cache = {}
    closest = {}
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        members = None
        for x1, y1, x2, y2 in metal2_shapes(net, cache):
            near = set()
            for x in range(x1 // step, x2 // step + 1):
                for y in range(y1 // step, y2 // step + 1):
                    near.update(grid.get((x, y), ()))
            for index in near:
                number, pin, left, bottom, right, top = pins[index]
                if not (x2 > left - reach and x1 < right + reach and y2 > bottom - reach and y1 < top + reach):
                    continue
                if members is None:
                    members = {int(SPARE.match(iterm.getInst().getName()).group(1)) for iterm in net.getITerms()
                               if SPARE.match(iterm.getInst().getName())}
                if number in members:
                    continue
                gap = max(0, left - x2, x1 - right, bottom - y2, y1 - top)
                key = (pin, net.getName())
                closest[key] = min(gap, closest.get(key, gap))
    for (pin, name), gap in sorted(closest.items()):
        fail(f"{pin} has Metal2 of {name} {microns(block, gap):.3f} um away, within the keep-out of {distance} um")
    if closest:
        blocked = {pin for pin, _ in closest}
        fail(f"{counted(len({pin.split('/')[0] for pin in blocked}), 'spare gate')} with "
             f"{counted(len(blocked), 'pin')} in reach of Metal2 of "
             f"{counted(len({name for _, name in closest}), 'net')} outside their islands")
    return len(pins), len({pin[1].split("/")[0] for pin in pins})


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(v).ljust(w) for v, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def counted(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def spoken(items):
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", action="append", required=True)
    parser.add_argument("--used", help="list of used spares")
    parser.add_argument("--keepout", type=float, help="distance (um) from a spare gate pin that no Metal2 of a net "
                        "outside the gate's island may come within")
    parser.add_argument("--command", required=True)
    parser.add_argument("database")
    parser.add_argument("record")
    args = parser.parse_args()
    settings = read_settings(args.settings)
    pairs = settings["spare_cells"]
    expected = {pairs[i]: int(pairs[i + 1]) for i in range(0, len(pairs), 2)}
    used = read_used(args.used)

    if not os.path.isfile(args.database):
        print(f"FAIL: {args.database} is missing")
        sys.exit(1)
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, args.database)
    except Exception as error:
        print(f"FAIL: cannot read {args.database}: {error}")
        sys.exit(1)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"FAIL: no design in {args.database}")
        sys.exit(1)
    block = chip.getBlock()
    scan_flop = settings["scan_flop"][0]
    fanout = int(settings["tie_fanout"][0])
    ties = {level: (pins + fanout - 1) // fanout for level, pins in tied_pins(db, expected, scan_flop).items()}

    # used spares on their listed nets
    for instance, pins in sorted(used.items()):
        inst = block.findInst(instance)
        if inst is None:
            fail(f"listed spare {instance} is not in the database")
            continue
        master = inst.getMaster().getName()
        if not SPARE.match(instance) or master not in expected:
            fail(f"listed spare {instance} ({master}) is not a spare gate")
            continue
        for port, name in sorted(pins.items()):
            iterm = inst.findITerm(port)
            if iterm is None or iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                fail(f"listed pin {instance}/{port} is no signal pin of {master}")
            elif iterm.getNet() is None:
                fail(f"{instance}/{port} is open, listed on {name}")
            elif iterm.getNet().getName() != name:
                fail(f"{instance}/{port} is on {iterm.getNet().getName()}, listed on {name}")

    islands = collections.defaultdict(list)
    stitched = False
    for inst in block.getInsts():
        match = SPARE.match(inst.getName())
        if match:
            islands[int(match.group(1))].append(inst)
        elif inst.getMaster().getName() == scan_flop and inst.findITerm("SCD").getNet() is not None:
            stitched = True
    planned = int(settings["spare_islands"][0])
    if len(islands) != planned:
        fail(f"{len(islands)} spare islands, {planned} planned")
    elif sorted(islands) != list(range(planned)):
        fail(f"spare islands are not numbered from spare_00 to spare_{planned - 1:02d}")

    rows = []
    domains = collections.Counter()
    area = 0.0
    for number in sorted(islands):
        cells = sorted(islands[number], key=lambda inst: inst.getName())
        domain = check_island(number, cells, expected, ties, settings, stitched, used)
        domains[domain] += 1
        boxes = [inst.getBBox() for inst in cells]
        x = microns(block, (min(box.xMin() for box in boxes) + max(box.xMax() for box in boxes)) / 2)
        y = microns(block, (min(box.yMin() for box in boxes) + max(box.yMax() for box in boxes)) / 2)
        for index, inst in enumerate(cells):
            master = inst.getMaster()
            area += microns(block, master.getWidth()) * microns(block, master.getHeight())
            first = index == 0
            rows.append((f"spare_{number:02d}", f"{x:.1f}" if first else "", f"{y:.1f}" if first else "",
                         (domain or "none") if first else "", inst.getName(), master.getName())
                        + (("used" if inst.getName() in used else "",) if used else ()))

    if args.keepout is not None:
        gates = {master for master in expected if master != scan_flop}
        keepout_pins, keepout_gates = check_keepout(block, islands, gates, args.keepout)

    for message in failures:
        print(f"FAIL: {message}")
    if failures:
        sys.exit(1)

    count = sum(len(cells) for cells in islands.values())
    out = [f".. generated by {args.command}, do not edit\n\n"]
    out.append("Spare cells\n===========\n\n")
    clocked = [f"by {domain} in {domains[domain]}" for domain in DOMAIN_GATES if domains[domain]]
    clocked[0] += " islands"
    out.append(
        f"The database {args.database} holds {len(islands)} spare islands with {count} cells of "
        f"{area:,.0f} um2, ties included. Besides ties of its own, every island holds "
        + spoken([f"{n} {m}" for m, n in expected.items()])
        + ". Their scan flops are clocked " + spoken(clocked)
        + ". The location is the centre of the island's cells, and the domain is the one "
        "that its scan flop's clock is traced to.\n\n")
    header = ("island", "x (um)", "y (um)", "domain", "instance", "master")
    out.append(table(rows, header + (("use",) if used else ())))
    if used:
        users = {int(SPARE.match(instance).group(1)) for instance in used}
        idle = [inst for number in users for inst in islands[number]
                if inst.getMaster().getName() in TIES and not tie_loads(inst)]
        out.append("\nUsed spares\n-----------\n\n")
        out.append(
            f"The list {args.used} names {counted(len(used), 'spare gate')} in {counted(len(users), 'island')}, "
            "marked used above. Each listed pin is on its listed net. The ties of these islands are "
            "still placed on their supply"
            + (f", and {spoken(sorted(inst.getName() for inst in idle))} now drive{'s' if len(idle) == 1 else ''} "
               "no load" if idle else "")
            + ". Every other spare cell keeps its ties.\n\n")
        pins = [(instance, block.findInst(instance).getMaster().getName(), port, net)
                for instance in sorted(used) for port, net in sorted(used[instance].items())]
        out.append(table(pins, ("instance", "master", "pin", "net")))
    if args.keepout is not None:
        out.append("\nKeep-out\n--------\n\n")
        out.append(
            f"No Metal2 of a net outside its island lies within {args.keepout} um of any of the {keepout_pins:,} "
            f"signal pins of the {keepout_gates} spare gates, measured from the pin's box in x and y. The island's "
            "own nets (ties, used inputs and outputs, and the scan flop's chain, clock, reset and scan "
            "enable) and the supplies are not counted.\n")
    with open(args.record, "w") as handle:
        handle.write("".join(out))
    print(f"spare cells: {len(islands)} islands, {count} cells, {area:,.0f} um2, "
          + ", ".join(f"{d} {n}" for d, n in sorted(domains.items()))
          + (f", {len(used)} used" if used else "")
          + (f", {keepout_pins:,} gate pins clear by {args.keepout} um" if args.keepout is not None else "")
          + f", written to {args.record}")


main()
