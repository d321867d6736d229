# usage: openroad -python -no_splash -exit scripts/cell_account.py --synth ODB --stages DIR --final ODB
#          [--after ODB ...] [--before-final ODB ...] --power TSV --report JSON --out RST
import argparse
import collections
import json
import os
import re
import sys

import odb

STAGES = [
    "2_1_floorplan", "2_2_macros", "2_3_pins", "2_4_scan", "2_5_pdn", "3_1_place", "3_2_scan_chains",
    "3_3_repair", "4_1_cts", "4_2_hold_func", "4_2_hold_capture", "4_2_hold_shift", "4_2_hold",
    "5_1_grt", "5_2_route", "5_3_clock", "6_1_eco", "6_final",
]

# The clock stage and the closure ECO keep a database of each pass or session in a
# folder of their own. Where the folder is there, its databases split the stage.
PASSES = {
    "5_3_clock": ("clock_eco", ["split", "split_routed", "wires", "wires_routed", "lift", "lift_routed"]),
    "6_1_eco": ("eco", None),
}

FILL = re.compile(r"^sg13g2_(fill|decap)_")
BUFFERS = re.compile(r"^sg13g2_(buf|inv|dlygate)")

KINDS = [
    (r"_split$", "clock buffer split", "split at the fanout limit"),
    (r"^clkbuf_", "clock tree buffer", "clock_tree_synthesis"),
    (r"^delaybuf_", "clock tree delay buffer", "clock_tree_synthesis"),
    (r"_share_\d+$", "shared tie", "tie sharing"),
    (r"_port_buffer\d*$", "test and clock port buffer", "insert_buffer"),
    (r"^input\d+$", "input port buffer", "buffer_ports"),
    (r"^output\d+$", "output port buffer", "buffer_ports"),
    (r"^macro_input_\d+$", "SRAM input pin buffer", "insert_buffer"),
    (r"^macro_output_\d+$", "SRAM output pin buffer", "insert_buffer"),
    (r"^fanout\d+$", "fanout buffer", "repair_design"),
    (r"^wire\d+$", "long-wire repeater", "repair_design"),
    (r"^max_length\d+$", "wire length repeater", "repair_design"),
    (r"^max_cap\d+$", "capacitance buffer", "repair_design"),
    (r"^load_slew\d+$", "load slew buffer", "repair_design"),
    (r"^rebuffer\d+$", "setup rebuffer", "repair_timing"),
    (r"^split\d+$", "setup split buffer", "repair_timing"),
    (r"^hold\d+$", "hold buffer", "repair_timing -hold"),
    (r"^clkload\d+$", "dummy load", "clock_tree_synthesis"),
    (r"^clock_pad_\d+$", "leaf pad", "leaf padding"),
    (r"_drive\d*$", "clock gate driver", "tree driver"),
    (r"_delay_\d+$", "clock delay stage", "domain delay chain"),
    (r"^clock_branch_\d+$", "clock branch buffer", "clock stage wires pass"),
    (r"^clock_lift_\d+$", "clock lift buffer", "clock stage lift pass"),
    (r"^clock_early_\d+$", "clock early pad", "clock stage lift pass"),
    (r"^eco_hold_\d+$", "ECO hold buffer", "hold at pins"),
    (r"^eco_drive_\d+$", "ECO drive buffer", "strong driver"),
    (r"^ANTENNA_", "antenna diode", "repair_antennas"),
    (r"^hop_mismatch_gate$", "hop_mismatch gate", "functional ECO"),
    (r"^spare_\d+_", "spare cell", "spare cell step"),
    (r"^clock_gate_copy_\d+$", "clock gate copy", "planned tree"),
    (r"^clock_free_\d+$", "free head delay cell", "planned tree"),
    (r"^clock_leaf_\d+$", "clock leaf buffer", "planned tree"),
    (r"^clock_\w+_(east|west)_(north|south)_(n\d*|trunk)$", "planned tree node", "planned tree"),
    (r"^clock_\w+_(east|west)_(north|south)_align\d+$", "quadrant pass buffer", "planned tree"),
    (r"_(root|crossing|tap|repeater|branch_\d+|leaf)_\d+$", "planned fanout tree buffer", "planned fanout trees"),
]
MADE_BY = {kind: command for _, kind, command in KINDS}

