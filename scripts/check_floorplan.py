# usage: openroad -python -exit scripts/check_floorplan.py DATABASE SETTINGS[,SETTINGS...] [FLOORPLAN_DATABASE]
# Later settings files override earlier ones, as in the flow.
import re
import sys

import odb

TOLERANCE = 0.02
DIE_AREA_LIMIT = 2756300.0
SCAN_FLOP = "sg13g2_sdfrbpq_"
REPEATERS = ("sg13g2_buf_", "sg13g2_dlygate")
CHAINS = 8
MACRO_ORIENTATIONS = {"R0", "MX"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
DOMAIN_GATES = ("core", "ringlet", "cfg")

failures = []


def fail(message):
    failures.append(message)


def read_settings(paths):
    settings = {}
    for path in paths.split(","):
        read_settings_file(path, settings)
    return settings


def read_settings_file(path, settings):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                value = match.group(2).strip("{}")
                settings[match.group(1)] = value.split() if " " in value else value


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_area(block, box):
    return microns(block, box.xMax() - box.xMin()) * microns(block, box.yMax() - box.yMin())


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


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
        master = source.getInst().getMaster().getName()
        if "gcp" in master:
            net = source.getInst().findITerm("CLK").getNet()
        elif master.startswith("sg13g2_buf") or master.startswith("sg13g2_dlygate"):
            # the clock stage pads early leaves with delay cells
            net = source.getInst().findITerm("A").getNet()
        else:
            return None
    return None


def check_area(block, settings):
    core = block.getCoreArea()
    width = microns(block, core.xMax() - core.xMin())
    height = microns(block, core.yMax() - core.yMin())
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macros += area
        else:
            cells += area
    utilization = (cells + macros) / (width * height)
    # the fixed outline of the specification's Floorplan section
    fixed_width, fixed_height = float(settings["core_width"]), float(settings["core_height"])
    if abs(width - fixed_width) > 1e-3 or abs(height - fixed_height) > 1e-3:
        fail(f"core {width:.2f} x {height:.2f} um, fixed at {fixed_width:.2f} x {fixed_height:.2f}")
    die = block.getDieArea()
    die_area = microns(block, die.xMax() - die.xMin()) * microns(block, die.yMax() - die.yMin())
    die_limit = float(settings.get("die_area_limit", DIE_AREA_LIMIT))
    if die_area > die_limit:
        fail(f"die {die_area:,.0f} um2 over the specification's {die_limit:,.0f} um2")
    if abs(utilization - 0.50) > TOLERANCE:
        fail(f"starting utilization {utilization:.3f} against 0.50")
    aspect = height / width
    if height <= width or abs(aspect - 1.4) > TOLERANCE:
        fail(f"core {width:.1f} x {height:.1f} um, aspect {aspect:.3f} against 1.4 with the long side north-south")
    print(f"core {width:.2f} x {height:.2f} um, die {die_area:,.0f} um2, utilization {utilization:.3f}")


def check_macros(block, settings):
    halo = float(settings["macro_halo"])
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if len(macros) != 9:
        fail(f"{len(macros)} macros, 9 planned")
    west_sides = set()
    for inst in macros:
        if inst.getOrient() not in MACRO_ORIENTATIONS:
            fail(f"{inst.getName()} in {inst.getOrient()}")
        west_sides.add(inst.getBBox().xMin())
    if len(west_sides) > 1:
        fail("macros are not flush with the column's west side")

    # keep-outs: no row and no cell inside a macro's halo
    margin = int(halo * block.getDbUnitsPerMicron()) - 1
    for inst in macros:
        box = inst.getBBox()
        x0, y0, x1, y1 = box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin
        for row in block.getRows():
            r = row.getBBox()
            if r.xMin() < x1 and x0 < r.xMax() and r.yMin() < y1 and y0 < r.yMax():
                fail(f"row {row.getName()} inside the keep-out of {inst.getName()}")
                break
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        x, y = inst.getLocation()
        for macro in macros:
            box = macro.getBBox()
            if box.xMin() - margin < x < box.xMax() + margin and box.yMin() - margin < y < box.yMax() + margin:
                fail(f"{inst.getName()} inside the keep-out of {macro.getName()}")
                break

    # Metal5 straps over the macros take at most their share of its tracks
    limit = float(settings["strap_metal5_track_limit"])
    for inst in macros:
        box = inst.getBBox()
        blocked = 0.0
        for net in block.getNets():
            if not net.isSpecial():
                continue
            for swire in net.getSWires():
                for shape in swire.getWires():
                    if shape.isVia() or shape.getTechLayer().getName() != "Metal5":
                        continue
                    if shape.xMin() < box.xMax() and box.xMin() < shape.xMax() and box.yMin() <= shape.yMin() and shape.yMax() <= box.yMax():
                        blocked += microns(block, shape.yMax() - shape.yMin()) + 0.68
        share = blocked / microns(block, box.yMax() - box.yMin())
        if share > limit:
            fail(f"Metal5 straps take {share:.0%} of the tracks over {inst.getName()}")


def edge_of(block, bterm):
    die = block.getDieArea()
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.xMin() <= die.xMin():
                return "west", box
            if box.xMax() >= die.xMax():
                return "east", box
            if box.yMax() >= die.yMax():
                return "north", box
            if box.yMin() <= die.yMin():
                return "south", box
    return None, None


def check_pins(block, settings):
    die = block.getDieArea()
    middle = (die.yMin() + die.yMax()) / 2
    column_east = max(inst.getBBox().xMax() for inst in block.getInsts() if inst.getMaster().isBlock())
    span = float(settings["clock_pin_span"]) * block.getDbUnitsPerMicron()
    test_ports = re.compile(r"^(clk_core|scan_clk|rst_.*|test_mode|scan_en|scan_in.*|scan_out.*|clock_phase.*)$")
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    if box.getTechLayer().getName() != "TopMetal1":
                        fail(f"supply pin {name} on {box.getTechLayer().getName()}")
            continue
        edge, box = edge_of(block, bterm)
        if edge is None:
            fail(f"{name} is not on the die's edge")
            continue
        if box.getTechLayer().getName() not in SIGNAL_LAYERS:
            fail(f"{name} on {box.getTechLayer().getName()}")
        y = (box.yMin() + box.yMax()) / 2
        x = (box.xMin() + box.xMax()) / 2
        if name.startswith("ringlet0_"):
            ok = edge == "west" and y > middle
        elif name.startswith("ringlet1_"):
            ok = edge == "west" and y < middle
        elif name.startswith("client_"):
            ok = edge == "east"
        elif name.startswith("cfg_"):
            ok = edge == "north"
        elif name.startswith("pass_in"):
            ok = edge == "north" and x >= column_east
        elif name.startswith("pass_out"):
            ok = edge == "south" and x >= column_east
        elif test_ports.match(name):
            ok = edge == "east" and abs(y - middle) <= span / 2
        else:
            ok = False
        if not ok:
            fail(f"{name} on the {edge} edge at ({microns(block, x):.1f}, {microns(block, y):.1f}) um")


def through_repeaters(net, port):
    """The net behind the buffers that repair put on a scan net, where the next scan input or the chain's port is."""
    queue = [net]
    index = 0
    while index < len(queue) and index < 256:
        current = queue[index]
        index += 1
        if any(bterm.getName() == port for bterm in current.getBTerms()) or any(it.getMTerm().getName() == "SCD" for it in current.getITerms()):
            return current
        for iterm in current.getITerms():
            if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith(REPEATERS):
                for output in iterm.getInst().getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        queue.append(output.getNet())
    return net


def check_chains(block):
    scan_flops = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith("sg13g2_slgcp") or master.getName().startswith("sg13g2_lgcp"):
            continue
        if inst.findITerm("CLK") is not None and inst.findITerm("Q") is not None:
            if not master.getName().startswith(SCAN_FLOP):
                fail(f"{inst.getName()} is a {master.getName()}, not a scan flop")
            scan_flops.add(inst.getName())
    seen = set()
    for index in range(CHAINS):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        scan_out = block.findBTerm(f"scan_out[{index}]")
        if scan_in is None or scan_out is None or scan_in.getNet() is None:
            fail(f"chain {index} has no scan ports")
            continue
        net = through_repeaters(scan_in.getNet(), scan_out.getName())
        domains = set()
        last = None
        length = 0
        while net is not None and length <= len(scan_flops):
            nxt = [it for it in net.getITerms() if it.getMTerm().getName() == "SCD"]
            if len(nxt) != 1:
                break
            inst = nxt[0].getInst()
            if inst.getName() in seen:
                fail(f"{inst.getName()} is on two chains")
                break
            seen.add(inst.getName())
            domains.add(clock_domain(inst))
            last = inst
            length += 1
            net = inst.findITerm("Q").getNet()
            if net is not None:
                net = through_repeaters(net, scan_out.getName())
        if net is None or scan_out.getNet() is None or net.getId() != scan_out.getNet().getId():
            fail(f"chain {index} does not reach scan_out[{index}]")
        if len(domains) != 1 or None in domains:
            fail(f"chain {index} mixes clock domains {sorted(str(d) for d in domains)}")
        if last is not None and "stage_1" in last.getName():
            fail(f"chain {index} ends on synchronizer first stage {last.getName()}")
        print(f"chain {index}: {length} flops, {'/'.join(sorted(str(d) for d in domains))}")
    missing = scan_flops - seen
    if missing:
        fail(f"{len(missing)} scan flops on no chain, for example {sorted(missing)[0]}")


def check_layers(block, settings):
    layers = settings["signal_layers"]
    names = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
    if any(layer not in SIGNAL_LAYERS for layer in layers) or names.index(layers[1]) > names.index("Metal5"):
        fail(f"signal layers {layers} reach above Metal5")
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer()
                if layer is not None and layer.getName() == "TopMetal2":
                    fail(f"{net.getName()} has a shape on TopMetal2")
                    return


def main():
    if len(sys.argv) not in (3, 4):
        print("usage: check_floorplan.py DATABASE SETTINGS[,SETTINGS...] [FLOORPLAN_DATABASE]")
        sys.exit(2)
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"FAIL: no design in {sys.argv[1]}")
        sys.exit(1)
    block = chip.getBlock()
    settings = read_settings(sys.argv[2])
    # the starting utilization is held on the database that the core was sized for
    floorplan = block
    if len(sys.argv) == 4:
        floorplan_db = odb.dbDatabase.create()
        odb.read_db(floorplan_db, sys.argv[3])
        floorplan = floorplan_db.getChip().getBlock()
    check_area(floorplan, settings)
    check_macros(block, settings)
    check_pins(block, settings)
    check_chains(block)
    check_layers(block, settings)
    for message in failures:
        print(f"FAIL: {message}")
    if failures:
        sys.exit(1)
    print("floorplan and scan checks passed")


main()
