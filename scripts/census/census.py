#!/usr/bin/env python3
"""Physical census"""

import argparse
import collections
import json
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))

# Stage databases in flow order, with the stage each one closes
STAGES = [
    ("2_floorplan", "synthesis"),
    ("3_scan", "scan"),
    ("4_pdn", "pdn"),
    ("5_1_gpl", "global place"),
    ("5_2_place", "place"),
    ("5_3_stitch", "stitch"),
    ("5_4_cts", "cts"),
    ("5_5_grt", "global route"),
    ("5_6_route", "detail route"),
    ("5_7_repair", "route repair"),
    ("5_8_trim", "root trim"),
    ("5_9_eco", "route ECO"),
]
FINAL_STAGE = "finish"

# Release 1.0's flow had no root trim stage, and the route ECO came after r15
OPTIONAL_STAGES = {"5_8_trim", "5_9_eco"}

CLOCK_LEVELS = ["root and trunk", "clones", "delay cells", "leaves", "dummy loads"]
REPAIR_CAUSES = ["port buffers", "scan enable tree", "reset trees", "load-enable fanout", "logic fanout",
                 "port fanout", "SRAM outputs", "long wires", "slew and capacitance", "timing rebuffering",
                 "route repair limits", "unknown"]

failures = []


def fail(message):
    print(f"census: FAIL {message}", flush=True)
    failures.append(message)


def plain(name):
    return name.replace("\\", "")


def split_path(name):
    return re.split(r"(?<!\\)/", name)


def leaf_of(name):
    return split_path(name)[-1]


def unit_of(name):
    parts = split_path(name)
    return plain(parts[0]) if len(parts) > 1 else "(top)"


def pattern_of(name):
    return re.sub(r"\d+", "N", plain(leaf_of(name)))


# Database dumps
def dump(database, output, nets, openroad):
    environment = dict(os.environ, CENSUS_DUMP_DB=database, CENSUS_DUMP_OUT=output,
                       CENSUS_DUMP_NETS="1" if nets else "0")
    command = [openroad, "-exit", "-no_init", "-no_splash", "-threads", "1", os.path.join(HERE, "dump.tcl")]
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(output):
        sys.stdout.write(result.stdout + result.stderr)
        raise SystemExit(f"census: FAIL could not dump {database}")
    print(f"census: dumped {database}", flush=True)
    return output


def read_dump(path):
    masters, insts, nets = {}, {}, {}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "master":
                pins = {fields[i]: (fields[i + 1], fields[i + 2]) for i in range(7, len(fields), 3)}
                masters[fields[1]] = {"type": fields[2], "sequential": fields[3] == "1", "block": fields[4] == "1",
                                      "width": float(fields[5]), "height": float(fields[6]), "pins": pins}
            elif fields[0] == "inst":
                insts[fields[1]] = {"master": fields[2], "status": fields[3], "x": float(fields[4]),
                                    "y": float(fields[5])}
            elif fields[0] == "net":
                pins = [tuple(fields[i:i + 3]) for i in range(3, len(fields), 3)]
                nets[fields[1]] = {"type": fields[2], "pins": pins}
            else:
                raise SystemExit(f"census: FAIL unparsed line in {path}: {line[:80]}")
    return masters, insts, nets


# Liberty pin capacitance
def read_liberty(paths):
    capacitance = {}
    voltage = None
    for path in paths:
        text = open(path).read()
        found = re.search(r"nom_voltage\s*:\s*([0-9.eE+-]+)", text)
        if found and voltage is None:
            voltage = float(found.group(1))
        depth = 0
        cell = None
        cell_depth = pin_depth = None
        pins = []
        for token in re.finditer(r"\{|\}|(\b(?:cell|pin)\s*\(\s*\"?([^\")]+)\"?\s*\))|\bcapacitance\s*:\s*([0-9.eE+-]+)",
                                 text):
            item = token.group(0)
            if item == "{":
                depth += 1
            elif item == "}":
                depth -= 1
                if cell_depth is not None and depth < cell_depth:
                    cell = cell_depth = None
                if pin_depth is not None and depth < pin_depth:
                    pin_depth = None
            elif token.group(1):
                name = token.group(2).strip()
                if item.startswith("cell"):
                    cell, cell_depth = name, depth + 1
                elif cell is not None:
                    pins = expand_bus(name)
                    pin_depth = depth + 1
            elif token.group(3) and pin_depth is not None and depth == pin_depth and cell is not None:
                for pin in pins:
                    capacitance.setdefault((cell, pin), float(token.group(3)))
    if voltage is None:
        raise SystemExit("census: FAIL no nominal voltage in the Liberty files")
    return capacitance, voltage


