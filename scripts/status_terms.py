# usage: openroad -python -no_splash -exit scripts/status_terms.py --settings FILE DATABASE
#
# The status_write ECO names the nets of release 1.3's netlist that carry its terms.
# Each is checked here against the request registers: its function over the opcode,
# target, address and address_high flops must be the RTL's, for every one of their
# 2^17 values.
import argparse
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--settings", required=True)
parser.add_argument("database")
args = parser.parse_args()

settings = open(args.settings).read()
match = re.search(r"set eco_term_nets \{(.*?)\n\}", settings, re.S)
if not match:
    print(f"FAIL: no eco_term_nets in {args.settings}")
    sys.exit(1)
terms = {}
for line in match.group(1).strip().splitlines():
    role, name = line.split(None, 1)
    terms[role] = name.strip().strip("{}")

library = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
text = open(library).read()
functions = {}
for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
    end = text.find("\n  cell", cell.end())
    body = text[cell.end():end if end > 0 else len(text)]
    for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?output"?\s*;'
                           r'[^{}]*?function\s*:\s*"([^"]+)"', body, re.S):
        functions.setdefault(cell.group(1), {})[pin.group(1)] = pin.group(2)

db = odb.dbDatabase.create()
odb.read_db(db, args.database)
block = db.getChip().getBlock()

# truth tables over the request registers, one bit for each of their values
registers = [f"opcode\\[{i}\\]" for i in range(4)] + [f"cfg_access_target\\[{i}\\]" for i in range(4)] \
    + [f"cfg_access_address\\[{i}\\]" for i in range(8)] + ["address_high"]
count = len(registers)
full = (1 << (1 << count)) - 1


def variable(index):
    period = 1 << index
    pattern = ((1 << period) - 1) << period
    width = 2 * period
    while width < (1 << count):
        pattern |= pattern << width
        width *= 2
    return pattern & full


value = {}
for index, register in enumerate(registers):
    inst = block.findInst(f"u_cfg_handler/{register}$_DFF_PN0_")
    if inst is None:
        print(f"FAIL: register u_cfg_handler/{register} not found")
        sys.exit(1)
    value[inst.findITerm("Q").getNet().getName()] = variable(index)


def evaluate(function, pins):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    for pin in sorted(pins, key=len, reverse=True):
        expression = re.sub(rf"\b{pin}\b", f'pins["{pin}"]', expression)
    return eval(expression, {"pins": pins}) & full


changed = True
while changed:
    changed = False
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master not in functions or re.search(r"sdf|dfr|dll|lgcp|dlh|sighold", master):
            continue
        for output, function in functions[master].items():
            net = inst.findITerm(output).getNet()
            if net is None or net.getName() in value:
                continue
            pins = {}
            for iterm in inst.getITerms():
                if iterm.isInputSignal():
                    source = iterm.getNet()
                    if source is None or source.getName() not in value:
                        break
                    pins[iterm.getMTerm().getName()] = value[source.getName()]
            else:
                value[net.getName()] = evaluate(function, pins)
                changed = True

v = [variable(i) for i in range(count)]


def equals(bits, constant):
    result = full
    for position, bit in enumerate(bits):
        result &= v[bit] if (constant >> position) & 1 else ~v[bit] & full
    return result


def above(limit):
    result = 0
    for address in range(limit + 1, 256):
        result |= equals(range(8, 16), address)
    return result


opcode, target = range(0, 4), range(4, 8)
is_write = equals(opcode, 1)
target_is = [equals(target, t) for t in range(16)]
well_formed = (is_write | equals(opcode, 2)) & (target_is[0] | target_is[1] | target_is[2] | target_is[3]
                                                | target_is[4] | target_is[5] | target_is[6] | target_is[7]
                                                | target_is[8])
refused = (~well_formed & full) | v[16] | (target_is[0] & above(6)) \
    | ((target_is[6] | target_is[7]) & (is_write | above(12))) | (target_is[8] & (is_write | above(3)))
expected = {"target_registers": target_is[0], "is_write": is_write, "address_1": v[9], "address_2": v[10],
            "refused": refused}

failed = False
for role, name in terms.items():
    if role not in expected:
        print(f"FAIL: no function is known for {role}")
        failed = True
    elif name not in value:
        print(f"FAIL: {role} net {name} is not a function of the request registers")
        failed = True
    elif value[name] != expected[role]:
        print(f"FAIL: {role} net {name} differs from the RTL's {role} in {bin(value[name] ^ expected[role]).count('1')} "
              "of the registers' values")
        failed = True
    else:
        print(f"term {role}: {name} is the RTL's {role} for all {1 << count} values of the request registers")
sys.exit(1 if failed else 0)
