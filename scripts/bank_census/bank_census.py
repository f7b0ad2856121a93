#!/usr/bin/env python3
# Register bank census

import argparse
import collections
import json
import math
import os
import re
import subprocess
import sys

MIN_FLOPS = 8
TOP = "mulgara"
FLOP_TYPES = {"$dff", "$adff", "$dffe", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe", "$dffsr",
              "$dffsre"}
BITWISE = {"$not", "$and", "$or", "$xor", "$xnor"}
REDUCE = {"$reduce_and": "&", "$reduce_or": "|", "$reduce_bool": "|", "$reduce_xor": "^", "$reduce_xnor": "~^"}
BINARY = {"$and": "&", "$or": "|", "$xor": "^", "$xnor": "~^", "$eq": "==", "$ne": "!=", "$logic_and": "&&",
          "$logic_or": "||", "$lt": "<", "$le": "<=", "$gt": ">", "$ge": ">=", "$add": "+", "$sub": "-"}
ARITHMETIC = {"$lt", "$le", "$gt", "$ge", "$add", "$sub", "$mul", "$shl", "$shr", "$sshr", "$shift", "$shiftx"}
IDENTIFIER = re.compile(r"^[A-Za-z_]\w*(\[\d+\])*$")


class CensusError(Exception):
    pass


def log(message):
    print(f"bank_census: {message}", flush=True)


# Netlist access

class Unit:
    def __init__(self, name, module):
        self.name = name
        self.path = "" if name == TOP else name.split("$", 1)[1].split(".", 1)[1]
        self.definition = name.split("$", 1)[0]
        self.module = module
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.names = {}
        self.driver = {}
        self.port_bit = {}

        # Name every bit, public names first
        for net_name, net in sorted(module["netnames"].items(), key=lambda item: (item[1]["hide_name"], len(item[0]))):
            public = not net["hide_name"] and (IDENTIFIER.match(net_name) is not None)
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.names and public:
                    self.names[bit] = (net_name, index, len(net["bits"]), net.get("offset", 0))

        # Index drivers and ports
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output" or port == "Q":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = (cell_name, port, index)
        for port, info in self.ports.items():
            for index, bit in enumerate(info["bits"]):
                if isinstance(bit, int):
                    self.port_bit[bit] = (port, index, info["direction"])


class Design:
    def __init__(self, netlist):
        self.units = {}
        for name, module in netlist["modules"].items():
            if name == TOP or name.startswith(TOP + "_") and "$" in name:
                unit = Unit(name, module)
                self.units[unit.path] = unit
        if "" not in self.units:
            raise CensusError(f"netlist has no module {TOP}")

    def child(self, unit, cell_name):
        path = f"{unit.path}.{cell_name}" if unit.path else cell_name
        return self.units.get(path)

    def parent(self, unit):
        if not unit.path:
            return None, None
        for path in sorted(self.units, key=len, reverse=True):
            prefix = f"{path}." if path else ""
            if unit.path.startswith(prefix) and path != unit.path:
                return self.units[path], unit.path[len(prefix):]
        raise CensusError(f"no parent for {unit.path}")

    # Follow a bit up through ports and down through outputs to its source
    def source(self, unit, bit):
        while True:
            if not isinstance(bit, int):
                return unit, bit, None
            if bit in unit.driver:
                cell_name, port, index = unit.driver[bit]
                cell = unit.cells[cell_name]
                child = self.child(unit, cell_name)
                if child is None:
                    return unit, bit, cell_name
                unit, bit = child, child.ports[port]["bits"][index]
                continue
            if bit in unit.port_bit and unit.port_bit[bit][2] == "input":
                port, index, _ = unit.port_bit[bit]
                parent, cell_name = self.parent(unit)
                if parent is None:
                    return unit, bit, None
                bits = parent.cells[cell_name]["connections"][port]
                unit, bit = parent, bits[index]
                continue
            return unit, bit, None


# Enable expressions

def bit_name(unit, bit):
    name, index, width, offset = unit.names[bit]
    return name if width == 1 else f"{name}[{index + offset}]"


