# Bad views test

import argparse
import concurrent.futures
import os
import re
import shutil
import struct
import subprocess
import sys
import tempfile

parser = argparse.ArgumentParser(description="Run the views check on bad copies of the views, each of which must "
                                 "fail with its own finding.")
parser.add_argument("--views", default="build/views", help="folder of views that pass the check")
parser.add_argument("--site-lef", required=True, help="the kit's cell LEF, passed on to the check")
parser.add_argument("--layer-map", required=True, help="the kit's GDS layer map, passed on to the check")
parser.add_argument("--jobs", type=int, default=2, help="checks run at once")
arguments = parser.parse_args()

CONFIG = "flow/config.mk"
INTERFACE = "doc/interface.rst"


class CaseError(Exception):
    pass


# Edit helpers
def replace(old, new):
    def change(text):
        if old not in text:
            raise CaseError(f"{old.strip()[:60]} is not in the file")
        return text.replace(old, new, 1)
    return change


def substitute(pattern, new, count=1):
    def change(text):
        result, made = re.subn(pattern, new, text, count=count, flags=re.M)
        if made != count:
            raise CaseError(f"{pattern} matches {made} times")
        return result
    return change


def lef_pin(name, change):
    def edit(text):
        found = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.S | re.M)
        if not found:
            raise CaseError(f"no LEF pin {name}")
        return text[:found.start()] + change(found.group(0)) + text[found.end():]
    return edit


def liberty_pin(name, change):
    def edit(text):
        found = re.search(rf'^    pin\("{re.escape(name)}"\) \{{\n.*?^    \}}\n', text, re.S | re.M)
        if not found:
            raise CaseError(f"no Liberty pin {name}")
        return text[:found.start()] + change(found.group(0)) + text[found.end():]
    return edit


def drop_timing(timing_type):
    def change(block):
        groups = re.findall(r"^      timing\(\) \{\n.*?^      \}\n", block, re.S | re.M)
        chosen = [group for group in groups if f"timing_type : {timing_type};" in group]
        if not chosen:
            raise CaseError(f"no {timing_type} arc")
        for group in chosen:
            block = block.replace(group, "", 1)
        return block
    return change


def move_west_pin_east(block):
    found = re.search(r"RECT  0 ([\d.]+) ([\d.]+) ([\d.]+) ;", block)
    if not found:
        raise CaseError("no rectangle on the west edge")
    depth = float(found.group(2))
    width = 1856.16
    return block.replace(found.group(0), f"RECT  {width - depth:.2f} {found.group(1)} {width:.2f} {found.group(3)} ;")


def swap_clock_pins(text):
    rects = {}
    for name in ("clk", "aclk"):
        found = re.search(rf"^  PIN {name}\n.*?(RECT [^;]*;).*?^  END {name}\n", text, re.S | re.M)
        if not found:
            raise CaseError(f"no LEF pin {name}")
        rects[name] = found.group(1)
    text = lef_pin("clk", replace(rects["clk"], "SWAPPED"))(text)
    text = lef_pin("aclk", replace(rects["aclk"], rects["clk"]))(text)
    return lef_pin("clk", replace("SWAPPED", rects["aclk"]))(text)


def spef_port(name, direction):
    return substitute(rf"^{re.escape(name)} [IOB]$", f"{name} {direction}")


# Write a path of this machine into a set_driving_cell
def machine_path(text):
    return replace("set_driving_cell -lib_cell",
                   f"set_driving_cell -library {work}/sg13g2_stdcell.lib -lib_cell")(text)


def drop_spef_end(text):
    end = text.rstrip().rfind("*END")
    if end < 0:
        raise CaseError("no *END")
    return text[:end]


# GDS record helpers
def gds_records(data):
    position = 0
    while position < len(data):
        length, kind = struct.unpack_from(">HH", data, position)
        yield position, length, kind >> 8
        if length < 4:
            raise CaseError(f"GDS record at byte {position} has length {length}")
        position += length


def gds_layer(layer_map, name):
    with open(layer_map) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) >= 4 and fields[0] == name and fields[2].isdigit():
                return int(fields[2])
    raise CaseError(f"no GDS layer for {name}")