def expand_bus(name):
    found = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", name)
    if not found:
        return [name]
    low, high = sorted((int(found.group(2)), int(found.group(3))))
    return [f"{found.group(1)}[{index}]" for index in range(low, high + 1)]


# SPEF wire capacitance
def read_spef_totals(path):
    names = {}
    totals = {}
    unit = 1.0
    with open(path) as file:
        for line in file:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1.0, "FF": 1e-3, "NF": 1e3}[scale.upper()]
            elif line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                totals[plain(names.get(name, name))] = float(total) * unit
            elif line.startswith("*") and not totals and re.match(r"\*\d+\s", line):
                key, name = line.split()[:2]
                names[key] = name
    if not totals:
        raise SystemExit(f"census: FAIL no nets in {path}")
    return totals


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as file:
        for line in file:
            found = pattern.match(line.strip())
            if found:
                activity[re.sub(r"\\(.)", r"\1", found.group(1))] = float(found.group(2))
    if not activity:
        raise SystemExit(f"census: FAIL no activity in {path}")
    return activity


def read_power(path):
    power = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header[:5] != ["instance", "cell", "internal_w", "switching_w", "leakage_w"]:
            raise SystemExit(f"census: FAIL unexpected header in {path}")
        for line in file:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = [float(value) for value in fields[2:5]]
    return power