def render_bits(unit, bits, depth):
    parts = []
    for bit in bits:
        if not isinstance(bit, int):
            parts.append(("const", bit))
        elif bit in unit.names:
            name, index, width, offset = unit.names[bit]
            last = parts[-1] if parts else None
            if last and last[0] == "net" and last[1] == name and last[3] == index - 1:
                parts[-1] = ("net", name, last[2], index, width, offset)
            else:
                parts.append(("net", name, index, index, width, offset))
        else:
            parts.append(("expr", render_driver(unit, bit, depth)))
    text = []
    for part in reversed(parts):
        if part[0] == "const":
            last = text[-1] if text else ""
            if re.match(r"^\d+'b[01xz]+$", last):
                width, value = last.split("'b")
                text[-1] = f"{int(width) + 1}'b{value}{part[1]}"
            else:
                text.append(f"1'b{part[1]}")
        elif part[0] == "net":
            _, name, low, high, width, offset = part
            if low == 0 and high == width - 1:
                text.append(name)
            elif low == high:
                text.append(f"{name}[{low + offset}]")
            else:
                text.append(f"{name}[{high + offset}:{low + offset}]")
        else:
            text.append(part[1])
    return text[0] if len(text) == 1 else "{" + ", ".join(text) + "}"


def render_driver(unit, bit, depth):
    if depth > 40:
        raise CensusError(f"{unit.path}: enable expression too deep")
    if bit not in unit.driver:
        raise CensusError(f"{unit.path}: bit {bit} has neither a name nor a driver")
    cell_name, port, index = unit.driver[bit]
    cell = unit.cells[cell_name]
    kind = cell["type"]
    connections = cell["connections"]
    parameters = cell["parameters"]

    def operand(letter):
        text = render_bits(unit, connections[letter], depth + 1)
        signed = int(parameters.get(f"{letter}_SIGNED", "0"), 2) if f"{letter}_SIGNED" in parameters else 0
        return f"$signed({text})" if signed else text

    width = len(connections.get("Y", []))

    # Fold the constant selections left by memory mapping
    if kind == "$mux":
        choice = (connections["B"][index], connections["A"][index])
        if choice == ("1", "0"):
            return render_bits(unit, connections["S"], depth + 1)
        if choice == ("0", "1"):
            return f"(!{render_bits(unit, connections['S'], depth + 1)})"
    if kind in BITWISE and width > 1:
        a_bits = connections["A"]
        if kind == "$not":
            return f"(~{render_bits(unit, [a_bits[index]], depth + 1)})"
        b_bits = connections["B"]
        return (f"({render_bits(unit, [a_bits[index]], depth + 1)} {BINARY[kind]} "
                f"{render_bits(unit, [b_bits[index]], depth + 1)})")
    if kind == "$mux" and width > 1:
        return (f"({render_bits(unit, connections['S'], depth + 1)} ? "
                f"{render_bits(unit, [connections['B'][index]], depth + 1)} : "
                f"{render_bits(unit, [connections['A'][index]], depth + 1)})")
    if width > 1 or index != 0:
        raise CensusError(f"{unit.path}: cannot render bit {index} of {kind} {cell_name}")
    if kind in ("$not", "$logic_not"):
        return f"({'~' if kind == '$not' else '!'}{operand('A')})"
    if kind in REDUCE:
        return f"({REDUCE[kind]}{operand('A')})"
    if kind in BINARY:
        return f"({operand('A')} {BINARY[kind]} {operand('B')})"
    if kind == "$mux":
        return (f"({render_bits(unit, connections['S'], depth + 1)} ? {operand('B')} : {operand('A')})")
    raise CensusError(f"{unit.path}: cannot render {kind} {cell_name}")


# Logic depth of an enable