NET_CLASSES = [
    (re.compile(r"scan_en"), "scan enable"),
    (re.compile(r"(^|/|_)(rst|reset|clear)"), "reset"),
    (re.compile(r"scan_in|scan_out|test_mode"), "test"),
]


def fail(message):
    print(f"cell account: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# Tool-made names embed the hierarchical net name, and the final database has lost the
# escape on its slashes, so a pattern is tried on every tail of the name.
def kind_of(name):
    tails = [name] + [name[i + 1:] for i, char in enumerate(name) if char == "/"]
    for pattern, kind, _ in KINDS:
        if any(re.search(pattern, tail) for tail in tails):
            return kind
    return re.sub(r"\d+", "#", tails[-1])


def bus(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def mw(value):
    return f"{round(value, 2) + 0.0:.2f}"


def open_block(path):
    if not os.path.isfile(path):
        fail(f"stage database {path} is missing")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} has no block")
    return db, chip.getBlock()


def snapshot(path):
    db, block = open_block(path)
    masters = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not FILL.match(master):
            masters[plain(inst.getName())] = master
    odb.dbDatabase.destroy(db)
    return masters


def stage_list(stage_dir, after, before_final):
    steps = []
    for stage in STAGES:
        if stage == "6_final":
            for path in before_final:
                label = os.path.basename(path)[:-4]
                if not os.path.isfile(path):
                    fail(f"stage database {path} is missing")
                steps.append((label, label, path))
        path = os.path.join(stage_dir, f"{stage}.odb")
        if not os.path.isfile(path):
            fail(f"stage database {path} is missing")
        if stage in PASSES:
            folder, names = PASSES[stage]
            folder = os.path.join(stage_dir, folder)
            if os.path.isdir(folder):
                if names is None:
                    found = [f for f in os.listdir(folder) if re.match(r"^\d+_\w+\.odb$", f)]
                    names = [f[:-4] for f in sorted(found, key=lambda f: int(f.split("_")[0]))]
                    if os.path.isfile(os.path.join(folder, "rerouted.odb")):
                        position = len([n for n in names if int(n.split("_")[0]) <= 9])
                        names = names[:position] + ["rerouted"] + names[position:]
                for name in names:
                    part = os.path.join(folder, f"{name}.odb")
                    if os.path.isfile(part):
                        steps.append((stage, f"{stage}/{name}", part))
        steps.append((stage, stage, path))
    for path in after:
        label = os.path.basename(os.path.dirname(os.path.abspath(path))) + "/" + os.path.basename(path)[:-4]
        if not os.path.isfile(path):
            fail(f"stage database {path} is missing")
        steps.append((label, label, path))
    return steps


def read_power(path):
    if not os.path.isfile(path):
        fail(f"power file {path} is missing")
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number}: {len(fields)} fields, not 6")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path} line {number}: unparsable power value in {fields[2:]}")
            power[fields[0]] = (fields[1], values[3] * 1e3)
    return power


class Tally:
    def __init__(self):
        self.count = 0
        self.area = 0.0
        self.power = 0.0

    def add(self, area, power):
        self.count += 1
        self.area += area
        self.power += power


def root_net(inst, added):
    for _ in range(64):
        inputs = [i for i in inst.getITerms() if i.isInputSignal() and i.getNet() is not None]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if not drivers:
            ports = [b.getName() for b in net.getBTerms()]
            return plain(net.getName()) if not ports else f"port {ports[0]}"
        source = drivers[0].getInst()
        name = plain(source.getName())
        if name not in added or not BUFFERS.match(source.getMaster().getName()):
            return f"{plain(net.getName())} ({source.getMaster().getName()})"
        inst = source
    return None


# Clock pins as the power analysis sees them: everything reached from the clock port
# through combinational cells and through the clock pin of a clock gate.
def clock_pins(block, port):
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        fail(f"the final database has no clock port {port}")
    pins = set()
    seen = set()
    queue = [bterm.getNet()]
    while queue:
        net = queue.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pins.add((inst.getId(), iterm.getMTerm().getName()))
            gate = "gcp" in master.getName()
            if master.isBlock() or (master.isSequential() and not gate) or (gate and iterm.getMTerm().getName() != "CLK"):
                continue
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    queue.append(output.getNet())
    return pins


