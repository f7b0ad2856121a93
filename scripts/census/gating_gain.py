#!/usr/bin/env python3
# Bank gating gain

import argparse
import csv
import re
import sys


def log(message):
    print(f"gating_gain: {message}", flush=True)


parser = argparse.ArgumentParser()
parser.add_argument("--banks", required=True)
parser.add_argument("--power", required=True)
parser.add_argument("--leaf-mw", type=float, required=True)
parser.add_argument("--alias", action="append", default=[], help="UNIT/REGISTER=NETLIST_NAME")
args = parser.parse_args()
aliases = dict(item.split("=", 1) for item in args.alias)

# Read the flops' power
flops = {}
with open(args.power) as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        if row["cell"].startswith("sg13g2_sdf"):
            flops[row["instance"]] = float(row["total_w"])
log(f"{len(flops)} scan flops in {args.power}")

# Read the banks that qualify
with open(args.banks) as handle:
    rows = list(csv.DictReader((line for line in handle if not line.startswith("#")), delimiter="\t"))
banks = [row for row in rows
         if row["enable"] != "none" and int(row["flops"]) >= 8 and float(row["duty"]) < 0.5]
log(f"{len(banks)} banks of 8 or more flops with an enable high in under half the cycles")

# Match each bank's flops by unit and register name
# A flop's name is its register, an optional bit index and the synthesis suffix.
taken = set()
total_flops = 0
total_now = 0.0
total_saved = 0.0
sink_cycles = 0.0
for bank in banks:
    unit = bank["unit"].replace(".", "/")
    registers = [aliases.get(f"{unit}/{register}", register) for register in bank["registers"].split()]
    duty = float(bank["duty"])
    clock_duty = float(bank["clock_duty"])
    members = []
    for name in flops:
        if name in taken or not name.startswith(unit + "/"):
            continue
        rest = name[len(unit) + 1:]
        if "/" in rest:
            continue
        base = re.sub(r"(\$.*|\[\d+\])$", "", re.sub(r"\$.*$", "", rest))
        if base in registers or any(rest.startswith(register + "[") for register in registers):
            members.append(name)
    members = members[:int(bank["flops"])]
    if not members:
        log(f"FAIL no flop of {bank['unit']} {bank['registers']} found")
        sys.exit(1)
    taken.update(members)
    now = sum(flops[name] for name in members)
    saved = now * (1.0 - duty / clock_duty)
    total_flops += len(members)
    total_now += now
    total_saved += saved
    sink_cycles += len(members) * (clock_duty - duty)

# Scale the leaf level by the sink clock cycles removed
all_sinks = len(flops)
leaf_saved = args.leaf_mw * sink_cycles / all_sinks
print(f"flops gated            {total_flops}")
print(f"their power now        {total_now * 1e3:.3f} mW")
print(f"register power saved   {total_saved * 1e3:.3f} mW")
print(f"leaf power saved       {leaf_saved:.3f} mW (leaf level {args.leaf_mw} mW over {all_sinks} sinks)")
print(f"total                  {total_saved * 1e3 + leaf_saved:.3f} mW")
