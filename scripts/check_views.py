# Mulgara hand-off views check

import argparse
import fnmatch
import math
import os
import re
import struct

parser = argparse.ArgumentParser(description="Hold the hand-off views of mulgara to each other, to the floorplan "
                                 "settings, to the constraints and to the interface document.")
parser.add_argument("--views", default="build/views", help="folder that holds the views")
parser.add_argument("--config", default="flow/config.mk", help="the design's flow settings")
parser.add_argument("--backend", default="flow/backend.mk", help="the back-end settings, which list the modes")
parser.add_argument("--interface", default="doc/interface.rst", help="the interface document with the port table")
parser.add_argument("--constraints", default="constraints", help="folder of the SDC files by mode")
parser.add_argument("--site-lef", required=True, help="the kit's cell LEF, which sizes the core site")
parser.add_argument("--layer-map", required=True, help="the kit's GDS layer map")
arguments = parser.parse_args()

DESIGN = "mulgara"
SITE = "CoreSite"
LAYER_STACK = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SUPPLY_LAYER = "TopMetal1"
FREE_LAYER = "TopMetal2"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

# Timing role of each port, first match wins
# The constraints count the scan budgets from clk, but a chain can start at an aclk register, as chain 0 does, and
# the shift mode runs both clocks in phase at one period, so a scan port may relate to either clock, but to one only.
# The resets are timed to their own domain's clock with hold cut, so they carry a setup arc and no hold arc. Both
# modes hold scan_en and test_mode by case analysis, so neither carries an arc.
PORT_ROLES = [
    ("clk", "clock", ()),
    ("aclk", "clock", ()),
    ("rst_n", "reset", ("clk",)),
    ("aresetn", "reset", ("aclk",)),
    ("scan_en", "static", ()),
    ("test_mode", "static", ()),
    ("scan_in*", "synchronous", ("clk", "aclk")),
    ("scan_out*", "synchronous", ("clk", "aclk")),
    ("s_axi_*", "synchronous", ("aclk",)),
    ("rx_*", "synchronous", ("clk",)),
    ("tx_*", "synchronous", ("clk",)),
    ("alarm_*", "synchronous", ("clk",)),
    ("irq", "synchronous", ("clk",)),
]
CLOCK_PATH_ARCS = {"min_clock_tree_path", "max_clock_tree_path"}
INPUT_ARCS = {"setup_rising", "hold_rising"}
OUTPUT_ARCS = {"rising_edge"}

SDC_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "create_clock", "create_generated_clock", "current_design",
    "group_path", "set_case_analysis", "set_clock_gating_check", "set_clock_groups", "set_clock_latency",
    "set_clock_transition", "set_clock_uncertainty", "set_disable_timing", "set_driving_cell", "set_false_path",
    "set_fanout_load", "set_input_delay", "set_input_transition", "set_load", "set_logic_one", "set_logic_zero",
    "set_max_capacitance", "set_max_delay", "set_max_fanout", "set_max_transition", "set_min_delay",
    "set_multicycle_path", "set_operating_conditions", "set_output_delay", "set_propagated_clock",
    "set_timing_derate", "set_units", "set_wire_load_mode", "set_wire_load_model",
}
MACHINE_ROOTS = ("/work", "/var", "/opt", "/home", "/tmp")

checks = 0
failures = 0


def report(title, findings, note=""):
    global checks, failures
    checks += 1
    if findings:
        failures += 1
        print(f"FAIL  {title}", flush=True)
        for finding in findings[:40]:
            print(f"      {finding}", flush=True)
        if len(findings) > 40:
            print(f"      and {len(findings) - 40} more", flush=True)
    else:
        print(f"PASS  {title}", flush=True)
        if note:
            print(f"      {note}", flush=True)


def unread(title, *sources):
    missing = [name for name, value in sources if value is None]
    if missing:
        report(title, [f"{name} could not be read" for name in missing])
        return True
    return False


class Unparsed(Exception):
    pass


def view(name):
    return os.path.join(arguments.views, name)


def read_text(path):
    with open(path, encoding="utf-8", errors="replace") as stream:
        return stream.read()


def load(title, path, reader):
    print(f"check-views: reading {path}", flush=True)
    if not os.path.isfile(path):
        report(title, [f"{path} does not exist"])
        return None
    try:
        result = reader(path)
    except Unparsed as problem:
        report(title, [f"{path}: unparsed, {problem}"])
        return None
    except (OSError, ValueError, IndexError, UnicodeDecodeError, struct.error) as problem:
        report(title, [f"{path}: {problem}"])
        return None
    return result


def same(a, b, tolerance=0.0005):
    return abs(a - b) <= tolerance


# Read make settings
def read_settings(path):
    settings = {}
    text = read_text(path).replace("\\\n", " ")
    for line in text.splitlines():
        found = re.match(r"^(?:export\s+)?([A-Z][A-Z0-9_]*)\s*(?::=|\?=|=)\s*(.*)$", line)
        if found:
            settings[found.group(1)] = found.group(2).strip()
    return settings


def setting(settings, name, findings):
    value = settings.get(name)
    if not value:
        findings.append(f"setting {name} is missing")
        return ""
    return value


# Read the port table of the interface document
def read_interface(path):
    lines = read_text(path).splitlines()
    start = next((i for i in range(len(lines) - 1) if lines[i].strip() == "Ports"
                  and re.fullmatch(r"-+", lines[i + 1].strip())), None)
    if start is None:
        raise Unparsed("no Ports section")
    borders = [i for i in range(start, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[i])]
    if len(borders) < 3:
        raise Unparsed("no port table in the Ports section")
    top, middle, bottom = borders[:3]
    spans = [match.span() for match in re.finditer(r"=+", lines[top])]

    def cells(line):
        values = []
        for index, (begin, end) in enumerate(spans):
            end = len(line) if index == len(spans) - 1 else spans[index + 1][0]
            values.append(line[begin:end].strip())
        return values

    header = cells(lines[top + 1])
    if header[:4] != ["port", "width", "direction", "clock"]:
        raise Unparsed(f"port table header {' '.join(header)}")
    directions = {"in": "input", "out": "output", "inout": "inout"}
    ports = {}
    for number in range(middle + 1, bottom):
        line = lines[number]
        if not line.strip():
            continue
        port, width, direction = cells(line)[:3]
        if not port and not width and not direction:
            continue
        if not width.isdigit() or direction not in directions or not port:
            raise Unparsed(f"line {number + 1}: {line.strip()}")
        for name in [name.strip() for name in port.split(",")]:
            if not re.fullmatch(r"[A-Za-z_]\w*", name):
                raise Unparsed(f"line {number + 1}: port name {name}")
            bits = [name] if int(width) == 1 else [f"{name}[{bit}]" for bit in range(int(width))]
            for bit in bits:
                ports[bit] = directions[direction]
    return ports