def cell_levels(cell):
    kind = cell["type"]
    width = max(len(bits) for port, bits in cell["connections"].items() if port in ("A", "B"))
    log_width = math.ceil(math.log2(width)) if width > 1 else 0
    if kind in BITWISE or kind in ("$mux", "$logic_not") and width == 1:
        return 1
    if kind in REDUCE or kind in ("$logic_not", "$logic_and", "$logic_or"):
        return max(1, log_width) + (1 if kind in ("$logic_and", "$logic_or") else 0)
    if kind in ("$eq", "$ne"):
        return 1 + log_width
    if kind == "$pmux":
        return 1 + math.ceil(math.log2(max(2, len(cell["connections"]["S"]))))
    if kind in ARITHMETIC:
        return 2 + 2 * log_width
    return 1


def enable_depth(design, unit, bit):
    leaves = set()
    kinds = set()
    memo = {}

    def walk(unit, bit):
        source_unit, source_bit, cell_name = design.source(unit, bit)
        key = (source_unit.path, str(source_bit))
        if key in memo:
            return memo[key]
        memo[key] = 0
        if cell_name is None:
            if isinstance(source_bit, int):
                leaves.add(("port", source_unit.path, source_unit.port_bit[source_bit][0]))
            return 0
        cell = source_unit.cells[cell_name]
        kind = cell["type"]
        if kind in FLOP_TYPES or not kind.startswith("$"):
            leaves.add(("flop", source_unit.path, bit_name(source_unit, source_bit)
                        if source_bit in source_unit.names else cell_name))
            return 0
        kinds.add(kind)
        deepest = 0
        for port, bits in cell["connections"].items():
            if port in ("Y",):
                continue
            for input_bit in bits:
                if isinstance(input_bit, int):
                    deepest = max(deepest, walk(source_unit, input_bit))
        memo[key] = deepest + cell_levels(cell)
        return memo[key]

    levels = walk(unit, bit)
    units = {leaf[1] for leaf in leaves}
    arithmetic = sorted(kinds & ARITHMETIC)
    if levels == 0 and len(leaves) == 1:
        kind = "flop output"
    elif units <= {unit.path} and not arithmetic and levels <= 6:
        kind = "short"
    else:
        kind = "long"
    notes = []
    if units - {unit.path}:
        notes.append("crosses units")
    if arithmetic:
        notes.append("through " + " ".join(name.lstrip("$") for name in arithmetic))
    return levels, kind, ", ".join(notes)


# Bank list

def clock_of(design, unit, bit):
    source_unit, source_bit, cell_name = design.source(unit, bit)
    if cell_name is None:
        if source_unit.path:
            raise CensusError(f"{unit.path}: clock not traced to the top")
        return source_unit.port_bit[source_bit][0]
    cell = source_unit.cells[cell_name]
    if cell["type"] == "sg13g2_slgcp_1":
        return source_unit.path
    raise CensusError(f"{unit.path}: clock driven by {cell['type']} {cell_name}")


def find_banks(design):
    banks = []
    for path, unit in sorted(design.units.items()):
        groups = collections.OrderedDict()
        for cell_name, cell in sorted(unit.cells.items()):
            if cell["type"] not in FLOP_TYPES:
                continue
            connections = cell["connections"]
            if cell["type"] in ("$dffsr", "$dffsre", "$aldff", "$aldffe"):
                log(f"note {path} {cell_name} is {cell['type']}")
            enable = connections.get("EN", [None])[0]
            if enable is not None and not isinstance(enable, int):
                enable = None if enable == "1" else enable
            key = (enable, connections["CLK"][0])
            groups.setdefault(key, []).append(cell)
        for (enable, clock_bit), cells in groups.items():
            flops = sum(len(cell["connections"]["Q"]) for cell in cells)
            registers = []
            clears = collections.Counter()
            resets = set()
            for cell in cells:
                for bit in cell["connections"]["Q"]:
                    if bit in unit.names:
                        name = unit.names[bit][0]
                        if name not in registers:
                            registers.append(name)
                if "SRST" in cell["connections"]:
                    polarity = int(cell["parameters"]["SRST_POLARITY"], 2)
                    condition = render_bits(unit, cell["connections"]["SRST"], 0)
                    clears[condition if polarity else f"!{condition}"] += len(cell["connections"]["Q"])
                if "ARST" in cell["connections"]:
                    resets.add(render_bits(unit, cell["connections"]["ARST"], 0))
            if enable is None:
                expression, levels, kind, notes = "none", 0, "none", ""
            else:
                expression = render_bits(unit, [enable], 0)
                levels, kind, notes = enable_depth(design, unit, enable)
            banks.append({
                "unit": path,
                "definition": unit.definition,
                "registers": registers,
                "flops": flops,
                "enable": expression,
                "clear": " or ".join(condition if count == flops else f"{condition} on {count} flops"
                                     for condition, count in sorted(clears.items())) or "none",
                "async_reset": " ".join(sorted(resets)) if resets else "none",
                "clock_local": render_bits(unit, [clock_bit], 0),
                "clock": clock_of(design, unit, clock_bit),
                "levels": levels,
                "depth": kind,
                "depth_notes": notes,
            })
    return banks