def main():
    parser = argparse.ArgumentParser(description="Cell census of a final database")
    parser.add_argument("--db", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--stages", help="folder of the stage databases, by default the database's own")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD_EXE", "openroad"))
    parser.add_argument("--fanout-limit", type=int, default=8)
    parser.add_argument("--diameter-limit", type=float, default=60.0)
    args = parser.parse_args()

    stage_folder = args.stages or os.path.dirname(os.path.abspath(args.db))
    dump_folder = os.path.join(args.out, "dumps")
    os.makedirs(dump_folder, exist_ok=True)
    report_path = os.path.join(args.out, "census.rpt")
    if os.path.exists(report_path):
        os.remove(report_path)

    # Dump the final and stage databases
    jobs = [(args.db, os.path.join(dump_folder, "final.tsv"), True)]
    stages = []
    for stage, label in STAGES:
        database = os.path.join(stage_folder, stage + ".odb")
        if not os.path.exists(database):
            if stage in OPTIONAL_STAGES:
                print(f"census: no {database}, so the {label} stage is left out", flush=True)
                continue
            raise SystemExit(f"census: FAIL no stage database {database}")
        stages.append((stage, label))
        jobs.append((database, os.path.join(dump_folder, stage + ".tsv"), False))
    with ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        paths = list(pool.map(lambda job: dump(*job, args.openroad), jobs))
    masters, insts, nets = read_dump(paths[0])
    stage_names = []
    for (stage, label), path in zip(stages, paths[1:]):
        stage_names.append((label, {plain(name) for name in read_dump(path)[1]}))
    figures = json.load(open(os.path.join(args.signoff, "report.json")))["figures"]
    print(f"census: {len(insts)} instances and {len(nets)} signal nets in {args.db}", flush=True)

    # Find each instance's stage
    # Names are compared without their escapes, which a database written by another tool may set differently.
    stage_of = {}
    for name in insts:
        stage_of[name] = FINAL_STAGE
        for label, names in stage_names:
            if plain(name) in names:
                stage_of[name] = label
                break
    stage_order = [label for _, label in stages] + [FINAL_STAGE]

    # Index the pins
    net_of = {}
    for net_name, net in nets.items():
        for inst, pin, _ in net["pins"]:
            if inst != "PORT":
                net_of[(inst, pin)] = net_name

    def master_of(name):
        return masters[insts[name]["master"]]

    def signal_pins(master, direction):
        return [pin for pin, (io, sig) in master["pins"].items() if io == direction and sig not in ("POWER", "GROUND")]

    def is_clock_gate(master):
        return "GCLK" in master["pins"] and "CLK" in master["pins"]

    def is_buffer_like(master):
        if master["sequential"] or master["block"] or is_clock_gate(master):
            return False
        return len(signal_pins(master, "INPUT")) == 1 and len(signal_pins(master, "OUTPUT")) == 1

    def is_clock_pin(master, pin):
        if is_clock_gate(master):
            return pin == "CLK"
        if master["block"]:
            return "CLK" in pin.upper()
        return master["sequential"] and pin in ("CLK", "CLK_N", "GATE", "GATE_N")

    def output_net(name):
        for pin in signal_pins(master_of(name), "OUTPUT"):
            if (name, pin) in net_of:
                return net_of[(name, pin)]
        return None

    def input_net(name):
        for pin in signal_pins(master_of(name), "INPUT"):
            return net_of.get((name, pin))
        return None

    def driver_of(net_name):
        for inst, pin, io in nets[net_name]["pins"]:
            if inst == "PORT" and io == "INPUT":
                return inst, pin
        for inst, pin, io in nets[net_name]["pins"]:
            if inst != "PORT" and io == "OUTPUT":
                return inst, pin
        return None

    # Trace the clock networks from the ports
    clock_nets = set()
    tree_cells = set()
    clock_ports = []
    for net_name, net in nets.items():
        for inst, pin, io in net["pins"]:
            if inst != "PORT" or io != "INPUT":
                continue
            queue = [net_name]
            seen, cells = set(), set()
            reaches = False
            while queue:
                current = queue.pop()
                if current in seen:
                    continue
                seen.add(current)
                for load, load_pin, load_io in nets[current]["pins"]:
                    if load == "PORT" or load_io != "INPUT":
                        continue
                    master = master_of(load)
                    if is_clock_pin(master, load_pin):
                        reaches = True
                        if is_clock_gate(master) and (load, "GCLK") in net_of:
                            queue.append(net_of[(load, "GCLK")])
                    elif is_buffer_like(master):
                        cells.add(load)
                        following = output_net(load)
                        if following:
                            queue.append(following)
            if reaches:
                clock_ports.append(pin)
                clock_nets |= seen
                tree_cells |= cells
    print(f"census: clock ports {', '.join(sorted(clock_ports))}, {len(clock_nets)} clock nets, "
          f"{len(tree_cells)} tree cells", flush=True)

    def sink_pins(net_name):
        return [(inst, pin) for inst, pin, io in nets[net_name]["pins"]
                if inst != "PORT" and io == "INPUT" and inst not in tree_cells and is_clock_pin(master_of(inst), pin)]

    def register_sinks(net_name):
        return [(inst, pin) for inst, pin in sink_pins(net_name) if not is_clock_gate(master_of(inst))]

    def clock_level(name):
        leaf = plain(leaf_of(name))
        if leaf.startswith("clock_split_"):
            return "clones"
        if re.match(r"(clock_gate_delay_|clock_balance_|clock_delay_|clock_trim_|delaybuf_)", leaf):
            return "delay cells"
        following = output_net(name)
        if following is None or not [p for p in nets[following]["pins"] if p[2] == "INPUT" or p[0] == "PORT"]:
            return "dummy loads"
        if register_sinks(following):
            return "leaves"
        return "root and trunk"

    # Trace repair buffers to the driver of their tree
    def tree_root(name):
        path = [name]
        current = input_net(name)
        while current is not None:
            driver = driver_of(current)
            if driver is None:
                return None, path
            inst, pin = driver
            if inst == "PORT" or not is_buffer_like(master_of(inst)) or inst in path:
                return driver, path
            path.append(inst)
            current = input_net(inst)
        return None, path

    def tree_sinks(net_name, seen):
        sinks = []
        for inst, pin, io in nets[net_name]["pins"]:
            if inst == "PORT":
                if io == "OUTPUT":
                    sinks.append(("PORT", pin))
                continue
            if io != "INPUT":
                continue
            if is_buffer_like(master_of(inst)) and inst not in tree_cells and inst not in seen:
                seen.add(inst)
                following = output_net(inst)
                if following:
                    sinks += tree_sinks(following, seen)
            else:
                sinks.append((inst, pin))
        return sinks

    # Name the cause of a repair buffer
    # A tree counts as a reset tree when over half its sinks are reset pins, and as a load-enable tree when over half
    # are mux selects, since synthesis maps every load enable onto a mux ahead of its flop.
    root_cache = {}

    def repair_cause(name):
        leaf = plain(leaf_of(name))
        if re.match(r"(input|output)\d+$|scan_(in|out)_buffer_\d+$", leaf):
            return "port buffers", None
        driver, _ = tree_root(name)
        if driver is None:
            return "unknown", None
        if driver not in root_cache:
            if driver[0] == "PORT":
                root_net = [n for n, net in nets.items() if ("PORT", driver[1], "INPUT") in net["pins"]][0]
            else:
                root_net = net_of[driver]
            sinks = tree_sinks(root_net, set())
            pins = collections.Counter(pin for _, pin in sinks)
            root_cache[driver] = (root_net, sinks, pins)
        root_net, sinks, pins = root_cache[driver]
        total = max(1, len(sinks))
        if driver[0] == "PORT":
            cause = "scan enable tree" if driver[1] == "scan_en" else "port fanout"
        elif masters[insts[driver[0]]["master"]]["block"]:
            cause = "SRAM outputs"
        elif (pins["RESET_B"] + pins["SET_B"]) * 2 > total:
            cause = "reset trees"
        elif leaf.startswith("wire"):
            cause = "long wires"
        elif re.match(r"(load_slew|max_cap|slew)\d+", leaf):
            cause = "slew and capacitance"
        elif re.match(r"(rebuffer|split)\d+", leaf):
            cause = "timing rebuffering"
        elif leaf.startswith("eco_buffer"):
            cause = "route repair limits"
        elif leaf.startswith("fanout") or leaf.startswith("tree_buffer"):
            cause = "load-enable fanout" if (pins["S"] + pins["S0"] + pins["S1"]) * 2 > total else "logic fanout"
        else:
            cause = "unknown"
        return cause, driver

    # Classify every instance
    kind_of, detail_of = {}, {}
    repair_rows = []
    for name, inst in insts.items():
        master = masters[inst["master"]]
        cell = inst["master"]
        leaf = plain(leaf_of(name))
        detail = ""
        if master["block"]:
            kind = "macros"
        elif master["type"].startswith(("CORE_SPACER", "CORE_WELLTAP", "ENDCAP")) or re.search(r"_(fill|decap)", cell):
            kind = "fill"
        elif master["type"] == "CORE_ANTENNACELL" or "antenna" in cell:
            kind = "antenna cells"
        elif leaf.startswith("spare_"):
            kind = "spare cells"
            detail = cell
        elif re.match(r"sg13g2_tie", cell):
            kind = "tie cells"
            loads = [pin for pin in nets[output_net(name)]["pins"] if pin[2] == "INPUT"] if output_net(name) else []
            if not loads:
                target = "unused"
            elif len(loads) > 1:
                target = "shared"
            elif loads[0][0] == "PORT":
                target = "on a port"
            elif master_of(loads[0][0])["block"]:
                target = "on SRAM pins"
            elif master_of(loads[0][0])["sequential"]:
                target = f"on register {loads[0][1]}"
            else:
                target = "on logic inputs"
            detail = f"{cell.replace('sg13g2_', '')} {target}"
        elif is_clock_gate(master):
            kind = "clock gates"
        elif master["sequential"] and "CLK" not in master["pins"]:
            kind = "lockup latch" if leaf.startswith("scan_lockup_") else "other"
        elif master["sequential"]:
            kind = "flops"
            detail = "scan flops" if "SCD" in master["pins"] and "SCE" in master["pins"] else "plain flops"
        elif name in tree_cells:
            kind = "clock tree"
            detail = clock_level(name)
        elif re.match(r"hold\d+$", leaf) or (cell.startswith("sg13g2_dlygate") and stage_of[name] != "synthesis"):
            kind = "hold buffers"
        elif re.match(r"(input|output)\d+$|scan_(in|out)_buffer_\d+$", leaf) and is_buffer_like(master):
            kind = "port buffers"
            repair_rows.append((name, "port buffers", None))
        elif stage_of[name] != "synthesis" and is_buffer_like(master):
            kind = "repair buffers"
            detail, driver = repair_cause(name)
            repair_rows.append((name, detail, driver))
        elif stage_of[name] == "synthesis":
            kind = "synthesized logic"
            detail = unit_of(name)
        else:
            kind = "other"
        kind_of[name] = kind
        detail_of[name] = detail

    def area_of(name):
        master = master_of(name)
        return master["width"] * master["height"]

    lines = []

    def out(text=""):
        lines.append(text)

    # Count the placed cells by kind
    kinds = ["synthesized logic", "flops", "clock gates", "lockup latch", "tie cells", "clock tree", "hold buffers",
             "repair buffers", "port buffers", "antenna cells", "spare cells", "other"]
    count = collections.Counter()
    area = collections.Counter()
    detail_count = collections.defaultdict(collections.Counter)
    detail_area = collections.defaultdict(collections.Counter)
    stage_count = collections.defaultdict(collections.Counter)
    for name, kind in kind_of.items():
        count[kind] += 1
        area[kind] += area_of(name)
        if detail_of[name]:
            detail_count[kind][detail_of[name]] += 1
            detail_area[kind][detail_of[name]] += area_of(name)
        stage_count[kind][stage_of[name]] += 1

    placed = sum(count[kind] for kind in kinds)
    placed_area = sum(area[kind] for kind in kinds)
    out(f"Census of {args.db}")
    out(f"Sign-off figures from {os.path.join(args.signoff, 'report.json')}")
    out()
    out("1. Placed cells and standard-cell area by kind (fill and macros apart)")
    out()
    out(f"{'kind':<34} {'cells':>8} {'area_um2':>13} {'area_%':>7}")
    for kind in kinds:
        out(f"{kind:<34} {count[kind]:>8} {area[kind]:>13.2f} {100 * area[kind] / placed_area:>7.2f}")
        order = {"clock tree": CLOCK_LEVELS, "repair buffers": REPAIR_CAUSES}.get(kind)
        details = detail_count[kind]
        keys = [key for key in order if key in details] if order else sorted(details, key=lambda key: -details[key])
        for key in keys:
            out(f"  {key:<32} {details[key]:>8} {detail_area[kind][key]:>13.2f}")
    out(f"{'placed cells':<34} {placed:>8} {placed_area:>13.2f}")
    out(f"{'sign-off placed_cells, cell_area_um2':<34} {int(figures['placed_cells']):>8} "
        f"{figures['cell_area_um2']:>13.2f}")
    out(f"{'fill (not counted)':<34} {count['fill']:>8} {area['fill']:>13.2f}")
    out(f"{'macros (not counted)':<34} {count['macros']:>8} {area['macros']:>13.2f}")
    out()
    if placed != int(figures["placed_cells"]):
        fail(f"placed cells {placed} differ from sign-off's {int(figures['placed_cells'])}")
    if abs(placed_area - figures["cell_area_um2"]) > 0.01:
        fail(f"cell area {placed_area:.4f} um2 differs from sign-off's {figures['cell_area_um2']:.4f} um2")
    if abs(area["macros"] - figures.get("macro_area_um2", area["macros"])) > 0.01:
        fail(f"macro area {area['macros']:.4f} um2 differs from sign-off's {figures['macro_area_um2']:.4f} um2")
    out("sum check: " + ("FAIL" if failures else "pass, the kinds add up to sign-off's placed_cells and cell_area_um2"))
    out("Sign-off counts every instance but the macros and the fill (LEF class CORE SPACER), so antenna cells count.")
    out()

    # Compare with the synthesis netlist
    netlist = os.path.join(stage_folder, "1_synth.v")
    if not os.path.exists(netlist):
        raise SystemExit(f"census: FAIL no synthesis netlist {netlist}")
    synthesized = collections.Counter()
    with open(netlist) as file:
        for line in file:
            found = re.match(r"\s*(sg13g2_\w+|RM_\w+)\s+\S+\s*\(", line)
            if found:
                kind = "macros" if found.group(1).startswith("RM_") else "cells"
                synthesized[kind] += 1
                if re.match(r"sg13g2_buf_", found.group(1)):
                    synthesized["buffers"] += 1
    baseline = stage_names[0][1]
    out(f"The synthesis netlist 1_synth.v holds {synthesized['cells']} cells and {synthesized['macros']} macros, with "
        f"{synthesized['buffers']} buffers among the cells. The floorplan database,")
    out(f"which serves as the synthesis baseline, holds {len(baseline)} instances once ABC's buffers are removed.")
    out()

    # Attribute the cells to their stage
    shown = [stage for stage in stage_order if any(stage_count[kind][stage] for kind in kinds)]
    short = {"synthesis": "synth", "global place": "gpl", "stitch": "stitch", "global route": "grt",
             "detail route": "route", "route repair": "repair"}
    out("Cells by the stage that added them (the first stage database that holds the name)")
    out()
    out(f"{'kind':<22}" + "".join(f"{short.get(stage, stage):>8}" for stage in shown))
    for kind in kinds:
        if count[kind]:
            out(f"{kind:<22}" + "".join(f"{stage_count[kind][stage]:>8}" for stage in shown))
    out(f"{'total':<22}" + "".join(f"{sum(stage_count[kind][stage] for kind in kinds):>8}" for stage in shown))
    out()

    # Name the tree cells by pattern
    out("Clock-tree cells by level and name")
    out()
    patterns = collections.defaultdict(collections.Counter)
    for name in tree_cells:
        pattern = re.sub(r"_N_.*$|_(clk|aclk)(_regs)?$", "", pattern_of(name))
        patterns[detail_of[name]][(pattern, insts[name]["master"])] += 1
    for level in CLOCK_LEVELS:
        for (pattern, cell), number in sorted(patterns[level].items(), key=lambda item: -item[1]):
            out(f"  {level:<16} {pattern:<28} {cell:<20} {number:>6}")
    out()

    unclassified = sorted(name for name, kind in kind_of.items() if kind == "other")
    out(f"Unclassified instances: {len(unclassified)}")
    for name in unclassified:
        out(f"  {plain(name)} {insts[name]['master']} added at {stage_of[name]}")
    out()

    # Split the clock power by level
    power = read_power(os.path.join(args.signoff, "power", "instances.tsv"))
    missing = [plain(name) for name in insts if plain(name) not in power]
    extra = len(power) - (len(insts) - len(missing))
    if missing or extra:
        fail(f"the power table does not match the database, {len(missing)} instances missing and {extra} extra")
    clock_group = {}
    for name in insts:
        master = master_of(name)
        outputs = signal_pins(master, "OUTPUT")
        if master["block"]:
            group = "macro"
        elif not outputs or name in tree_cells or is_clock_gate(master):
            group = "clock"
        elif master["sequential"]:
            group = "sequential"
        else:
            group = "combinational"
        clock_group[name] = group
    group_power = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    level_power = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    level_cells = collections.Counter()
    for name in insts:
        values = power.get(plain(name), [0.0, 0.0, 0.0])
        for index in range(3):
            group_power[clock_group[name]][index] += values[index]
        if clock_group[name] == "clock":
            if kind_of[name] == "clock tree":
                level = detail_of[name]
            elif kind_of[name] == "clock gates":
                level = "gates"
            else:
                level = "no-output cells (" + kind_of[name] + ")"
            level_cells[level] += 1
            for index in range(3):
                level_power[level][index] += values[index]

    def mw(value):
        return round(value * 1e3, 6) + 0.0

    out("2. Clock power by tree level, typical corner, from power/instances.tsv (mW)")
    out()
    out(f"{'level':<36} {'cells':>6} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}")
    levels = CLOCK_LEVELS + ["gates"] + sorted(level for level in level_power if level.startswith("no-output"))
    clock_total = [0.0, 0.0, 0.0]
    for level in levels:
        values = level_power[level]
        clock_total = [a + b for a, b in zip(clock_total, values)]
        out(f"{level:<36} {level_cells[level]:>6} {mw(values[0]):>9.3f} {mw(values[1]):>9.3f} {mw(values[2]):>9.4f} "
            f"{mw(sum(values)):>9.3f}")
    out(f"{'clock group':<36} {sum(level_cells.values()):>6} {mw(clock_total[0]):>9.3f} {mw(clock_total[1]):>9.3f} "
        f"{mw(clock_total[2]):>9.4f} {mw(sum(clock_total)):>9.3f}")
    out()

    # Reconcile the groups with sign-off
    out("Power groups as OpenSTA forms them, against sign-off (mW)")
    out()
    out("OpenSTA puts a macro in the macro group, then any cell whose every output pin lies in the clock network (a cell")
    out("with no output too) in the clock group, then any other cell with a register in the sequential group, and the")
    out("rest in the combinational group. Each cell carries the switching power of the net that its output drives, so")
    out("clock_power_mw holds the tree buffers, dummy loads and clock gates with the wire and pin load of every clock")
    out("net they drive, sink clock pins included. sequential_power_mw holds the flops and the lockup latch, whose")
    out("internal power includes the energy of their own clock pins.")
    out()
    out(f"{'group':<16} {'census':>10} {'sign-off':>10} {'difference':>11}")
    for group, key in (("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
                       ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw")):
        value = mw(sum(group_power[group]))
        out(f"{group:<16} {value:>10.3f} {figures[key]:>10.3f} {value - figures[key]:>11.4f}")
        if abs(value - figures[key]) > 0.001:
            fail(f"the {group} group comes to {value:.4f} mW against sign-off's {figures[key]:.4f} mW")
    out()

    # Split each clock net's switching power between wire and pins
    # The split takes each pin's plain Liberty capacitance where OpenSTA takes the rise or fall value, so its sums come
    # out about 1% under the drivers' switching power in the table.
    capacitance, voltage = read_liberty(args.liberty)
    wire = read_spef_totals(os.path.join(args.signoff, "parasitics", "typ_1p20V_25C.spef"))
    activity = read_activity(os.path.join(args.signoff, "activity", "activity.tcl"))

    def pin_cap(inst, pin):
        key = (insts[inst]["master"], pin)
        if key not in capacitance:
            fail(f"no Liberty capacitance for {key[0]}/{pin}")
            return 0.0
        return capacitance[key]

    split = collections.defaultdict(lambda: collections.Counter())
    sink_cap = collections.Counter()
    sink_count = collections.Counter()
    for net_name in clock_nets:
        driver = driver_of(net_name)
        if driver is None:
            continue
        if driver[0] == "PORT":
            level, key = "port", driver[1]
        else:
            inst = driver[0]
            level = detail_of[inst] if kind_of[inst] == "clock tree" else "gates"
            key = plain(inst).replace("/", ".") + "." + driver[1]
        if key not in activity:
            fail(f"no activity for the clock net {plain(net_name)} at {key}")
            continue
        scale = 0.5 * voltage * voltage * activity[key] * 1e-12
        if plain(net_name) not in wire:
            fail(f"no parasitics for the clock net {plain(net_name)}")
            continue
        sinks = set(sink_pins(net_name))
        for inst, pin, io in nets[net_name]["pins"]:
            if inst == "PORT" or io != "INPUT":
                continue
            value = pin_cap(inst, pin)
            if (inst, pin) in sinks:
                split[level]["sink pins"] += value * scale
                sink_type = "clock gates" if is_clock_gate(master_of(inst)) else kind_of[inst]
                sink_cap[sink_type] += value
                sink_count[sink_type] += 1
            else:
                split[level]["tree pins"] += value * scale
        split[level]["wire"] += wire[plain(net_name)] * scale
        split[level]["nets"] += 1

    out(f"Clock-net switching power by driver, 0.5 C V^2 f at {voltage} V, SPEF wire and Liberty pin capacitance (mW)")
    out()
    out(f"{'driver':<16} {'nets':>6} {'wire':>8} {'tree pins':>10} {'sink pins':>10} {'sum':>8} {'table':>8}")
    total_split = collections.Counter()
    for level in CLOCK_LEVELS + ["gates", "port"]:
        values = split[level]
        if not values["nets"]:
            continue
        computed = values["wire"] + values["tree pins"] + values["sink pins"]
        table = level_power[level][1] if level != "port" else 0.0
        total_split.update(values)
        out(f"{level:<16} {values['nets']:>6} {mw(values['wire']):>8.3f} {mw(values['tree pins']):>10.3f} "
            f"{mw(values['sink pins']):>10.3f} {mw(computed):>8.3f} " + (f"{mw(table):>8.3f}" if level != "port" else
                                                                          f"{'-':>8}"))
    out(f"{'all clock nets':<16} {total_split['nets']:>6} {mw(total_split['wire']):>8.3f} "
        f"{mw(total_split['tree pins']):>10.3f} {mw(total_split['sink pins']):>10.3f} "
        f"{mw(total_split['wire'] + total_split['tree pins'] + total_split['sink pins']):>8.3f}")
    out("The table column is the drivers' switching power in power/instances.tsv. The sums take the plain Liberty pin")
    out("capacitance where OpenSTA takes the rise or fall value. A port drives its net from outside, so that net's")
    out("power is in no group.")
    out()

    out("Clock-pin capacitance of the sinks, typical Liberty")
    out()
    out(f"{'sink':<20} {'pins':>7} {'pF':>9}")
    for sink_type in sorted(sink_cap):
        out(f"{sink_type:<20} {sink_count[sink_type]:>7} {sink_cap[sink_type]:>9.3f}")
    out(f"{'all sinks':<20} {sum(sink_count.values()):>7} {sum(sink_cap.values()):>9.3f}")
    out()

    flop_power = [0.0, 0.0, 0.0]
    latch_power = [0.0, 0.0, 0.0]
    for name in insts:
        target = flop_power if kind_of[name] == "flops" else latch_power if kind_of[name] == "lockup latch" else None
        if target is not None:
            for index, value in enumerate(power.get(plain(name), [0.0, 0.0, 0.0])):
                target[index] += value
    out(f"{'sequential cells (mW)':<24} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}")
    for label, values in (("flops", flop_power), ("lockup latch", latch_power)):
        out(f"{label:<24} {mw(values[0]):>9.3f} {mw(values[1]):>9.3f} {mw(values[2]):>9.4f} {mw(sum(values)):>9.3f}")
    out()

    # Tabulate the repair buffers by cause and stage
    out("3. Buffers and inverters added after synthesis, neither clock tree, hold nor tie, by cause and stage")
    out()
    cause_stage = collections.defaultdict(collections.Counter)
    for name, cause, _ in repair_rows:
        cause_stage[cause][stage_of[name]] += 1
    shown = [stage for stage in stage_order if any(cause_stage[cause][stage] for cause in cause_stage)]
    out(f"{'cause':<22}" + "".join(f"{short.get(stage, stage):>8}" for stage in shown) + f"{'total':>8}")
    for cause in REPAIR_CAUSES:
        if cause_stage[cause]:
            out(f"{cause:<22}" + "".join(f"{cause_stage[cause][stage]:>8}" for stage in shown)
                + f"{sum(cause_stage[cause].values()):>8}")
    out(f"{'total':<22}" + "".join(f"{sum(cause_stage[c][stage] for c in cause_stage):>8}" for stage in shown)
        + f"{len(repair_rows):>8}")
    out()

    trees = collections.defaultdict(list)
    for name, cause, driver in repair_rows:
        if driver is not None:
            trees[driver].append((name, cause))
    out("Largest buffer trees, by the net they buffer")
    out()
    out(f"{'buffers':>7} {'sinks':>6}  {'cause':<20} {'driver':<10} net")
    ranked = sorted(trees.items(), key=lambda item: -len(item[1]))
    for driver, members in ranked[:20]:
        root_net, sinks, _ = root_cache[driver]
        driver_cell = "port" if driver[0] == "PORT" else insts[driver[0]]["master"].replace("sg13g2_", "")
        out(f"{len(members):>7} {len(sinks):>6}  {members[0][1]:<20} {driver_cell:<10} {plain(root_net)}")
    out(f"{len(trees)} buffered nets in all, listed in repair_buffers.tsv")
    out()
    with open(os.path.join(args.out, "repair_buffers.tsv"), "w") as table:
        table.write("instance\tcell\tstage\tcause\tdriver\tnet\tsinks\n")
        for name, cause, driver in sorted(repair_rows):
            root_net, sinks = (root_cache[driver][0], len(root_cache[driver][1])) if driver in root_cache else ("", 0)
            driver_name = "" if driver is None else f"{plain(driver[0])}/{driver[1]}"
            table.write(f"{plain(name)}\t{insts[name]['master']}\t{stage_of[name]}\t{cause}\t{driver_name}\t"
                        f"{plain(root_net)}\t{sinks}\n")

    # Measure the clock nets' fanout and spread
    out("4. Clock-net fanout and leaf spread")
    out()
    fanouts = collections.Counter()
    worst = (0, "")
    over = []
    for net_name in clock_nets:
        loads = [pin for pin in nets[net_name]["pins"] if pin[2] == "INPUT" and pin[0] != "PORT"]
        fanouts[len(loads)] += 1
        worst = max(worst, (len(loads), plain(net_name)))
        if len(loads) > args.fanout_limit:
            over.append((len(loads), plain(net_name)))
    out(f"{'loads':>6} {'nets':>6}")
    for loads in sorted(fanouts):
        out(f"{loads:>6} {fanouts[loads]:>6}")
    out(f"largest fanout {worst[0]} on {worst[1]}, {len(over)} nets over the limit of {args.fanout_limit}")
    for loads, net_name in sorted(over, reverse=True)[:20]:
        out(f"  {net_name} {loads}")
    out()

    bins = [20, 40, 60, 80, 120, 200, math.inf]
    spread = collections.Counter()
    side_spread = collections.Counter()
    wide = []
    leaf_nets = 0
    for name in tree_cells:
        if detail_of[name] != "leaves":
            continue
        net_name = output_net(name)
        points = []
        for inst, pin in sink_pins(net_name):
            master = master_of(inst)
            points.append((insts[inst]["x"] + master["width"] / 2, insts[inst]["y"] + master["height"] / 2))
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        diameter = math.hypot(max(xs) - min(xs), max(ys) - min(ys))
        leaf_nets += 1
        spread[next(index for index, edge in enumerate(bins) if diameter <= edge)] += 1
        side = max(max(xs) - min(xs), max(ys) - min(ys))
        side_spread[next(index for index, edge in enumerate(bins) if side <= edge)] += 1
        if diameter > args.diameter_limit:
            wide.append((diameter, plain(net_name), len(points)))
    out(f"Sink bounding box of the {leaf_nets} leaf nets, over the sink cells' centres")
    out()
    out(f"{'um':<14} {'by diagonal':>12} {'by longer side':>15}")
    low = 0
    for index, edge in enumerate(bins):
        label = f"{low}-{edge}" if edge != math.inf else f"over {low}"
        out(f"{label:<14} {spread[index]:>12} {side_spread[index]:>15}")
        low = edge
    out(f"{len(wide)} leaf nets with a diagonal over {args.diameter_limit:.0f} um, the widest")
    for diameter, net_name, sinks in sorted(wide, reverse=True)[:10]:
        out(f"  {net_name} {diameter:.0f} um, {sinks} sinks")
    out()

    out("census: " + ("FAIL, " + "; ".join(failures) if failures else "pass"))
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"census: wrote {report_path}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