# Read the LEF abstract
class Tokens:
    def __init__(self, text):
        self.items = re.sub(r"#[^\n]*", " ", text).split()
        self.index = 0

    def done(self):
        return self.index >= len(self.items)

    def next(self):
        if self.done():
            raise Unparsed("the file ends inside a block")
        self.index += 1
        return self.items[self.index - 1]

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)


def read_geometry(tokens, shapes, block):
    layer = None
    while True:
        head = tokens.next()
        if head == "END":
            return
        values = tokens.statement()
        if head == "LAYER":
            layer = values[0]
        elif head == "RECT" and len(values) == 4 and layer:
            shapes.append((layer, tuple(float(value) for value in values)))
        elif head == "POLYGON" and len(values) >= 6 and len(values) % 2 == 0 and layer:
            numbers = [float(value) for value in values]
            shapes.append((layer, (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))))
        elif head == "CLASS" and block == "PORT":
            continue
        else:
            raise Unparsed(f"{head} {' '.join(values)} in {block}")


def read_lef(path):
    tokens = Tokens(read_text(path))
    lef = {"macros": [], "class": None, "size": None, "origin": (0.0, 0.0), "pins": {}, "obs": []}
    ended = False
    while not tokens.done():
        head = tokens.next()
        if ended:
            raise Unparsed(f"{head} after END LIBRARY")
        if head == "END":
            if tokens.next() != "LIBRARY":
                raise Unparsed("END outside a block")
            ended = True
        elif head in ("UNITS", "PROPERTYDEFINITIONS"):
            while tokens.next() != "END" or tokens.next() != head:
                pass
        elif head == "MACRO":
            read_macro(tokens, tokens.next(), lef)
        else:
            tokens.statement()
    if not ended:
        raise Unparsed("no END LIBRARY")
    return lef


def read_macro(tokens, name, lef):
    lef["macros"].append(name)
    while True:
        head = tokens.next()
        if head == "END":
            if tokens.next() != name:
                raise Unparsed(f"MACRO {name} ends with another name")
            return
        if head == "PIN":
            pin_name = tokens.next()
            if pin_name in lef["pins"]:
                raise Unparsed(f"PIN {pin_name} twice")
            lef["pins"][pin_name] = read_pin(tokens, pin_name)
        elif head == "OBS":
            read_geometry(tokens, lef["obs"], "OBS")
        else:
            values = tokens.statement()
            if head == "CLASS":
                lef["class"] = " ".join(values)
            elif head == "SIZE":
                if len(values) != 3 or values[1] != "BY":
                    raise Unparsed(f"SIZE {' '.join(values)}")
                lef["size"] = (float(values[0]), float(values[2]))
            elif head == "ORIGIN":
                lef["origin"] = (float(values[0]), float(values[1]))


def read_pin(tokens, name):
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    while True:
        head = tokens.next()
        if head == "END":
            if tokens.next() != name:
                raise Unparsed(f"PIN {name} ends with another name")
            return pin
        if head == "PORT":
            read_geometry(tokens, pin["shapes"], "PORT")
            continue
        values = tokens.statement()
        if head == "DIRECTION":
            pin["direction"] = values[0]
        elif head == "USE":
            pin["use"] = values[0]


# Read the netlist
def expand(names, bus):
    if not bus:
        return names
    found = re.fullmatch(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", bus)
    if not found:
        raise Unparsed(f"range {bus}")
    high, low = int(found.group(1)), int(found.group(2))
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for name in names for bit in range(high, low + step, step)]


NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def read_netlist(path, tie_cells):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    netlist = {"modules": [], "ports": {}, "header": [], "assigns": {}, "instances": 0, "cells": {}, "ties": {}}
    for number, statement in enumerate(text.split(";")):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        found = re.fullmatch(rf"module\s+({NAME})\s*\((.*)\)", statement, re.S)
        if found:
            netlist["modules"].append(found.group(1))
            netlist["header"] = [name.strip() for name in found.group(2).split(",") if name.strip()]
            continue
        found = re.fullmatch(rf"(input|output|inout)\s+(?:wire\s+)?(\[[^\]]*\])?\s*({NAME}(?:\s*,\s*{NAME})*)",
                             statement, re.S)
        if found:
            names = [name.strip() for name in found.group(3).split(",")]
            for bit in expand(names, found.group(2)):
                netlist["ports"][bit] = found.group(1)
            continue
        if re.fullmatch(rf"(wire|supply0|supply1|tri)\s+(\[[^\]]*\])?\s*{NAME}(\s*,\s*{NAME})*", statement, re.S):
            continue
        found = re.fullmatch(r"assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(.+)", statement, re.S)
        if found:
            netlist["assigns"][found.group(1).replace(" ", "")] = found.group(2).strip()
            continue
        found = re.fullmatch(rf"({NAME})\s+({NAME}(?:\s*\[\d+\])?)\s*\((.*)\)", statement, re.S)
        if found:
            cell = found.group(1)
            netlist["instances"] += 1
            netlist["cells"][cell] = netlist["cells"].get(cell, 0) + 1
            if cell in tie_cells:
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", found.group(3)):
                    if pin == tie_cells[cell]:
                        netlist["ties"][net] = cell
            continue
        raise Unparsed(f"statement {number + 1}: {' '.join(statement.split()[:8])}")
    if not netlist["modules"]:
        raise Unparsed("no module")
    return netlist


