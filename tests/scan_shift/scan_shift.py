#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.join(ROOT, "tests", "scan_shift")
CELL_LIB = os.path.join(
    os.environ.get("PDK_ROOT", "/opt/pdk"),
    "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
)
SRAM_LIB = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
SRAM_MACROS = [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
]
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq_\d+$")
REPEATER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
DOMAIN_GATES = ("core", "ringlet", "cfg")
SYNCHRONIZER = re.compile(r"u_clock_reset/u_(\w+)_reset/stage_([12])")
DOMAIN_RESETS = {"core": "core_rst_n", "ringlet": "ringlet_rst_n", "cfg": "cfg_rst_n"}
CHAINS = 8
MINIMUM_ZEROS = 64


class ScanError(Exception):
    pass


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read()[-3000:]
        raise ScanError(f"{command[0]} failed (exit {result.returncode}), see {log}\n{tail}")


# cell models
# The SRAMs are empty shells, since scan_en holds their enables off in shift.
def write_cell_models(cells, macros, log):
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func -ignore_miss_dir {CELL_LIB}; write_verilog -noattr {cells}"], log)
    reads = "; ".join(f"read_liberty -lib {SRAM_LIB}/{macro}_typ_1p20V_25C.lib" for macro in SRAM_MACROS)
    run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr -blackboxes {macros}"], log + ".macros")


def read_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for module, body in re.findall(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S):
            pins = {}
            for direction, name in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", body, re.M):
                pins[name] = direction
            directions[module] = pins
    return directions