# Probe bindings

PROBE_MODULE = """\
module bank_census_probe #(
    parameter int BANK = 0
) (
    input logic clock,
    input logic enable
);

    longint unsigned edges = 0;
    longint unsigned loads = 0;

    always @(posedge clock) begin
        edges <= edges + 1;
        if (enable === 1'b1) begin
            loads <= loads + 1;
        end
    end

    final $display("BANK %0d %m %0d %0d", BANK, edges, loads);

endmodule
"""


def write_probes(banks, path):
    # Bind once per module definition, so that every instance of it carries the same probes
    bindings = collections.OrderedDict()
    for bank in banks:
        key = (bank["definition"], bank["clock_local"], bank["enable"], " ".join(bank["registers"]))
        if key not in bindings:
            bindings[key] = len(bindings)
        bank["probe"] = bindings[key]
    lines = ["// Register bank probes", "// Generated by scripts/bank_census/bank_census.py, do not edit", "",
             PROBE_MODULE]
    lines.append(f"bind {TOP} bank_census_probe #(.BANK(-1)) u_bank_census_clk (.clock(clk), .enable(1'b1));")
    lines.append(f"bind {TOP} bank_census_probe #(.BANK(-2)) u_bank_census_aclk (.clock(aclk), .enable(1'b1));")
    for (definition, clock, enable, _), number in bindings.items():
        enable_text = "1'b1" if enable == "none" else enable
        lines.append(f"bind {definition} bank_census_probe #(.BANK({number})) u_bank_census_{number} "
                     f"(.clock({clock}), .enable({enable_text}));")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    log(f"wrote {len(bindings)} probe bindings for {len(banks)} banks to {path}")


# Workload counts

PROBE_LINE = re.compile(r"^BANK (-?\d+) (\S+) (\d+) (\d+)$")


def read_counts(log_path, bench_top, banks):
    with open(log_path) as handle:
        lines = handle.read().splitlines()
    verdict = [line for line in lines if not line.startswith("- ") and not line.startswith("BANK ")]
    if not verdict or verdict[-1] != "BENCH PASS" or any("BENCH FAIL" in line or "%Error" in line for line in lines):
        raise CensusError(f"{log_path} does not end with BENCH PASS")
    prefix = f"{bench_top}.dut"
    counts = {}
    for line in lines:
        if not line.startswith("BANK"):
            continue
        match = PROBE_LINE.match(line)
        if match is None:
            raise CensusError(f"unparsed probe line: {line}")
        number, scope, edges, loads = int(match.group(1)), match.group(2), int(match.group(3)), int(match.group(4))
        if not scope.startswith(prefix + "."):
            raise CensusError(f"probe outside {prefix}: {line}")
        instance = scope[len(prefix) + 1:].rsplit(".", 1)[0]
        instance = "" if instance.startswith("u_bank_census_") else instance
        key = (instance, number)
        if key in counts:
            raise CensusError(f"probe counted twice: {line}")
        counts[key] = (edges, loads)
    expected = {(bank["unit"], bank["probe"]) for bank in banks} | {("", -1), ("", -2)}
    for key in counts:
        if key not in expected:
            raise CensusError(f"count matches no bank: unit '{key[0]}' probe {key[1]}")
    for bank in banks:
        if (bank["unit"], bank["probe"]) not in counts:
            raise CensusError(f"no count for {bank['unit']} {' '.join(bank['registers'])} in {log_path}")
    return counts