def add_gds_shape(data):
    layer = gds_layer(arguments.layer_map, "TopMetal2")
    structure = None
    for position, length, record in gds_records(data):
        if record == 0x06:
            structure = data[position + 4:position + length].rstrip(b"\0")
        elif record == 0x07 and structure == b"mulgara":
            points = [1000, 1000, 21000, 1000, 21000, 21000, 1000, 21000, 1000, 1000]
            shape = struct.pack(">HH", 4, 0x0800) + struct.pack(">HHh", 6, 0x0D02, layer) + \
                struct.pack(">HHh", 6, 0x0E02, 0) + struct.pack(">HH10i", 44, 0x1003, *points) + \
                struct.pack(">HH", 4, 0x1100)
            return data[:position] + shape + data[position:]
    raise CaseError("no structure mulgara")


def rename_gds_top(data):
    record = struct.pack(">HH", 12, 0x0606) + b"mulgara\0"
    if data.count(record) != 1:
        raise CaseError("the structure name mulgara is not in the GDS once")
    return data.replace(record, struct.pack(">HH", 12, 0x0606) + b"mulgarb\0")


def cut_gds(data):
    return data[:len(data) // 2 + 1]


# Bad copies and the finding each must give
CASES = [
    ("missing files", {"mulgara_fast.spef": None, "mulgara_shift.sdc": None},
     [("every view is present", "mulgara_fast.spef is missing or empty"), ("SPEF fast parses", "does not exist"),
      ("SDC shift parses", "does not exist")]),
    ("settings without a side", {"config": substitute(r"^export PINS_WEST = .*\n", "")},
     [("the settings name", "setting PINS_WEST is missing")]),
    ("outline setting unusable", {"config": substitute(r"^(export CORE_WIDTH = [\d.]+)$", r"\1um")},
     [("die from the floorplan settings", "outline setting unusable")]),
    ("interface table unparsed", {"interface": replace("rx_valid           1      in", "rx_valid           one    in")},
     [("interface port table parses", "unparsed")]),
    ("interface port renamed", {"interface": replace("irq                1      out", "irq_n              1      out")},
     [("LEF ports match", "LEF: irq is not in the interface table")]),
    ("LEF unparsed", {"mulgara.lef": lef_pin("irq", replace("      LAYER Metal2 ;\n",
                                                            "      LAYER Metal2 ;\n      VIA 1 2 Via1 ;\n"))},
     [("LEF parses", "unparsed, VIA 1 2 Via1 in PORT")]),
    ("LEF port renamed", {"mulgara.lef": lef_pin("s_axi_wvalid", substitute(r"\bs_axi_wvalid\b", "s_axi_wvald", 2))},
     [("LEF ports match", "LEF: s_axi_wvald is not in the interface table")]),
    ("LEF direction flipped", {"mulgara.lef": lef_pin("irq", replace("DIRECTION OUTPUT", "DIRECTION INPUT"))},
     [("LEF ports match", "LEF: irq is input, the interface table says output")]),
    ("LEF class", {"mulgara.lef": replace("CLASS BLOCK ;", "CLASS CORE ;")},
     [("LEF holds the one block macro", "class CORE, wants BLOCK")]),
    ("LEF die size", {"mulgara.lef": replace("SIZE 1856.16 BY 1236.06 ;", "SIZE 1856.64 BY 1236.06 ;")},
     [("LEF size is the frozen die", "SIZE 1856.64 BY 1236.06, the die is 1856.16 x 1236.06 um")]),
    ("pin on the wrong edge", {"mulgara.lef": lef_pin("rx_valid", move_west_pin_east)},
     [("on the edge the floorplan gives it", "rx_valid is on the east edge, the floorplan puts it on the west edge")]),
    ("signal pin on Metal1", {"mulgara.lef": lef_pin("irq", replace("LAYER Metal2 ;", "LAYER Metal1 ;"))},
     [("signal pins use Metal2 to Metal5 only", "irq is on Metal1, outside Metal2 to Metal5"),
      ("on the layer the floorplan gives its edge", "irq is on Metal1, the floorplan puts it on Metal2")]),
    ("signal pin on TopMetal1", {"mulgara.lef": lef_pin("alarm_raw", replace("LAYER Metal2 ;", "LAYER TopMetal1 ;"))},
     [("signal pins use Metal2 to Metal5 only", "alarm_raw is on TopMetal1, outside Metal2 to Metal5")]),
    ("clocks out of order", {"mulgara.lef": swap_clock_pins},
     [("the clocks and resets lead the north edge", "the north edge starts aclk clk rst_n aresetn")]),
    ("supply on Metal5", {"mulgara.lef": lef_pin("VDD", replace("LAYER TopMetal1 ;", "LAYER Metal5 ;"))},
     [("supplies are TopMetal1 pins", "VDD has shapes on Metal5")]),
    ("obstruction on TopMetal2", {"mulgara.lef": replace("  END\nEND mulgara",
                                                         "    LAYER TopMetal2 ;\n     RECT  0 0 1846.08 1236.06 ;\n"
                                                         "  END\nEND mulgara")},
     [("LEF leaves TopMetal2 free", "obstruction on TopMetal2 at 0.0 0.0 1846.08 1236.06")]),
    ("pin order file unparsed", {"mulgara.pins": lambda text: text + "scan_in[0] south\n"},
     [("pin order file parses", "unparsed, line")]),
    ("pin order file port renamed", {"mulgara.pins": substitute(r"^irq ", "irq_n")},
     [("pin order file names", "pin order file: irq_n is not in the interface table")]),
    ("pin order file off the LEF", {"mulgara.pins": substitute(r"^(clk +north +\d+ Metal2 +)57\.120", r"\g<1>57.600")},
     [("pin order file agrees with the LEF pins", "clk at 57.600 1235.700, the LEF pin at 57.120 1235.700")]),
    ("netlist unparsed", {"mulgara.v": substitute(r"^endmodule", "always @(posedge clk) irq <= 1'b0;\nendmodule")},
     [("netlist parses", "unparsed, statement")]),
    ("netlist port renamed", {"mulgara.v": lambda text: replace(" output tx_valid;", " output tx_vld;")(
        replace("    tx_valid,", "    tx_vld,")(text))},
     [("netlist ports match", "netlist: tx_vld is not in the interface table")]),
    ("netlist direction flipped", {"mulgara.v": replace(" input rx_valid;", " output rx_valid;")},
     [("netlist ports match", "netlist: rx_valid is output, the interface table says input")]),
    ("netlist fill cell", {"mulgara.v": substitute(r"^endmodule", " sg13g2_fill_1 FILLER_extra ();\nendmodule")},
     [("without fill cells", "1 fill cells sg13g2_fill_1")]),
    ("Liberty unparsed", {"mulgara_slow.lib": replace("  cell (", "  this is not liberty\n  cell (")},
     [("Liberty slow parses", "unparsed, line")]),
    ("Liberty port renamed", {"mulgara_slow.lib": replace('pin("rx_valid")', 'pin("rx_vld")')},
     [("Liberty slow ports match", "Liberty slow: rx_vld is not in the interface table")]),
    ("Liberty direction flipped", {"mulgara_fast.lib": liberty_pin("irq", replace("direction : output;",
                                                                                  "direction : input;"))},
     [("Liberty fast ports match", "Liberty fast: irq is input, the interface table says output")]),
    ("Liberty library name", {"mulgara_slow.lib": replace("library (mulgara_slow)", "library (mulgara_typ)")},
     [("Liberty slow: library", "library mulgara_typ, wants mulgara_slow")]),
    ("Liberty supply type", {"mulgara_slow.lib": replace("pg_type : primary_power;", "pg_type : primary_ground;")},
     [("Liberty slow: supplies are pg_pins", "VDD is pg_pin of type primary_ground, wants primary_power")]),
    ("Liberty clock lost", {"mulgara_fast.lib": liberty_pin("aclk", replace("      clock : true;\n", ""))},
     [("Liberty fast: the clocks are the clock ports", "aclk is not a clock pin")]),
    ("Liberty hold arc missing", {"mulgara_slow.lib": liberty_pin("s_axi_wvalid", drop_timing("hold_rising"))},
     [("Liberty slow: setup and hold", "s_axi_wvalid: no hold arc against aclk")]),
    ("Liberty setup arc missing", {"mulgara_fast.lib": liberty_pin("rst_n", drop_timing("setup_rising"))},
     [("Liberty fast: setup and hold", "rst_n: no setup arc against clk")]),
    ("Liberty arc to the wrong clock", {"mulgara_slow.lib": liberty_pin("s_axi_awvalid", substitute(
        r'related_pin : "aclk";', 'related_pin : "clk";', 2))},
     [("Liberty slow: every arc relates to its port's own clock",
       "s_axi_awvalid: setup_rising arc against clk, its clock is aclk")]),
    ("Liberty clock-to-output missing", {"mulgara_fast.lib": liberty_pin("tx_valid", drop_timing("rising_edge"))},
     [("Liberty fast: clock-to-output", "tx_valid: no clock-to-output arc from clk")]),
    ("Liberty combinational arc", {"mulgara_slow.lib": liberty_pin("irq", replace("timing_type : rising_edge;",
                                                                                 "timing_type : combinational;"))},
     [("Liberty slow: no arc of another kind", "irq: combinational arc from clk, wants rising_edge")]),
    ("fast model of the slow corner", {"mulgara_fast.lib": None, "copy mulgara_slow.lib to mulgara_fast.lib":
                                       replace("library (mulgara_slow)", "library (mulgara_fast)")},
     [("shorter at the fast corner", "ns fast,")]),
    ("SPEF unparsed", {"mulgara_slow.spef": replace('*DESIGN "mulgara"\n', '*DESIGN "mulgara"\nsome words\n')},
     [("SPEF slow parses", "unparsed, line 3: some words")]),
    ("SPEF port renamed", {"mulgara_slow.spef": substitute(r"^irq O$", "irq_n O")},
     [("SPEF slow ports match", "SPEF slow: irq_n is not in the interface table")]),
    ("SPEF direction flipped", {"mulgara_fast.spef": spef_port("rx_valid", "O")},
     [("SPEF fast ports match", "SPEF fast: rx_valid is output, the interface table says input")]),
    ("SPEF cut short", {"mulgara_fast.spef": drop_spef_end},
     [("SPEF fast is of mulgara and complete", "the file does not end with *END")]),
    ("GDS cut short", {"mulgara.gds": cut_gds}, [("GDS parses", "unparsed")]),
    ("GDS top renamed", {"mulgara.gds": rename_gds_top},
     [("GDS holds the one top structure", "top structures mulgarb, wants mulgara")]),
    ("GDS shape on TopMetal2", {"mulgara.gds": add_gds_shape},
     [("GDS leaves TopMetal2 free", "1 shapes on layer")]),
    ("SDC command unknown", {"mulgara_func.sdc": replace("current_design mulgara\n",
                                                         "current_design mulgara\nsource extra.tcl\n")},
     [("SDC func: every line is an SDC command", "unparsed: source extra.tcl")]),
    ("SDC absolute path", {"mulgara_func.sdc": machine_path},
     [("SDC func: no path of the build machine", "/sg13g2_stdcell.lib")]),
    ("SDC of the wrong mode", {"mulgara_shift.sdc": replace("create_clock -name clk -period 40.0000",
                                                            "create_clock -name clk -period 8.3300")},
     [("SDC shift: the clocks and case analysis", "clk period 8.3300, the constraints set 40.0")]),
]


# Run the check on one folder
def run_check(folder, config=CONFIG, interface=INTERFACE):
    command = [sys.executable, "scripts/check_views.py", "--views", folder, "--site-lef", arguments.site_lef,
               "--layer-map", arguments.layer_map, "--config", config, "--interface", interface]
    result = subprocess.run(command, capture_output=True, text=True)
    passed, failed = set(), {}
    title = None
    for line in result.stdout.splitlines():
        if line.startswith("PASS  "):
            title = None
            passed.add(line[6:])
        elif line.startswith("FAIL  "):
            title = line[6:]
            failed[title] = []
        elif line.startswith("      ") and title is not None:
            failed[title].append(line.strip())
    lines = result.stdout.strip().splitlines()
    return result.returncode, lines[-1] if lines else result.stderr.strip()[-200:], passed, failed


def general(title):
    return re.sub(r"\b(func|shift)\b", "MODE", re.sub(r"\b(slow|fast)\b", "CORNER", title))


# Make one bad copy and check it
def run_case(work, name, changes, expected):
    folder = os.path.join(work, re.sub(r"\W+", "_", name))
    os.makedirs(folder)
    paths = {"config": CONFIG, "interface": INTERFACE}
    try:
        for entry in sorted(os.listdir(arguments.views)):
            if entry not in changes and not entry.endswith(".stamp"):
                os.symlink(os.path.abspath(os.path.join(arguments.views, entry)), os.path.join(folder, entry))
        for target, change in changes.items():
            if change is None:
                continue
            copied = re.fullmatch(r"copy (\S+) to (\S+)", target)
            source = os.path.join(arguments.views, copied.group(1)) if copied else \
                paths.get(target, os.path.join(arguments.views, target))
            destination = os.path.join(folder, copied.group(2) if copied else os.path.basename(source))
            if os.path.lexists(destination):
                os.remove(destination)
            if target == "mulgara.gds":
                with open(source, "rb") as stream:
                    data = change(stream.read())
                with open(destination, "wb") as stream:
                    stream.write(data)
            else:
                with open(source, encoding="utf-8") as stream:
                    text = change(stream.read())
                with open(destination, "w", encoding="utf-8") as stream:
                    stream.write(text)
            if target in paths:
                paths[target] = destination
        status, last, _, failed = run_check(folder, paths["config"], paths["interface"])
    except CaseError as problem:
        return name, False, [f"the bad copy could not be made: {problem}"], {}
    finally:
        shutil.rmtree(folder, ignore_errors=True)
    problems = []
    shown = []
    if status == 0 or not last.startswith("check-views: FAIL"):
        problems.append(f"the check ended with status {status} and '{last}'")
    for title_part, finding_part in expected:
        hits = [(title, finding) for title, findings in failed.items() if title_part in title
                for finding in findings if finding_part in finding]
        if hits:
            shown.append(f"FAIL  {hits[0][0]}: {hits[0][1]}")
        else:
            problems.append(f"no failure of '{title_part}' with '{finding_part}'")
    return name, not problems, problems or shown, failed


# Check the untouched views first
if not os.path.isdir(arguments.views):
    print(f"bad views: FAIL, {arguments.views} does not exist")
    raise SystemExit(1)
print(f"bad views: checking the untouched views in {arguments.views}", flush=True)
status, last, base_titles, base_failed = run_check(arguments.views)
if status != 0 or base_failed:
    for title, findings in base_failed.items():
        print(f"  FAIL  {title}: {'; '.join(findings[:3])}")
    print(f"bad views: FAIL, the untouched views do not pass ({last}), so a bad copy would prove nothing")
    raise SystemExit(1)
print(f"bad views: {last}", flush=True)

# Check every bad copy
work = tempfile.mkdtemp(prefix="bad-views-")
results = []
try:
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_case, work, name, changes, expected) for name, changes, expected in CASES]
        for future in futures:
            name, good, lines, failed = future.result()
            results.append((name, good, failed))
            print(f"bad views: {name}: {'fails as expected' if good else 'WRONG'}", flush=True)
            for line in lines:
                print(f"  {line}", flush=True)
finally:
    shutil.rmtree(work, ignore_errors=True)

# Check that every check failed at least once
seen = {general(title) for _, _, failed in results for title in failed}
unseen = sorted({general(title) for title in base_titles} - seen)
for title in unseen:
    print(f"bad views: no bad copy fails the check '{title}'")
wrong = [name for name, good, _ in results if not good]
if wrong or unseen:
    print(f"bad views: FAIL ({len(wrong)} of {len(results)} bad copies wrong, {len(unseen)} checks never failed)")
    raise SystemExit(1)
print(f"bad views: PASS ({len(results)} bad copies each failed with their finding, and each of the "
      f"{len({general(title) for title in base_titles})} kinds of check failed at least once)")