# netlist
def read_netlist(path, directions):
    with open(path) as handle:
        text = handle.read()
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)", re.S)
    instances = {}
    for cell, name, body in statement.findall(text):
        if cell not in directions:
            continue
        pins = {}
        for pin_name, net in pin.findall(body):
            if net:
                pins[pin_name] = net.lstrip("\\").strip()
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        raise ScanError(f"no cells read from {path}")
    unknown = sorted({cell for cell in re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s", text, re.M)} - set(directions))
    if unknown:
        raise ScanError(f"cells without a model: {', '.join(unknown)}")
    wires = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?\\?(\S+?)\s*;", text, re.M))
    return instances, wires


def connectivity(instances, directions):
    drivers = {}
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin_name, net in pins.items():
            if directions[cell].get(pin_name) == "output":
                drivers[net] = (name, pin_name)
            else:
                loads[net].append((name, pin_name))
    return drivers, loads


def clock_domain(name, instances, drivers):
    net = instances[name][1].get("CLK")
    for _ in range(64):
        if net not in drivers:
            raise ScanError(f"clock of {name} has no driver ({net})")
        source, _ = drivers[net]
        for domain in DOMAIN_GATES:
            if source.endswith(f"u_clock_reset/u_{domain}_gate/u_cell"):
                return domain
        cell, pins = instances[source]
        if REPEATER.match(cell):
            net = pins["A"]
        elif CLOCK_GATE.match(cell):
            net = pins["CLK"]
        else:
            raise ScanError(f"clock of {name} comes from {source} ({cell})")
    raise ScanError(f"clock of {name} is not traced")


# Repeaters that repair or hold fixing put on a scan net are followed, and any other
# cell between two flops breaks the chain.
def scan_loads(net, instances, loads):
    flops = []
    ports = []
    pending = [net]
    while pending:
        current = pending.pop()
        if current.startswith("scan_out["):
            ports.append(current)
        for name, pin_name in loads.get(current, []):
            cell, pins = instances[name]
            if SCAN_FLOP.match(cell) and pin_name == "SCD":
                flops.append(name)
            elif REPEATER.match(cell) and pin_name == "A":
                pending.append(pins["X"])
    return flops, ports


def trace_chains(instances, loads):
    scan_flops = {name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)}
    chains = []
    seen = set()
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        members = []
        while True:
            flops, ports = scan_loads(net, instances, loads)
            if len(flops) > 1:
                raise ScanError(f"chain {chain} forks after {len(members)} flops into {', '.join(flops[:4])}")
            if flops:
                if ports:
                    raise ScanError(f"chain {chain} reaches {ports[0]} after {len(members)} flops and goes on")
                flop = flops[0]
                if flop in seen:
                    raise ScanError(f"chain {chain} runs into {flop} a second time")
                seen.add(flop)
                members.append(flop)
                net = instances[flop][1].get("Q")
                if net is None:
                    raise ScanError(f"chain {chain} stops at {flop}, whose Q is open")
                continue
            if ports != [f"scan_out[{chain}]"]:
                raise ScanError(f"chain {chain} is broken after {len(members)} flops at net {net}")
            break
        if not members:
            raise ScanError(f"chain {chain} holds no flop")
        chains.append(members)
    left = scan_flops - seen
    if left:
        raise ScanError(f"{len(left)} scan flops are on no chain, such as {sorted(left)[0]}")
    return chains


def check_chains(chains, instances, drivers):
    table = []
    for chain, members in enumerate(chains):
        domains = {clock_domain(name, instances, drivers) for name in members}
        if len(domains) != 1:
            raise ScanError(f"chain {chain} mixes clock domains: {', '.join(sorted(domains))}")
        last = SYNCHRONIZER.search(members[-1])
        if last and last.group(2) == "1":
            raise ScanError(f"chain {chain} ends on the synchronizer's first stage {members[-1]}")
        table.append((chain, domains.pop(), len(members), members[0], members[-1]))
    return table


def synchronizer_stages(chains):
    stages = []
    for chain, members in enumerate(chains):
        for position, name in enumerate(members):
            if SYNCHRONIZER.search(name):
                stages.append((chain, position, name))
    if not stages:
        raise ScanError("no reset synchronizer stage found on the chains")
    return stages


# A stage at position p holds pattern bit t - p after shift t, so it holds every
# pattern bit up to the last p of the run.
def write_patterns(chains, stages, seed, directory):
    generator = random.Random(seed)
    longest = max(len(members) for members in chains)
    cycles = 3 * longest
    patterns = [[generator.randint(0, 1) for _ in range(CHAINS)] for _ in range(cycles)]
    zeros = []
    for chain, position, name in stages:
        count = sum(1 for t in range(cycles - position) if patterns[t][chain] == 0)
        if count < MINIMUM_ZEROS:
            raise ScanError(f"the patterns put only {count} zeros into {name}")
        zeros.append(count)
    with open(os.path.join(directory, "patterns.mem"), "w") as handle:
        for bits in patterns:
            handle.write("".join(str(bits[chain]) for chain in reversed(range(CHAINS))) + "\n")
    with open(os.path.join(directory, "lengths.mem"), "w") as handle:
        for members in chains:
            handle.write(f"{len(members):x}\n")
    return cycles, min(zeros)


def build_bench(netlist, models, wires, directory):
    defines = []
    for domain, net in DOMAIN_RESETS.items():
        if net not in wires:
            raise ScanError(f"the netlist has no net {net}")
        defines.append(f"-D{domain.upper()}_RESET=u_dut.{net}")
    command = [
        "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-Wno-MULTIDRIVEN", "--x-assign", "fast", "--x-initial", "fast",
        "-j", "3", "--build-jobs", "3", "-CFLAGS", "-O1",
        "--top-module", "scan_shift_tb", "-Mdir", os.path.join(directory, "obj"),
        *defines,
        os.path.join(HERE, "scan_shift_tb.sv"), netlist, *models,
    ]
    run(command, os.path.join(directory, "verilator.log"))
    return os.path.join(directory, "obj", "Vscan_shift_tb")


def simulate(binary, directory, cycles, test_mode):
    log = os.path.join(directory, "simulation.log")
    command = [
        binary,
        f"+patterns={os.path.join(directory, 'patterns.mem')}",
        f"+lengths={os.path.join(directory, 'lengths.mem')}",
        f"+cycles={cycles}",
        f"+test_mode={test_mode}",
    ]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    print(text, end="")
    if not re.search(r"^domain resets asserted in shifts: ", text, re.M):
        raise ScanError(f"the simulation reported no domain resets (exit {result.returncode})")
    results = re.findall(r"^chain (\d+) length (\d+) compared (\d+) mismatches (\d+)", text, re.M)
    if len(results) != CHAINS:
        raise ScanError(f"the simulation reported {len(results)} of {CHAINS} chains (exit {result.returncode})")
    if result.returncode != 0 or "scan shift: PASS" not in text or "FAIL" in text:
        raise ScanError(f"the simulation failed (exit {result.returncode})")
    for chain, length, compared, mismatches in results:
        if int(compared) < int(length) or int(mismatches) != 0:
            raise ScanError(f"chain {chain} compared {compared} bits with {mismatches} mismatches")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--test-mode", type=int, default=1)
    parser.add_argument("--trace-only", action="store_true")
    parser.add_argument("--binary")
    arguments = parser.parse_args()
    os.makedirs(arguments.directory, exist_ok=True)
    start = time.monotonic()

    if not os.path.isfile(arguments.netlist):
        raise ScanError(f"no netlist at {arguments.netlist}")
    cells = os.path.join(arguments.directory, "cells.v")
    macros = os.path.join(arguments.directory, "macros.v")
    write_cell_models(cells, macros, os.path.join(arguments.directory, "yosys.log"))
    models = [cells, macros, os.path.join(HERE, "sg13g2_slgcp_1.v")]
    directions = read_directions(models)
    instances, wires = read_netlist(arguments.netlist, directions)
    drivers, loads = connectivity(instances, directions)

    chains = trace_chains(instances, loads)
    table = check_chains(chains, instances, drivers)
    with open(os.path.join(arguments.directory, "chains.txt"), "w") as handle:
        for row in table:
            line = " ".join(str(field) for field in row)
            handle.write(line + "\n")
            print(line)
    stages = synchronizer_stages(chains)
    for chain, position, name in stages:
        print(f"synchronizer stage {name} on chain {chain} at position {position + 1}")
    if arguments.trace_only:
        print(f"scan chains traced: {sum(row[2] for row in table)} flops in {CHAINS} chains")
        return

    cycles, zeros = write_patterns(chains, stages, arguments.seed, arguments.directory)
    print(f"{cycles} shifts, seed {arguments.seed}, at least {zeros} zeros through each synchronizer stage")
    binary = arguments.binary or build_bench(arguments.netlist, models, wires, arguments.directory)
    built = time.monotonic()
    simulate(binary, arguments.directory, cycles, arguments.test_mode)
    print(f"scan shift passed in {built - start:.0f} s of build and {time.monotonic() - built:.0f} s of simulation")


if __name__ == "__main__":
    try:
        main()
    except ScanError as error:
        print(f"scan shift: FAIL: {error}")
        sys.exit(1)