# Table and summary

COLUMNS = ["unit", "registers", "flops", "enable", "duty", "clock", "clock_duty", "clear", "depth", "levels",
           "depth_notes"]


def write_table(banks, counts, table_path, summary_path, command, synth_path):
    clk_cycles = counts[("", -1)][0]
    aclk_cycles = counts[("", -2)][0]
    if clk_cycles == 0 or aclk_cycles == 0:
        raise CensusError("the workload run counted no clock cycles")
    rows = []
    for bank in banks:
        edges, loads = counts[(bank["unit"], bank["probe"])]
        cycles = aclk_cycles if bank["clock"] == "aclk" else clk_cycles
        bank["duty"] = 1.0 if bank["enable"] == "none" else loads / cycles
        bank["clock_duty"] = edges / cycles
        if bank["flops"] >= MIN_FLOPS:
            rows.append(bank)

    # Write the table
    with open(table_path, "w") as handle:
        handle.write(f"# Generated by {command} with scripts/bank_census/bank_census.py\n")
        handle.write(f"# Workload run of {clk_cycles} clk cycles and {aclk_cycles} aclk cycles\n")
        handle.write("\t".join(COLUMNS) + "\n")
        for bank in rows:
            values = dict(bank, registers=" ".join(bank["registers"]), duty=f"{bank['duty']:.6f}",
                          clock_duty=f"{bank['clock_duty']:.6f}")
            handle.write("\t".join(str(values[column]) for column in COLUMNS) + "\n")
    log(f"wrote {len(rows)} banks of {MIN_FLOPS} or more flops to {table_path}")

    # Sum the flops
    total = sum(bank["flops"] for bank in banks)
    large = sum(bank["flops"] for bank in rows)
    sparse = sum(bank["flops"] for bank in rows if bank["enable"] != "none" and bank["duty"] < 0.5)
    dense = sum(bank["flops"] for bank in rows if bank["enable"] != "none" and bank["duty"] >= 0.5)
    plain = sum(bank["flops"] for bank in rows if bank["enable"] == "none")
    gated_plain = sum(bank["flops"] for bank in rows if bank["enable"] == "none" and bank["clock"] not in ("clk", "aclk"))
    clocks = collections.OrderedDict()
    for bank in banks:
        entry = clocks.setdefault(bank["clock"], [0, bank["clock_duty"]])
        entry[0] += bank["flops"]
    summary = [
        "Register bank census",
        f"Generated by {command}",
        "",
        f"Workload run: {clk_cycles} clk cycles, {aclk_cycles} aclk cycles",
        "",
        f"{'Flops':>6}  Group",
        f"{sparse:>6}  banks of {MIN_FLOPS} or more, enable high in under half the cycles",
        f"{dense:>6}  banks of {MIN_FLOPS} or more, enable high in half the cycles or more",
        f"{plain:>6}  banks of {MIN_FLOPS} or more without a load enable ({gated_plain} of them on gated clocks)",
        f"{total - large:>6}  banks under {MIN_FLOPS} flops",
        f"{total:>6}  total in the RTL",
        "",
        f"{'Flops':>6}  {'Clock duty':>10}  Clock",
    ]
    for clock, (flops, duty) in clocks.items():
        summary.append(f"{flops:>6}  {duty:>10.6f}  {clock}")

    # Compare with a synthesized netlist
    if synth_path:
        synthesized = synthesized_flops(synth_path)
        listed = collections.Counter()
        for bank in banks:
            listed[bank["unit"]] += bank["flops"]
        summary += ["", f"Flops of the RTL against {synth_path}", "",
                    f"{'RTL':>6}  {'Netlist':>7}  {'Change':>6}  Unit"]
        for unit in sorted(set(listed) | set(synthesized)):
            if listed[unit] != synthesized[unit]:
                summary.append(f"{listed[unit]:>6}  {synthesized[unit]:>7}  {synthesized[unit] - listed[unit]:>+6}  "
                               f"{unit or TOP}")
        summary.append(f"{total:>6}  {sum(synthesized.values()):>7}  {sum(synthesized.values()) - total:>+6}  total")
    with open(summary_path, "w") as handle:
        handle.write("\n".join(summary) + "\n")
    log(f"wrote {summary_path}")
    return total