def net_class(name):
    for pattern, label in NET_CLASSES:
        if pattern.search(name):
            return label
    return "data"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--after", action="append", default=[])
    parser.add_argument("--before-final", action="append", default=[])
    parser.add_argument("--final", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--command", default="")
    args = parser.parse_args()

    power = read_power(args.power)
    if not os.path.isfile(args.report):
        fail(f"sign-off report {args.report} is missing")
    figures = json.load(open(args.report))["figures"]
    steps = stage_list(args.stages, args.after, args.before_final)

    # final database
    db, block = open_block(args.final)
    dbu = block.getDbUnitsPerMicron()
    final = {}
    area = {}
    clock = set()
    sequential = set()
    pins = clock_pins(block, "clk_core")
    for inst in block.getInsts():
        master = inst.getMaster()
        if FILL.match(master.getName()):
            continue
        name = plain(inst.getName())
        final[name] = master.getName()
        area[name] = master.getWidth() * master.getHeight() / dbu / dbu
        inputs = [(inst.getId(), i.getMTerm().getName()) for i in inst.getITerms() if i.isInputSignal()]
        if inputs and all(pin in pins for pin in inputs):
            clock.add(name)
        if master.isSequential():
            sequential.add(name)
    for name, master in final.items():
        if name not in power:
            fail(f"{args.power} has no line for {name}")
        if power[name][0] != master:
            fail(f"{args.power} gives {name} as {power[name][0]}, the final database as {master}")

    # first appearance and master changes
    synth = snapshot(args.synth)
    first = {name: "1_synth" for name in final if name in synth}
    history = {name: synth[name] for name in final if name in synth}
    changed = {}
    present = set(synth)
    removed = {}
    passing = collections.Counter()
    added_at = {}
    for stage, label, path in steps:
        masters = snapshot(path)
        print(f"read {label}: {len(masters)} cells", flush=True)
        for name in present - set(masters):
            if name in synth and name not in final and name not in removed:
                removed[name] = label
            elif name not in synth and name not in final:
                passing[(added_at.get(name, "?"), label)] += 1
        for name, master in masters.items():
            if name not in present and name not in synth:
                added_at.setdefault(name, label)
            if name in final:
                if name not in first:
                    first[name] = label
                    history[name] = master
                elif history[name] != master:
                    changed[name] = (label, history[name], master)
                    history[name] = master
        present = set(masters)
    unexplained = sorted(name for name in final if name not in first)
    if unexplained:
        fail(f"{len(unexplained)} cells of the final database are in no stage database, such as {unexplained[0]}")
    for name, master in final.items():
        if history[name] != master:
            fail(f"{name} is {master} in the final database but {history[name]} in the last stage database")

    # tallies
    main_stage = {label: stage for stage, label, _ in steps}
    main_stage["1_synth"] = "1_synth"
    by_label = collections.defaultdict(Tally)
    by_kind = collections.defaultdict(Tally)
    by_master = collections.defaultdict(Tally)
    resized = collections.defaultdict(Tally)
    resized_pairs = collections.Counter()
    groups = collections.defaultdict(float)
    added = {name for name in final if first[name] != "1_synth"}
    for name in final:
        cell_power = power[name][1]
        master = final[name]
        if master.startswith("RM_"):
            groups["SRAMs"] += cell_power
        elif name in clock:
            groups["clock network"] += cell_power
        elif name in sequential:
            groups["registers"] += cell_power
        else:
            groups["logic"] += cell_power
        if name in added:
            label = first[name]
            kind = kind_of(name)
            by_label[label].add(area[name], cell_power)
            by_kind[(main_stage[label], kind)].add(area[name], cell_power)
            by_master[(main_stage[label], kind, master)].add(area[name], cell_power)
        elif name in changed:
            label, old, new = changed[name]
            resized[label].add(area[name], cell_power)
            resized_pairs[(label, old, new)] += 1

    # nets under the repeaters
    roots = collections.defaultdict(Tally)
    classes = collections.defaultdict(Tally)
    repeaters = {"fanout buffer", "long-wire repeater", "wire length repeater"}
    for inst in block.getInsts():
        name = plain(inst.getName())
        if name in added and kind_of(name) in repeaters:
            root = root_net(inst, added) or "unresolved"
            roots[(kind_of(name), bus(root))].add(area[name], power[name][1])
            classes[(kind_of(name), net_class(root))].add(area[name], power[name][1])
    odb.dbDatabase.destroy(db)

    write_record(args, figures, steps, final, synth, added, first, by_label, by_kind, by_master,
                 resized, resized_pairs, removed, passing, groups, roots, classes, power)


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(v).ljust(w) for v, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def write_record(args, figures, steps, final, synth, added, first, by_label, by_kind, by_master,
                 resized, resized_pairs, removed, passing, groups, roots, classes, power):
    total = figures["power_mw"]
    share = lambda value: f"{round(100 * value / total, 1) + 0.0:.1f}"
    out = []
    out.append(f".. generated by {args.command or 'scripts/cell_account.py'}, do not edit\n\n")
    title = "Cells added after synthesis"
    out.append(f"{title}\n{'=' * len(title)}\n\n")
    out.append(
        f"The final database {args.final} holds {len(final):,} cells without fill and decap, "
        f"{sum(1 for m in final.values() if m.startswith('RM_'))} of them SRAMs. "
        f"{len(final) - len(added):,} of them are in the synthesized netlist {args.synth} under the same name, "
        f"and {len(added):,} were added after synthesis. Each added cell is counted in the first "
        f"stage database of {args.stages} that holds a cell of its name"
        + (", then in " + ", ".join(args.after) if args.after else "")
        + f". Every database was read by the command on the first line, which runs openroad -python on 2 threads. Power is the total of each cell in {args.power} "
        f"(typical corner, typical workload), out of {total:.2f} mW. Area is the LEF size of the cell's master.\n\n")

    out.append("Largest lines\n-------------\n\n")
    sentences = []
    added_power = sum(tally.power for tally in by_label.values())
    added_area = sum(tally.area for tally in by_label.values())
    sentences.append(
        f"The {len(added):,} added cells take {added_area:,.0f} um2 and {mw(added_power)} mW, "
        f"{share(added_power)}% of the workload's power.")
    for (stage, kind), tally in sorted(by_kind.items(), key=lambda item: -item[1].power)[:3]:
        masters = sorted(((t.count, m) for (g, k, m), t in by_master.items() if (g, k) == (stage, kind)),
                         reverse=True)
        cells = ", ".join(f"{count:,} {master}" for count, master in masters[:2])
        sentences.append(
            f"The {kind}s of {stage}, made by {MADE_BY.get(kind, 'an unknown step')}, are {tally.count:,} cells "
            f"({cells}) of {tally.area:,.0f} um2 and take {mw(tally.power)} mW ({share(tally.power)}%).")
    wire = sorted(((t.power, t.count, root) for (k, root), t in roots.items() if k == "long-wire repeater"),
                  reverse=True)
    if wire:
        buses = collections.defaultdict(lambda: [0, 0.0])
        for watts, count, root in wire:
            buses[root.split(" (")[0]][0] += count
            buses[root.split(" (")[0]][1] += watts
        name, (count, watts) = max(buses.items(), key=lambda item: item[1][1])
        sentences.append(
            f"Of the long-wire repeaters, {count:,} sit on {name} and take {mw(watts)} mW ({share(watts)}%).")
    quiet = [t for (k, label), t in classes.items() if k == "fanout buffer" and label in ("scan enable", "reset")]
    if quiet:
        count = sum(t.count for t in quiet)
        sentences.append(
            f"{count:,} fanout buffers sit on the scan enable and reset trees and take "
            f"{mw(sum(t.power for t in quiet))} mW on the workload, since those nets hold still.")
    out.append(" ".join(sentences) + "\n\n")

    out.append("By stage\n--------\n\n")
    rows = []
    for stage, label, _ in steps:
        tally = by_label.get(label)
        resize = resized.get(label)
        gone = sum(1 for value in removed.values() if value == label)
        if label != stage and not tally and not resize and not gone:
            continue
        tally = tally or Tally()
        resize = resize or Tally()
        rows.append((label, f"{tally.count:,}", f"{tally.area:,.0f}", mw(tally.power), share(tally.power),
                     f"{resize.count:,}", f"{gone:,}"))
    sums = Tally()
    for tally in by_label.values():
        sums.count += tally.count
        sums.area += tally.area
        sums.power += tally.power
    rows.append(("total", f"{sums.count:,}", f"{sums.area:,.0f}", mw(sums.power), share(sums.power),
                 f"{sum(t.count for t in resized.values()):,}", f"{len(removed):,}"))
    out.append(table(rows, ("stage", "added", "area um2", "mW", "% power", "resized", "removed")))
    out.append(
        "\nA resized cell keeps its synthesized name under another master and is counted in the stage "
        "that last changed its master, with the whole power of the cell. A removed cell is in the "
        "synthesized netlist and absent from the final database, counted in the first stage database "
        "without it.\n\n")

    out.append("By kind\n-------\n\n")
    rows = []
    for (stage, kind), tally in sorted(by_kind.items(), key=lambda item: (stage_order(item[0][0], steps), -item[1].power)):
        rows.append((stage, kind, MADE_BY.get(kind, "unknown"), f"{tally.count:,}", f"{tally.area:,.0f}",
                     mw(tally.power), share(tally.power)))
    out.append(table(rows, ("stage", "kind", "made by", "cells", "area um2", "mW", "% power")))

    out.append("\nMasters of the largest kinds\n----------------------------\n\n")
    largest = sorted(by_kind, key=lambda key: -by_kind[key].power)[:6]
    rows = []
    for stage, kind in largest:
        for (group, name, master), tally in sorted(by_master.items(), key=lambda item: -item[1].power):
            if (group, name) == (stage, kind):
                rows.append((stage, kind, master, f"{tally.count:,}", f"{tally.area:,.0f}", mw(tally.power)))
    out.append(table(rows, ("stage", "kind", "master", "cells", "area um2", "mW")))

    out.append("\nNets under the repeaters\n------------------------\n\n")
    out.append(
        "Each fanout buffer and repeater is traced upstream through added buffers to the net of the cell "
        "or port that drives its tree.\n\n")
    rows = [(kind, label, f"{tally.count:,}", mw(tally.power), share(tally.power))
            for (kind, label), tally in sorted(classes.items(), key=lambda item: -item[1].power)]
    out.append(table(rows, ("kind", "driving net", "cells", "mW", "% power")))
    out.append("\n")
    rows = [(kind, root, f"{tally.count:,}", mw(tally.power))
            for (kind, root), tally in sorted(roots.items(), key=lambda item: -item[1].power)[:12]]
    out.append(table(rows, ("kind", "net and its driver", "cells", "mW")))

    out.append("\nResized masters\n---------------\n\n")
    rows = [(label, old, new, f"{count:,}")
            for (label, old, new), count in sorted(resized_pairs.items(), key=lambda item: -item[1])[:10]]
    out.append(table(rows, ("stage", "synthesized", "final", "cells")) if rows else "None.\n")

    out.append("\nPower groups\n------------\n\n")
    split = [("clock network", "clock_power_mw"), ("registers", "sequential_power_mw"),
             ("logic", "combinational_power_mw"), ("SRAMs", "macro_power_mw")]
    rows = [(group, mw(figures[key]), mw(groups[group])) for group, key in split]
    rows.append(("total", mw(total), mw(sum(groups.values()))))
    out.append(table(rows, ("group", "sign-off mW", "counted here mW")))
    out.append(
        "\nHere a cell is in the clock network when every input of it is reached from clk_core through "
        "combinational cells or a clock gate's clock pin, a register when its master is a flop or clock gate, "
        "and logic otherwise.\n")
    if passing:
        out.append("\nCells added and removed again before the end: "
                   + ", ".join(f"{count} added in {a} and gone in {b}" for (a, b), count in sorted(passing.items()))
                   + ".\n")
    with open(args.out, "w") as handle:
        handle.write("".join(out))
    print(f"cell account: {len(added):,} added cells, {sums.power:.2f} mW, written to {args.out}")


def stage_order(stage, steps):
    order = ["1_synth"] + [label for _, label, _ in steps]
    return order.index(stage) if stage in order else len(order)


main()