# Find the outputs that a tie cell or a constant drives, which need no arc
def tied_outputs(netlist):
    tied = set()
    for port, direction in netlist["ports"].items():
        source = netlist["assigns"].get(port)
        if direction == "output" and (port in netlist["ties"] or source in netlist["ties"] or
                                      source in ("1'b0", "1'b1")):
            tied.add(port)
    return tied


# Read the Liberty models
LIBERTY_TOKEN = re.compile(r'[ \t\r]*(?:(?P<comment>/\*.*?\*/)|(?P<join>\\\r?\n)|(?P<newline>\n)'
                           r'|(?P<string>"(?:[^"\\\n]|\\.)*")|(?P<mark>[{}():;,])|(?P<word>[^\s{}():;,"\\]+))', re.S)


def liberty_tokens(text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        found = LIBERTY_TOKEN.match(text, position)
        if not found or found.end() == position:
            if text[position:].strip() == "":
                break
            raise Unparsed(f"line {line}: {text[position:position + 40].strip()}")
        kind = found.lastgroup
        value = found.group(kind)
        if kind in ("string", "mark", "word"):
            tokens.append((kind, value.strip('"') if kind == "string" else value, line))
        elif kind == "newline":
            tokens.append(("newline", "\n", line))
        line += found.group(0).count("\n")
        position = found.end()
    return tokens


def parse_liberty(tokens):
    index = 0

    def peek(skip_lines=True):
        nonlocal index
        while skip_lines and index < len(tokens) and tokens[index][0] == "newline":
            index += 1
        return tokens[index] if index < len(tokens) else ("end", "", tokens[-1][2] if tokens else 0)

    def take(skip_lines=True):
        nonlocal index
        token = peek(skip_lines)
        index += 1
        return token

    def body(closing):
        children = []
        while True:
            kind, value, line = peek()
            if kind == "end":
                if closing:
                    raise Unparsed(f"line {line}: the file ends inside a group")
                return children
            if kind == "mark" and value == "}":
                if not closing:
                    raise Unparsed(f"line {line}: }} without a group")
                take()
                return children
            if kind not in ("word", "string"):
                raise Unparsed(f"line {line}: {value}")
            take()
            name = value
            kind, value, line = take(False)
            if kind == "mark" and value == ":":
                values = []
                while True:
                    kind, value, line = peek(False)
                    if kind in ("newline", "end") or kind == "mark" and value in ";}":
                        break
                    if kind == "mark":
                        raise Unparsed(f"line {line}: {value} in the value of {name}")
                    values.append(value)
                    take(False)
                if kind == "mark" and value == ";":
                    take(False)
                if not values:
                    raise Unparsed(f"line {line}: {name} has no value")
                children.append({"kind": "attribute", "name": name, "values": values, "line": line})
            elif kind == "mark" and value == "(":
                arguments_found = []
                while True:
                    kind, value, line = take()
                    if kind == "mark" and value == ")":
                        break
                    if kind == "end" or kind == "mark" and value != ",":
                        raise Unparsed(f"line {line}: {value} in the arguments of {name}")
                    if kind != "mark":
                        arguments_found.append(value)
                kind, value, line = peek(False)
                if kind == "mark" and value == ";":
                    take(False)
                    kind, value, line = peek(False)
                if kind == "mark" and value == "{":
                    take(False)
                    children.append({"kind": "group", "name": name, "values": arguments_found,
                                     "children": body(True), "line": line})
                elif kind in ("newline", "end") or kind == "mark" and value == "}":
                    children.append({"kind": "complex", "name": name, "values": arguments_found, "line": line})
                else:
                    raise Unparsed(f"line {line}: {value} after {name}(...)")
            else:
                raise Unparsed(f"line {line}: {name} {value}")

    return body(False)


def attribute(group, name):
    for child in group["children"]:
        if child["kind"] == "attribute" and child["name"] == name:
            return child["values"][0]
    return None


def groups(group, name):
    return [child for child in group["children"] if child["kind"] == "group" and child["name"] == name]


def table_values(group):
    numbers = []
    for child in group["children"]:
        if child["kind"] == "complex" and child["name"] == "values":
            for value in child["values"]:
                numbers.extend(float(item) for item in value.split(",") if item.strip())
    return numbers


def read_liberty(path):
    tree = parse_liberty(liberty_tokens(read_text(path)))
    libraries = [child for child in tree if child["kind"] == "group" and child["name"] == "library"]
    if len(libraries) != 1 or len(tree) != 1:
        raise Unparsed("the file is not one library group")
    library = libraries[0]
    model = {"name": library["values"][0] if library["values"] else "", "cells": [], "pins": {}, "pg_pins": {}}
    cells = groups(library, "cell")
    model["cells"] = [cell["values"][0] for cell in cells if cell["values"]]
    if len(cells) != 1:
        return model
    cell = cells[0]

    def add_pin(group, inherited):
        name = group["values"][0]
        arcs = []
        for timing in groups(group, "timing"):
            delays = [value for table in timing["children"] if table["kind"] == "group"
                      and table["name"] in ("cell_rise", "cell_fall") for value in table_values(table)]
            arcs.append((attribute(timing, "related_pin"), attribute(timing, "timing_type") or "combinational",
                         max(delays) if delays else None))
        model["pins"][name] = {"direction": attribute(group, "direction") or inherited,
                               "clock": attribute(group, "clock") == "true", "arcs": arcs}

    for child in cell["children"]:
        if child["kind"] != "group":
            continue
        if child["name"] == "pin":
            add_pin(child, None)
        elif child["name"] == "bus":
            for member in groups(child, "pin"):
                add_pin(member, attribute(child, "direction"))
        elif child["name"] == "pg_pin":
            model["pg_pins"][child["values"][0]] = attribute(child, "pg_type")
    return model


# Read the pin order file
def read_pins(path):
    lines = [line.split() for line in read_text(path).splitlines() if line.strip() and not line.startswith("#")]
    if not lines or lines[0] != ["pin", "edge", "order", "layer", "x_um", "y_um"]:
        raise Unparsed("header is not: pin edge order layer x_um y_um")
    pins = {}
    for number, fields in enumerate(lines[1:], 2):
        if len(fields) != 6 or fields[1] not in ("north", "east", "south", "west") or not fields[2].isdigit():
            raise Unparsed(f"line {number}: {' '.join(fields)}")
        if fields[0] in pins:
            raise Unparsed(f"line {number}: {fields[0]} twice")
        pins[fields[0]] = {"edge": fields[1], "order": int(fields[2]), "layer": fields[3],
                           "x": float(fields[4]), "y": float(fields[5])}
    return pins


# Read the SPEF header and ports
def read_spef(path):
    spef = {"design": None, "ports": {}, "end": False}
    names = {}
    section = None
    directions = {"I": "input", "O": "output", "B": "inout"}
    with open(path, encoding="utf-8", errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if text.startswith("*D_NET") or text.startswith("*R_NET"):
                break
            keyword = re.match(r"\*([A-Z_]+)\b", text)
            if keyword:
                section = keyword.group(1)
                if section == "DESIGN":
                    spef["design"] = text.split(None, 1)[1].strip().strip('"')
                continue
            fields = text.split()
            if section == "NAME_MAP" and re.fullmatch(r"\*\d+", fields[0]) and len(fields) == 2:
                names[fields[0]] = fields[1]
            elif section == "PORTS" and len(fields) >= 2 and fields[1] in directions:
                name = names.get(fields[0], fields[0]).replace("\\", "")
                spef["ports"][name] = directions[fields[1]]
            elif section in ("POWER_NETS", "GROUND_NETS", "DEFINE", "PDEFINE", "PHYSICAL_PORTS"):
                continue
            else:
                raise Unparsed(f"line {number}: {text[:60]}")
    with open(path, "rb") as stream:
        stream.seek(max(0, os.path.getsize(path) - 4096))
        tail = [line.strip() for line in stream.read().splitlines() if line.strip()]
    spef["end"] = bool(tail) and tail[-1] == b"*END"
    return spef


# Read the GDS stream
def read_gds(path, free_layers):
    with open(path, "rb") as stream:
        data = stream.read()
    gds = {"structures": [], "references": set(), "free_shapes": {}}
    position = 0
    current = None
    records = 0
    while position < len(data):
        if position + 4 > len(data):
            raise Unparsed(f"record at byte {position} is cut off")
        length, kind = struct.unpack_from(">HH", data, position)
        record = kind >> 8
        if length < 4 or length % 2 or position + length > len(data):
            raise Unparsed(f"record at byte {position} has length {length}")
        if records == 0 and record != 0x00:
            raise Unparsed("no HEADER record")
        payload = data[position + 4:position + length]
        if record == 0x06:
            current = payload.rstrip(b"\0").decode("ascii", "replace")
            gds["structures"].append(current)
        elif record == 0x12:
            gds["references"].add(payload.rstrip(b"\0").decode("ascii", "replace"))
        elif record == 0x0D:
            layer = struct.unpack_from(">h", payload)[0]
            if layer in free_layers:
                gds["free_shapes"][current] = gds["free_shapes"].get(current, 0) + 1
        records += 1
        position += length
        if record == 0x04:
            break
    else:
        raise Unparsed("no ENDLIB record")
    gds["records"] = records
    return gds


def read_layer_map(path, layer_name):
    numbers = set()
    for line in read_text(path).splitlines():
        fields = line.split()
        if len(fields) >= 4 and fields[0] == layer_name and fields[2].isdigit():
            numbers.add(int(fields[2]))
    if not numbers:
        raise Unparsed(f"no GDS layer for {layer_name}")
    return numbers


# Read an SDC file
def read_sdc(path):
    text = read_text(path)
    statements = []
    for line in text.replace("\\\n", " ").splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            statements.append(line)
    return {"text": text, "statements": statements}


# Find every word that starts with a slash, and the machine's roots wherever they stand
def machine_paths(text):
    found = set()
    for match in re.finditer(r'(?:^|(?<=[\s{"\[=(]))(/[A-Za-z0-9_.~-][^\s{}\[\]"]*)', text, re.M):
        found.add(match.group(1))
    roots = "|".join(re.escape(root) for root in MACHINE_ROOTS)
    for match in re.finditer(rf'(?<![\w.])(?:{roots})(?:/[^\s{{}}\[\]"]*)?', text):
        found.add(match.group(0))
    return sorted(found)


def mode_settings(mode):
    values = {}
    for path in (os.path.join(arguments.constraints, f"{DESIGN}_{mode}.sdc"),
                 os.path.join(arguments.constraints, f"{DESIGN}.sdc")):
        text = read_text(path)
        for name, value in re.findall(r"^\s*set\s+(clk_period|aclk_period)\s+(\S+)", text, re.M):
            values.setdefault(name, float(value))
        if path.endswith(f"_{mode}.sdc"):
            for value, ports in re.findall(r"set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^}\]]*)\}?\]", text):
                for port in ports.split():
                    values.setdefault(("case", port), value)
    return values


# Sort names with their bit numbers in order
def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def compare_ports(label, found, reference, directions=True):
    findings = []
    for name in sorted(set(found) - set(reference), key=natural):
        findings.append(f"{label}: {name} is not in the interface table")
    for name in sorted(set(reference) - set(found), key=natural):
        findings.append(f"{label}: {name} is missing")
    if directions:
        for name in sorted(set(found) & set(reference), key=natural):
            if found[name] != reference[name]:
                findings.append(f"{label}: {name} is {found[name]}, the interface table says {reference[name]}")
    return findings


def role_of(name):
    for pattern, role, clocks in PORT_ROLES:
        if fnmatch.fnmatchcase(name, pattern):
            return role, clocks
    return None, ()


def shape_center(rect):
    return (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2


def edges_touched(rect, width, height):
    x1, y1, x2, y2 = rect
    touched = [edge for edge, hit in (("west", same(x1, 0)), ("east", same(x2, width)), ("south", same(y1, 0)),
                                      ("north", same(y2, height))) if hit]
    inside = x1 >= -0.0005 and y1 >= -0.0005 and x2 <= width + 0.0005 and y2 <= height + 0.0005
    return touched if inside else []


# Read the settings and the interface
config = load("flow settings parse", arguments.config, read_settings)
backend = load("back-end settings parse", arguments.backend, read_settings)
settings = {**(backend or {}), **(config or {})}
findings = []
corners = setting(settings, "CORNERS", findings).split()
modes = setting(settings, "VIEW_MODES", findings).split()
sides = [("west", setting(settings, "PINS_WEST", findings).split()),
         ("north", setting(settings, "PINS_NORTH_CLOCKS", findings).split()),
         ("north", setting(settings, "PINS_NORTH", findings).split()),
         ("south", setting(settings, "PINS_SOUTH", findings).split())]
clock_order = setting(settings, "PINS_NORTH_CLOCKS", findings).split()
horizontal = setting(settings, "IO_PLACER_H", findings)
vertical = setting(settings, "IO_PLACER_V", findings)
edge_layers = {"west": horizontal, "east": horizontal, "north": vertical, "south": vertical}
lowest = setting(settings, "MIN_ROUTING_LAYER", findings)
highest = setting(settings, "MAX_ROUTING_LAYER", findings)
fill_cells = setting(settings, "FILL_CELLS", findings).split()
for name in ("CORE_WIDTH", "CORE_HEIGHT", "CORE_MARGIN"):
    setting(settings, name, findings)
tie_cells = {}
for name in ("TIEHI_CELL_AND_PORT", "TIELO_CELL_AND_PORT"):
    words = setting(settings, name, findings).split()
    if len(words) == 2:
        tie_cells[words[0]] = words[1]
for layer in (lowest, highest, *edge_layers.values()):
    if layer and layer not in LAYER_STACK:
        findings.append(f"layer {layer} is not in the stack {' '.join(LAYER_STACK)}")
report("the settings name corners, modes, pin sides, pin layers and the outline", findings,
       f"corners {' '.join(corners)}, modes {' '.join(modes)}")
interface = load("interface port table parses", arguments.interface, read_interface)
if interface is not None:
    counts = {direction: list(interface.values()).count(direction) for direction in ("input", "output")}
    report("interface port table parses", [], f"{len(interface)} ports, {counts['input']} in, {counts['output']} out")

# Compute the die from the floorplan settings
# The floorplan snaps each margin up to whole sites and rows, so the die is the frozen core plus those margins.
die = None
site = load("core site size parses", arguments.site_lef, lambda path: re.search(
    rf"^SITE\s+{SITE}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;.*?^END\s+{SITE}", read_text(path), re.S | re.M))
try:
    if site is not None:
        site_width, row_height = float(site.group(1)), float(site.group(2))
        margin = float(settings["CORE_MARGIN"])
        margin_x = math.ceil(margin / site_width - 1e-6) * site_width
        margin_y = math.ceil(margin / row_height - 1e-6) * row_height
        core_width, core_height = float(settings["CORE_WIDTH"]), float(settings["CORE_HEIGHT"])
        die = (round(core_width + 2 * margin_x, 3), round(core_height + 2 * margin_y, 3))
        report("die from the floorplan settings", [],
               f"core {core_width:.2f} x {core_height:.2f} um with margins {margin_x:.2f} x {margin_y:.2f} um "
               f"({SITE} {site_width} x {row_height} um) is {die[0]:.2f} x {die[1]:.2f} um")
    else:
        report("die from the floorplan settings", [f"no {SITE} size in {arguments.site_lef}"])
except (KeyError, ValueError) as problem:
    report("die from the floorplan settings", [f"outline setting unusable: {problem}"])

# Check that every view is there
expected = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v", f"{DESIGN}.pins"]
expected += [f"{DESIGN}_{corner}.{kind}" for corner in corners for kind in ("lib", "spef")]
expected += [f"{DESIGN}_{mode}.sdc" for mode in modes]
missing = [name for name in expected if not os.path.isfile(view(name)) or os.path.getsize(view(name)) == 0]
report("every view is present", [f"{name} is missing or empty in {arguments.views}" for name in missing],
       f"{len(expected)} files in {arguments.views}")

# Read the views
lef = load("LEF parses", view(f"{DESIGN}.lef"), read_lef)
netlist = load("netlist parses", view(f"{DESIGN}.v"), lambda path: read_netlist(path, tie_cells))
pin_order = load("pin order file parses", view(f"{DESIGN}.pins"), read_pins)
liberties = {corner: load(f"Liberty {corner} parses", view(f"{DESIGN}_{corner}.lib"), read_liberty)
             for corner in corners}
spefs = {corner: load(f"SPEF {corner} parses", view(f"{DESIGN}_{corner}.spef"), read_spef) for corner in corners}
sdcs = {mode: load(f"SDC {mode} parses", view(f"{DESIGN}_{mode}.sdc"), read_sdc) for mode in modes}
free_layers = load("GDS layer map parses", arguments.layer_map, lambda path: read_layer_map(path, FREE_LAYER))
gds = None
if free_layers is not None:
    gds = load("GDS parses", view(f"{DESIGN}.gds"), lambda path: read_gds(path, free_layers))
for label, value in [("LEF", lef), ("netlist", netlist), ("pin order file", pin_order), ("GDS", gds)] + \
        [(f"Liberty {corner}", liberties[corner]) for corner in corners] + \
        [(f"SPEF {corner}", spefs[corner]) for corner in corners] + [(f"SDC {mode}", sdcs[mode]) for mode in modes]:
    if value is not None:
        report(f"{label} parses", [])

# Check the ports of every view against the interface table
print("check-views: ports", flush=True)
supply_names = set(SUPPLIES)
if not unread("LEF ports match the interface table", ("LEF", lef), ("interface table", interface)):
    ports = {name: (pin["direction"] or "").lower() for name, pin in lef["pins"].items() if pin["use"] not in
             ("POWER", "GROUND")}
    report("LEF ports match the interface table", compare_ports("LEF", ports, interface), f"{len(ports)} ports")
if not unread("netlist ports match the interface table", ("netlist", netlist), ("interface table", interface)):
    findings = compare_ports("netlist", netlist["ports"], interface)
    declared = {port.split("[")[0] for port in netlist["ports"]}
    for name in sorted(declared - set(netlist["header"])):
        findings.append(f"netlist: {name} is declared but not in the module's port list")
    for name in sorted(set(netlist["header"]) - declared):
        findings.append(f"netlist: {name} is in the module's port list but not declared")
    report("netlist ports match the interface table", findings, f"{len(netlist['ports'])} ports")
for corner in corners:
    title = f"Liberty {corner} ports match the interface table"
    if not unread(title, (f"Liberty {corner}", liberties[corner]), ("interface table", interface)):
        ports = {name: pin["direction"] for name, pin in liberties[corner]["pins"].items() if name not in supply_names}
        report(title, compare_ports(f"Liberty {corner}", ports, interface), f"{len(ports)} ports")
for corner in corners:
    title = f"SPEF {corner} ports match the interface table"
    if not unread(title, (f"SPEF {corner}", spefs[corner]), ("interface table", interface)):
        report(title, compare_ports(f"SPEF {corner}", spefs[corner]["ports"], interface),
               f"{len(spefs[corner]['ports'])} ports")
title = "pin order file names match the interface table, which it holds without directions"
if not unread(title, ("pin order file", pin_order), ("interface table", interface)):
    report(title, compare_ports("pin order file", dict.fromkeys(pin_order, None), interface, False),
           f"{len(pin_order)} pins")

# Check the abstract's outline, sides and layers
print("check-views: abstract", flush=True)
if not unread("LEF holds the one block macro mulgara", ("LEF", lef)):
    findings = []
    if lef["macros"] != [DESIGN]:
        findings.append(f"macros {' '.join(lef['macros']) or 'none'}, wants {DESIGN}")
    if lef["class"] != "BLOCK":
        findings.append(f"class {lef['class']}, wants BLOCK")
    if lef["origin"] != (0.0, 0.0):
        findings.append(f"origin {lef['origin'][0]} {lef['origin'][1]}, wants 0 0")
    report("LEF holds the one block macro mulgara", findings)
if not unread("LEF size is the frozen die", ("LEF", lef), ("die", die)):
    size = lef["size"]
    if size is None:
        report("LEF size is the frozen die", ["no SIZE"])
    else:
        good = same(size[0], die[0]) and same(size[1], die[1])
        report("LEF size is the frozen die",
               [] if good else [f"SIZE {size[0]} BY {size[1]}, the die is {die[0]:.2f} x {die[1]:.2f} um"],
               f"{size[0]:.2f} x {size[1]:.2f} um")

signal_pins = {}
if lef is not None and lef["size"] is not None:
    signal_pins = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    width, height = lef["size"]
    edge_findings = []
    layer_findings = []
    range_findings = []
    north = []
    for name in sorted(signal_pins, key=natural):
        pin = signal_pins[name]
        side = next((side for side, patterns in sides if any(fnmatch.fnmatchcase(name, p) for p in patterns)), None)
        if side is None:
            edge_findings.append(f"{name} has no side in the floorplan settings")
            continue
        if not pin["shapes"]:
            edge_findings.append(f"{name} has no shape")
            continue
        for layer, rect in pin["shapes"]:
            touched = edges_touched(rect, width, height)
            if side not in touched:
                edge_findings.append(f"{name} is on the {' and '.join(touched) or 'no'} edge, the floorplan puts it "
                                     f"on the {side} edge")
            if layer != edge_layers[side]:
                layer_findings.append(f"{name} is on {layer}, the floorplan puts it on {edge_layers[side]}")
            if layer not in LAYER_STACK or lowest not in LAYER_STACK or highest not in LAYER_STACK or \
                    not LAYER_STACK.index(lowest) <= LAYER_STACK.index(layer) <= LAYER_STACK.index(highest):
                range_findings.append(f"{name} is on {layer}, outside {lowest} to {highest}")
        if side == "north":
            north.append((shape_center(pin["shapes"][0][1])[0], name))
    report("every signal pin is on the edge the floorplan gives it", edge_findings, f"{len(signal_pins)} pins")
    report("every signal pin is on the layer the floorplan gives its edge", layer_findings,
           " ".join(f"{edge} {layer}" for edge, layer in edge_layers.items()))
    report(f"signal pins use {lowest} to {highest} only", range_findings)
    leading = [name for _, name in sorted(north)[:len(clock_order)]]
    report("the clocks and resets lead the north edge in order",
           [] if leading == clock_order else [f"the north edge starts {' '.join(leading)}, "
                                              f"wants {' '.join(clock_order)}"], " ".join(leading))
else:
    for title in ("every signal pin is on the edge the floorplan gives it",
                  "every signal pin is on the layer the floorplan gives its edge",
                  f"signal pins use {lowest} to {highest} only", "the clocks and resets lead the north edge in order"):
        report(title, ["LEF could not be read"])

if not unread(f"supplies are {SUPPLY_LAYER} pins of their use", ("LEF", lef)):
    supplies = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    findings = []
    for name, use in SUPPLIES.items():
        if name not in supplies:
            findings.append(f"{name} is missing or not a {use} pin")
    for name, pin in sorted(supplies.items()):
        if SUPPLIES.get(name) != pin["use"]:
            findings.append(f"{name} is a {pin['use']} pin, wants {SUPPLIES.get(name, 'no supply')}")
        if not pin["shapes"]:
            findings.append(f"{name} has no shape")
        for layer in sorted({layer for layer, _ in pin["shapes"]} - {SUPPLY_LAYER}):
            findings.append(f"{name} has shapes on {layer}")
    report(f"supplies are {SUPPLY_LAYER} pins of their use", findings,
           ", ".join(f"{name} {len(pin['shapes'])} shapes" for name, pin in sorted(supplies.items())))

if not unread(f"LEF leaves {FREE_LAYER} free", ("LEF", lef)):
    findings = [f"pin {name} has a shape on {FREE_LAYER}" for name, pin in sorted(lef["pins"].items())
                if any(layer == FREE_LAYER for layer, _ in pin["shapes"])]
    findings += [f"obstruction on {FREE_LAYER} at {' '.join(map(str, rect))}" for layer, rect in lef["obs"]
                 if layer == FREE_LAYER]
    layers = sorted({layer for layer, _ in lef["obs"]}, key=lambda layer: LAYER_STACK.index(layer)
                    if layer in LAYER_STACK else len(LAYER_STACK))
    report(f"LEF leaves {FREE_LAYER} free", findings, f"no pin shape or obstruction there, obstructions on "
           f"{' '.join(layers)}")

title = "pin order file agrees with the LEF pins"
if not unread(title, ("pin order file", pin_order), ("LEF", lef)) and lef["size"] is not None:
    width, height = lef["size"]
    findings = []
    by_edge = {}
    for name, row in sorted(pin_order.items(), key=lambda item: natural(item[0])):
        pin = lef["pins"].get(name)
        if pin is None or not pin["shapes"]:
            findings.append(f"{name} has no LEF pin")
            continue
        layer, rect = pin["shapes"][0]
        x, y = shape_center(rect)
        touched = edges_touched(rect, width, height)
        if not same(row["x"], x, 0.0015) or not same(row["y"], y, 0.0015):
            findings.append(f"{name} at {row['x']:.3f} {row['y']:.3f}, the LEF pin at {x:.3f} {y:.3f}")
        if row["layer"] != layer:
            findings.append(f"{name} on {row['layer']}, the LEF pin on {layer}")
        if row["edge"] not in touched:
            findings.append(f"{name} on the {row['edge']} edge, "
                            f"the LEF pin on the {' and '.join(touched) or 'no'} edge")
        by_edge.setdefault(row["edge"], []).append((row["y"] if row["edge"] in ("west", "east") else row["x"],
                                                    row["order"], name))
    for edge, rows in by_edge.items():
        for expected_order, (_, order, name) in enumerate(sorted(rows)):
            if order != expected_order:
                findings.append(f"{name} is number {order} on the {edge} edge, wants {expected_order}")
    report(title, findings, " ".join(f"{edge} {len(rows)}" for edge, rows in sorted(by_edge.items())))
elif lef is not None and pin_order is not None:
    report(title, ["LEF has no SIZE"])

# Check the layout stream
print("check-views: layout", flush=True)
if not unread("GDS holds the one top structure mulgara", ("GDS", gds)):
    tops = [name for name in gds["structures"] if name not in gds["references"]]
    report("GDS holds the one top structure mulgara", [] if tops == [DESIGN] else
           [f"top structures {' '.join(tops) or 'none'}, wants {DESIGN}"],
           f"{len(gds['structures'])} structures, {gds['records']} records")
if not unread(f"GDS leaves {FREE_LAYER} free", ("GDS", gds)):
    report(f"GDS leaves {FREE_LAYER} free",
           [f"{count} shapes on layer {' '.join(map(str, sorted(free_layers)))} in {name}"
            for name, count in sorted(gds["free_shapes"].items())],
           f"no shape on GDS layer {' '.join(map(str, sorted(free_layers)))}")

# Check the netlist's module and cells
if not unread("netlist holds the one module mulgara without fill cells", ("netlist", netlist)):
    findings = []
    if netlist["modules"] != [DESIGN]:
        findings.append(f"modules {' '.join(netlist['modules'])}, wants {DESIGN}")
    for cell in fill_cells:
        if netlist["cells"].get(cell):
            findings.append(f"{netlist['cells'][cell]} fill cells {cell}")
    report("netlist holds the one module mulgara without fill cells", findings,
           f"{netlist['instances']} instances")

# Check the timing models
print("check-views: timing models", flush=True)
tied = tied_outputs(netlist) if netlist is not None else None
for corner in corners:
    model = liberties[corner]
    label = f"Liberty {corner}"
    titles = [f"{label}: library {DESIGN}_{corner} with the one cell {DESIGN}",
              f"{label}: supplies are pg_pins of their type",
              f"{label}: the clocks are the clock ports",
              f"{label}: setup and hold for every synchronous input, setup for each reset",
              f"{label}: clock-to-output for every output that is not tied",
              f"{label}: every arc relates to its port's own clock",
              f"{label}: no arc of another kind"]
    if model is None or tied is None:
        for title in titles:
            unread(title, (label, model), ("netlist", tied))
        continue
    findings = []
    if model["name"] != f"{DESIGN}_{corner}":
        findings.append(f"library {model['name']}, wants {DESIGN}_{corner}")
    if model["cells"] != [DESIGN]:
        findings.append(f"cells {' '.join(model['cells']) or 'none'}, wants {DESIGN}")
    report(titles[0], findings)

    findings = []
    types = {"POWER": "primary_power", "GROUND": "primary_ground"}
    for name, use in SUPPLIES.items():
        if name in model["pins"]:
            findings.append(f"{name} is a signal pin of direction {model['pins'][name]['direction']}, wants a pg_pin")
        elif model["pg_pins"].get(name) != types[use]:
            findings.append(f"{name} is pg_pin of type {model['pg_pins'].get(name)}, wants {types[use]}")
    for name in sorted(set(model["pg_pins"]) - supply_names):
        findings.append(f"pg_pin {name} is no supply of the block")
    report(titles[1], findings, " ".join(f"{name} {kind}" for name, kind in sorted(model["pg_pins"].items())))

    roles = {name: role_of(name) for name in model["pins"] if name not in supply_names}
    clocks = sorted(name for name, (role, _) in roles.items() if role == "clock")
    findings = []
    for name, pin in sorted(model["pins"].items()):
        if name in supply_names:
            continue
        if pin["clock"] and roles[name][0] != "clock":
            findings.append(f"{name} is a clock pin")
        if roles[name][0] == "clock":
            if not pin["clock"]:
                findings.append(f"{name} is not a clock pin")
            for related, kind, _ in pin["arcs"]:
                if kind not in CLOCK_PATH_ARCS:
                    findings.append(f"{name} has a {kind} arc from {related}")
    report(titles[2], findings, " ".join(clocks))

    check_findings = []
    output_findings = []
    clock_findings = []
    other_findings = []
    for name in sorted(roles, key=natural):
        role, allowed = roles[name]
        pin = model["pins"][name]
        arcs = pin["arcs"]
        if role is None:
            other_findings.append(f"{name} has no timing role")
            continue
        if role in ("clock",):
            continue
        expected_kinds = (INPUT_ARCS if role == "synchronous" else {"setup_rising"}) if pin["direction"] == "input" \
            else OUTPUT_ARCS
        if role == "static":
            expected_kinds = set()
        for related, kind, _ in arcs:
            if kind not in expected_kinds:
                if role == "reset" and kind.startswith("hold"):
                    other_findings.append(f"{name}: {kind} arc from {related} on a reset, "
                                          "whose hold the constraints cut")
                else:
                    other_findings.append(f"{name}: {kind} arc from {related}, wants "
                                          f"{' or '.join(sorted(expected_kinds)) or 'none'}")
            elif related not in allowed:
                clock_findings.append(f"{name}: {kind} arc against {related}, its clock is {' or '.join(allowed)}")
        related_clocks = {related for related, kind, _ in arcs if kind in expected_kinds and related in allowed}
        if len(related_clocks) > 1:
            clock_findings.append(f"{name}: arcs against {' and '.join(sorted(related_clocks))}, wants one clock")
        if role == "static":
            continue
        against = " or ".join(allowed)
        if pin["direction"] == "input":
            needed = ["setup_rising"] if role == "reset" else ["setup_rising", "hold_rising"]
            for kind in needed:
                if not any(k == kind and related in allowed for related, k, _ in arcs):
                    check_findings.append(f"{name}: no {kind.split('_')[0]} arc against {against}")
        elif pin["direction"] == "output" and name not in tied:
            if not any(k in OUTPUT_ARCS and related in allowed for related, k, _ in arcs):
                output_findings.append(f"{name}: no clock-to-output arc from {against}")
    inputs = sum(1 for name in roles if model["pins"][name]["direction"] == "input" and roles[name][0] in
                 ("synchronous", "reset"))
    outputs = sum(1 for name in roles if model["pins"][name]["direction"] == "output")
    on_aclk = sorted((name for name in roles if fnmatch.fnmatchcase(name, "scan_*") and
                      any(related == "aclk" for related, _, _ in model["pins"][name]["arcs"])), key=natural)
    report(titles[3], check_findings, f"{inputs} synchronous inputs and resets")
    report(titles[4], output_findings, f"{outputs} outputs, tied in the netlist: "
           f"{' '.join(sorted(tied, key=natural)) or 'none'}")
    report(titles[5], clock_findings, f"scan ports on aclk: {' '.join(on_aclk) or 'none'}")
    report(titles[6], other_findings, "no combinational arc, no arc on scan_en or test_mode, no hold on a reset")

# Compare the corners
title = "every clock-to-output is shorter at the fast corner than at the slow one"
if "slow" not in corners or "fast" not in corners:
    report(title, ["the corners are not slow and fast"])
elif not unread(title, ("Liberty slow", liberties["slow"]), ("Liberty fast", liberties["fast"])):
    findings = []
    compared = 0
    for name, pin in sorted(liberties["slow"]["pins"].items(), key=lambda item: natural(item[0])):
        fast_pin = liberties["fast"]["pins"].get(name)
        if fast_pin is None:
            continue
        fast_delays = {(related, kind): delay for related, kind, delay in fast_pin["arcs"] if kind in OUTPUT_ARCS}
        for related, kind, delay in pin["arcs"]:
            if kind in OUTPUT_ARCS and (related, kind) in fast_delays and delay is not None:
                compared += 1
                if fast_delays[(related, kind)] is None or fast_delays[(related, kind)] >= delay:
                    findings.append(f"{name}: {fast_delays[(related, kind)]} ns fast, {delay} ns slow")
    if not compared:
        findings.append("no clock-to-output arc to compare")
    report(title, findings, f"{compared} arcs")

# Check the parasitics
print("check-views: parasitics", flush=True)
for corner in corners:
    title = f"SPEF {corner} is of mulgara and complete to its last *END"
    if not unread(title, (f"SPEF {corner}", spefs[corner])):
        findings = []
        if spefs[corner]["design"] != DESIGN:
            findings.append(f"design {spefs[corner]['design']}, wants {DESIGN}")
        if not spefs[corner]["end"]:
            findings.append("the file does not end with *END")
        report(title, findings)

# Check the constraints
print("check-views: constraints", flush=True)
for mode in modes:
    sdc = sdcs[mode]
    titles = [f"SDC {mode}: every line is an SDC command", f"SDC {mode}: no path of the build machine",
              f"SDC {mode}: the clocks and case analysis of the mode"]
    if sdc is None:
        for title in titles:
            unread(title, (f"SDC {mode}", sdc))
        continue
    unknown = [statement[:80] for statement in sdc["statements"] if statement.split()[0] not in SDC_COMMANDS]
    report(titles[0], [f"unparsed: {statement}" for statement in unknown], f"{len(sdc['statements'])} commands")
    report(titles[1], [f"path {path}" for path in machine_paths(sdc["text"])])
    findings = []
    try:
        wanted = mode_settings(mode)
    except OSError as problem:
        wanted = {}
        findings.append(f"constraints of the mode: {problem}")
    for clock in ("clk", "aclk"):
        period = wanted.get(f"{clock}_period")
        created = [statement for statement in sdc["statements"] if re.fullmatch(
            rf"create_clock\s+-name\s+{clock}\s+-period\s+(\S+)\s+\[get_ports\s+\{{?{clock}\}}?\]", statement)]
        if len(created) != 1:
            findings.append(f"{clock} is created {len(created)} times on its port")
        elif period is None or not same(float(created[0].split()[4]), period):
            findings.append(f"{clock} period {created[0].split()[4]}, the constraints set {period}")
    for key, value in wanted.items():
        if isinstance(key, tuple):
            port = key[1]
            held = [statement for statement in sdc["statements"] if re.fullmatch(
                rf"set_case_analysis\s+{re.escape(value)}\s+\[get_ports\s+\{{?{port}\}}?\]", statement)]
            if not held:
                findings.append(f"{port} is not held at {value}")
    report(titles[2], findings, f"clk {wanted.get('clk_period')} ns, aclk {wanted.get('aclk_period')} ns, " +
           ", ".join(f"{key[1]} at {value}" for key, value in wanted.items() if isinstance(key, tuple)))

# Summarize
if failures:
    print(f"check-views: FAIL ({failures} of {checks})", flush=True)
else:
    print(f"check-views: PASS ({checks} checks)", flush=True)
raise SystemExit(1 if failures else 0)