def synthesized_flops(netlist_path):
    counts = collections.Counter()
    with open(netlist_path) as handle:
        text = handle.read()
    for body in re.split(r"^module ", text, flags=re.M)[1:]:
        name = body.split("(", 1)[0].strip().lstrip("\\")
        path = "" if name == TOP else name.split("$", 1)[-1].split(".", 1)[-1]
        counts[path] += len(re.findall(r"^\s*sg13g2_s?df\w*\s", body, flags=re.M))
    if not counts or sum(counts.values()) == 0:
        raise CensusError(f"no flops found in {netlist_path}")
    return counts


def run_yosys(design_path, netlist_path, log_path):
    with open(design_path) as handle:
        description = json.load(handle)
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    libraries = [f"{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
    libraries += [f"{kit}/sg13g2_sram/lib/{macro}_typ_1p20V_25C.lib" for macro in description["macros"]]
    includes = " ".join(f"-I {path}" for path in description.get("inc", []))
    defines = " ".join(f"-D {name}" for name in description.get("defines", []))
    script = [f"read_liberty -lib {library}" for library in libraries]
    script += [
        f"read_slang -D SYNTHESIS {defines} --keep-hierarchy --compat=vcs --ignore-assertions --top {TOP} "
        f"{includes} {' '.join(description['files'])}",
        f"hierarchy -top {TOP}",
        "proc",
        "opt",
        "memory -nomap",
        "memory_map",
        "opt",
        "opt_dff",
        "opt_clean",
        f"write_json {netlist_path}",
    ]
    log(f"reading the RTL into yosys, log in {log_path}")
    result = subprocess.run(["yosys", "-q", "-l", log_path, "-p", "; ".join(script)],
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if result.returncode != 0:
        raise CensusError(f"yosys failed, see {log_path}")


def main():
    parser = argparse.ArgumentParser(description="Register bank census")
    parser.add_argument("step", choices=["probes", "table"])
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", default="build/bank_census")
    parser.add_argument("--log", help="workload log of the bench with the probes bound")
    parser.add_argument("--command", default="make bank-census")
    parser.add_argument("--synth", help="synthesized netlist to compare flop counts with")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    netlist_path = os.path.join(arguments.out, "rtl.json")
    banks_path = os.path.join(arguments.out, "banks.json")

    try:
        if arguments.step == "probes":
            run_yosys(arguments.design, netlist_path, os.path.join(arguments.out, "yosys.log"))
            with open(netlist_path) as handle:
                design = Design(json.load(handle))
            log(f"listing flops of {len(design.units)} units")
            banks = find_banks(design)
            write_probes(banks, os.path.join(arguments.out, "bank_census_probes.sv"))
            with open(banks_path, "w") as handle:
                json.dump(banks, handle, indent=1)
            log(f"found {len(banks)} banks holding {sum(bank['flops'] for bank in banks)} flops")
        else:
            if not arguments.log:
                raise CensusError("table needs --log")
            with open(banks_path) as handle:
                banks = json.load(handle)
            with open(arguments.design) as handle:
                bench_top = json.load(handle)["bench"]["top"]
            counts = read_counts(arguments.log, bench_top, banks)
            write_table(banks, counts, os.path.join(arguments.out, "banks.tsv"),
                        os.path.join(arguments.out, "summary.txt"), arguments.command, arguments.synth)
    except (CensusError, OSError, KeyError, ValueError) as error:
        print(f"bank_census: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
