#!/usr/bin/env python3
# Mutant equivalence proofs

import argparse
import fnmatch
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))
CELL_MODEL = "tb/sg13g2_slgcp_1.sv"

CORRELATOR_FILES = [
    "rtl/mulgara_clock_gate.sv",
    "rtl/mulgara_sample_fifo.sv",
    "rtl/mulgara_history.sv",
    "rtl/mulgara_lane.sv",
    "rtl/mulgara_lane_group.sv",
    "rtl/mulgara_reduction.sv",
    "rtl/mulgara_correlator.sv",
]

TAP_CONTROL_FILES = [
    "rtl/mulgara_clock_gate.sv",
    "rtl/mulgara_threshold_multiplier.sv",
    "rtl/mulgara_peak_list.sv",
    "rtl/mulgara_tap_step.sv",
    "rtl/mulgara_tap_update.sv",
    "rtl/mulgara_tap_control.sv",
]

RUN_KEEP_BLOCK = """    always_ff @(posedge run_clk) begin
        run_keep <= {value};
    end

    // Keep the block peaks and the powers
"""

SNAP_BLOCK = """    if (SNAP_RESET) begin : g_snap_reset
        always_ff @(posedge group_clk or negedge core_rst_n) begin
            if (!core_rst_n) begin
                snap <= 1'b0;
            end else begin
                snap <= snap_next;
            end
        end
    end else begin : g_snap_free
        always_ff @(posedge group_clk) begin
            snap <= {value};
        end
    end

    // Chain the lanes
"""

LANE_GROUP_INSTANCE = """        mulgara_lane_group #(
            .COUNT ((g == GROUPS - 1) ? LANES - 8 * (GROUPS - 1) : 8)
        ) u_group ("""

MUTANT_LANE_GROUP_INSTANCE = """        mulgara_lane_group_mutant #(
            .COUNT ((g == GROUPS - 1) ? LANES - 8 * (GROUPS - 1) : 8),
            .SNAP_RESET (g != 0)
        ) u_group ("""

CURRENT_FIFO_INSTANCE = "    mulgara_sample_fifo u_current_fifo ("


def run_keep_edits(value):
    """Load run_keep with the value in a register of its own, without reset."""
    return {"rtl/mulgara_tap_control.sv": [
        ("            run_keep <= 8'd0;\n", ""),
        ("            run_keep <= keep;\n", ""),
        ("    // Keep the block peaks and the powers\n", RUN_KEEP_BLOCK.format(value=value)),
    ]}


def snap_edits(value):
    """Load snap with the value and without reset in lane group 0 only."""
    return {
        "rtl/mulgara_lane_group.sv": [
            ("    parameter int COUNT = 8\n", "    parameter int COUNT = 8,\n    parameter bit SNAP_RESET = 1'b1\n"),
            ("            snap          <= 1'b0;\n", ""),
            ("            snap          <= snap_next;\n", ""),
            ("    // Chain the lanes\n", SNAP_BLOCK.format(value=value)),
        ],
        "rtl/mulgara_correlator.sv": [(LANE_GROUP_INSTANCE, MUTANT_LANE_GROUP_INSTANCE)],
    }


def current_fifo_edits(old, new):
    """Change one text of the sample FIFO in the current stream's instance only."""
    return {
        "rtl/mulgara_sample_fifo.sv": [(old, new)],
        "rtl/mulgara_correlator.sv": [(CURRENT_FIFO_INSTANCE, CURRENT_FIFO_INSTANCE.replace(
            "mulgara_sample_fifo", "mulgara_sample_fifo_mutant"))],
    }


SLOT_COMPARE = "if (reserve && reserve_slot == 2'(k)) begin"


def slot_compare(mask):
    """Invert the bits of the mask in the constant 2'(k) for slot 3."""
    return f"if (reserve && reserve_slot == (2'(k) ^ ((k == 3) ? 2'b{mask} : 2'b00))) begin"


# Each proof names its unit and files, the edits that make the mutant, the state that may differ, and negative
# cases, designs that change an output, on which the same proof must find a counterexample. A timing proof holds
# properties of the committed unit alone, which a miter proof of the same unit assumes.
PROOFS = {
    "run_keep": {
        "kind": "miter",
        "mutant": "rtl/mulgara_tap_control.sv:162: u_tapctl.run_keep is never reset",
        "unit": "mulgara_tap_control",
        "parameters": {},
        "files": TAP_CONTROL_FILES,
        "clock": "clk",
        "reset": "core_rst_n",
        "depth": 6,
        "differ": ["run_keep"],
        "edits": run_keep_edits("keep"),
        "negatives": [{
            "name": "inverted",
            "mutant": "run_keep without reset, and bit 0 inverted where it is loaded",
            "edits": run_keep_edits("keep ^ 8'h01"),
        }, {
            "name": "kept",
            "mutant": "run_mu with bit 0 inverted where it is loaded, a register that the proof holds equal",
            "edits": {"rtl/mulgara_tap_control.sv": [("            run_mu <= mu;\n",
                                                      "            run_mu <= mu ^ 4'h1;\n")]},
        }],
    },
    "snap": {
        "kind": "miter",
        "mutant": "rtl/mulgara_lane_group.sv:62: u_corr.g_group[0].u_group.snap is never reset",
        "unit": "mulgara_correlator",
        "parameters": {"LANES": 16},
        "files": CORRELATOR_FILES,
        "clock": "clk",
        "reset": "core_rst_n",
        "depth": 6,
        "differ": [
            "g_group[0].u_group.snap",
            "g_group[0].u_group.u_staging_gate.u_cell.enable",
            "g_group[0].u_group.g_lane[*].u_lane.staging",
        ],
        "edits": snap_edits("snap_next"),
        "negatives": [{
            "name": "inverted",
            "mutant": "snap of group 0 without reset, and inverted where it is loaded",
            "edits": snap_edits("!snap_next"),
        }],
    },
    "current_fifo": {
        "kind": "miter",
        "mutant": "rtl/mulgara_sample_fifo.sv:37: in u_corr.u_current_fifo, bit 1 of the constant 2'(k) inverted "
                  "for k = 3",
        "unit": "mulgara_correlator",
        "parameters": {"LANES": 16},
        "files": CORRELATOR_FILES,
        "clock": "clk",
        "reset": "core_rst_n",
        "depth": 20,
        "differ": [
            "u_current_fifo.first[3]",
            "u_current_fifo.last[3]",
        ],
        "edits": current_fifo_edits(SLOT_COMPARE, slot_compare("10")),
        "negatives": [{
            "name": "inverted",
            "mutant": "in u_corr.u_current_fifo, bit 0 of the constant 2'(k) inverted for k = 3",
            "edits": current_fifo_edits(SLOT_COMPARE, slot_compare("01")),
        }],
    },
    "current_fifo_timing": {
        "kind": "timing",
        "mutant": "none, the committed correlator's current FIFO timing that the proof current_fifo assumes",
        "unit": "mulgara_correlator",
        "parameters": {"LANES": 16},
        "files": CORRELATOR_FILES,
        "clock": "clk",
        "reset": "core_rst_n",
        "depth": 60,
        "edits": {},
        "negatives": [{
            "name": "short",
            "mutant": "a current FIFO that holds two words",
            "edits": current_fifo_edits("assign space     = reserved != 3'd4;",
                                        "assign space     = reserved < 3'd2;"),
        }],
    },
}


def fail(message):
    print(f"mutant proof: {message}")
    sys.exit(2)


def run(command, log, cwd=None):
    with open(log, "w") as output:
        return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd).returncode


def module_names(text):
    return re.findall(r"^module\s+(\w+)", text, flags=re.M)


def write_mutant(proof, edits, work):
    """Copy each edited file, apply its edits, and give its modules the suffix _mutant."""
    renamed = []
    for path, changes in edits.items():
        with open(os.path.join(ROOT, path)) as source:
            text = source.read()
        renamed += module_names(text)
    paths = []
    for path, changes in edits.items():
        with open(os.path.join(ROOT, path)) as source:
            text = source.read()
        for old, new in changes:
            count = text.count(old)
            if count != 1:
                fail(f"{proof}: the edit of {path} matches {count} times, not once: {old.strip()[:60]!r}")
            text = text.replace(old, new)
        for name in renamed:
            text = re.sub(rf"^(module\s+){name}\b", rf"\g<1>{name}_mutant", text, flags=re.M)
        name = os.path.basename(path).replace(".sv", "_mutant.sv")
        target = os.path.join(work, name)
        with open(target, "w") as output:
            output.write(f"// Generated by tests/mutants/mutant_proof.py from {path}\n")
            output.write(text)
        paths.append(target)
    return paths


def read_unit(spec, work):
    """Elaborate the committed unit alone and return its netlist, for its ports."""
    script = os.path.join(work, "unit.ys")
    parameters = " ".join(f"-G {key}={value}" for key, value in spec["parameters"].items())
    sources = " ".join(os.path.join(ROOT, path) for path in [CELL_MODEL] + spec["files"])
    with open(script, "w") as output:
        output.write(f"read_slang -I{ROOT}/rtl {sources} --top {spec['unit']} {parameters}\n")
        output.write(f"hierarchy -top {spec['unit']}\nproc\nflatten\nopt_clean\n")
        output.write(f"write_json {os.path.join(work, 'unit.json')}\n")
    if run(["yosys", "-q", "-s", script], os.path.join(work, "unit.log")) != 0:
        fail(f"yosys could not elaborate {spec['unit']}; see {work}/unit.log")
    with open(os.path.join(work, "unit.json")) as source:
        design = json.load(source)["modules"][spec["unit"]]
    return design


FLIP_FLOPS = ("$ff", "$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
              "$dlatch", "$adlatch")


def matches(name, pattern):
    return fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))


def binary(value):
    return format(value, "032b")


def merge_kept_state(source, target, differ):
    """Give the mutant's copy of each register that must stay equal the committed copy's value, and check it.

    The mutant's flip-flop keeps its own next-state logic but drives a shadow wire only, and an assertion holds the
    shadow equal to the committed flip-flop in every step. While all these assertions hold, the merged netlist steps
    exactly as the two separate units do, so a proof of them and of the outputs is a proof for the separate units.
    Logic that reads only merged state then folds into one copy, which leaves the solver the logic near the mutation.
    """
    with open(source) as handle:
        netlist = json.load(handle)
    module = netlist["modules"]["mutant_miter"]
    cells, nets = module["cells"], module["netnames"]

    # Name each flip-flop bit of either copy by its path inside the unit
    bit_names = {}
    for name, net in nets.items():
        if net.get("hide_name"):
            continue
        for offset, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                bit_names.setdefault(bit, []).append((name, offset))
    registers = {"gold": [], "gate": []}
    by_path = {"gold": {}, "gate": {}}
    for name, cell in cells.items():
        if cell["type"] not in FLIP_FLOPS:
            if cell["type"].startswith("$mem"):
                fail(f"memory cell {name} is left after memory_map")
            continue
        copies = set()
        for bit in cell["connections"]["Q"]:
            for net, offset in bit_names.get(bit, []):
                copy = net.split(".", 1)[0]
                if copy in by_path and "." in net:
                    copies.add(copy)
                    by_path[copy].setdefault((net.split(".", 1)[1], offset), bit)
        if len(copies) > 1:
            if "gold." in name or "gate." in name:
                fail(f"flip-flop {name} drives both copies")
            continue
        if copies:
            registers[copies.pop()].append(name)

    def path_of(copy, bit):
        paths = sorted(net.split(".", 1)[1] for net, offset in bit_names.get(bit, [])
                       if net.startswith(copy + "."))
        return paths[0] if paths else None

    def counterpart(bit):
        found = {by_path["gold"].get((net.split(".", 1)[1], offset)) for net, offset in bit_names.get(bit, [])
                 if net.startswith("gate.")}
        found.discard(None)
        if len(found) != 1:
            fail(f"gate bit {path_of('gate', bit)} has {len(found)} counterparts in the committed unit")
        return found.pop()

    # Split the mutant's flip-flop bits into kept and differing
    next_bit = max(bit for net in nets.values() for bit in net["bits"] if isinstance(bit, int)) + 1
    substitute = {}
    checks = []
    used = {pattern: 0 for pattern in differ}
    gold_bits = {bit for name in registers["gold"] for bit in cells[name]["connections"]["Q"]}
    matched_gold = set()
    for name in registers["gate"]:
        cell = cells[name]
        shadow, gold, differing_gate, differing_gold = [], [], [], []
        new_q = []
        for bit in cell["connections"]["Q"]:
            partner = counterpart(bit)
            matched_gold.add(partner)
            path = path_of("gate", bit)
            hits = [pattern for pattern in differ if matches(path, pattern)]
            for pattern in hits:
                used[pattern] += 1
            if hits:
                new_q.append(bit)
                differing_gate.append(bit)
                differing_gold.append(partner)
            else:
                substitute[bit] = partner
                new_q.append(next_bit)
                shadow.append(next_bit)
                gold.append(partner)
                next_bit += 1
        cell["connections"]["Q"] = new_q
        if shadow:
            path = path_of("gold", gold[0])
            nets[f"mutant_shadow.{path}"] = {"hide_name": 0, "bits": shadow, "attributes": {}}
            checks.append((path, shadow, gold, True))
        if differing_gate:
            checks.append((path_of("gold", differing_gold[0]), differing_gate, differing_gold, False))
    missing = [pattern for pattern, count in used.items() if count == 0]
    if missing:
        fail(f"no flip-flop of the mutant matches {', '.join(missing)}")
    if gold_bits - matched_gold:
        fail(f"{len(gold_bits - matched_gold)} flip-flop bits of the committed unit have no counterpart")

    # Read the committed copy wherever the mutant read its own kept flip-flops
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "output":
                cell["connections"][port] = [substitute.get(bit, bit) for bit in bits]
    for net in nets.values():
        net["bits"] = [substitute.get(bit, bit) for bit in net["bits"]]

    # Assert each kept pair equal in every step, and assume every pair equal at power-up
    started = nets["started"]["bits"][0]
    power_up = next_bit
    next_bit += 1
    cells["$mutant_power_up"] = {"hide_name": 1, "type": "$not", "attributes": {},
                                 "parameters": {"A_SIGNED": binary(0), "A_WIDTH": binary(1), "Y_WIDTH": binary(1)},
                                 "port_directions": {"A": "input", "Y": "output"},
                                 "connections": {"A": [started], "Y": [power_up]}}
    kept_bits = 0
    for index, (path, mutant_bits, gold_bits_of_cell, kept) in enumerate(checks):
        equal = next_bit
        next_bit += 1
        width = len(mutant_bits)
        cells[f"$mutant_equal{index}"] = {
            "hide_name": 1, "type": "$eq", "attributes": {},
            "parameters": {"A_SIGNED": binary(0), "A_WIDTH": binary(width), "B_SIGNED": binary(0),
                           "B_WIDTH": binary(width), "Y_WIDTH": binary(1)},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": mutant_bits, "B": gold_bits_of_cell, "Y": [equal]}}
        cells[f"$mutant_power_up{index}"] = {
            "hide_name": 1, "type": "$assume", "attributes": {}, "parameters": {},
            "port_directions": {"A": "input", "EN": "input"},
            "connections": {"A": [equal], "EN": [power_up]}}
        if kept:
            kept_bits += width
            cells[f"mutant_kept{index}.{path}"] = {
                "hide_name": 0, "type": "$assert", "attributes": {}, "parameters": {},
                "port_directions": {"A": "input", "EN": "input"},
                "connections": {"A": [equal], "EN": ["1"]}}
    with open(target, "w") as handle:
        json.dump(netlist, handle)
    differing = sorted({path_of("gate", bit) for _, bits, _, kept in checks if not kept for bit in bits})
    return sum(1 for check in checks if check[3]), kept_bits, differing


def write_harness(proof, spec, design, work, gold_module):
    """Write the harness: the committed unit as gold and, for a miter, the mutant as gate on the same inputs.

    The inputs change only with the rising clk edge, the reset may change at any step, and the reset is asserted in
    the first step. Each unit's outputs are compared in every step.
    """
    ports = design["ports"]
    clock, reset = spec["clock"], spec["reset"]
    inputs = [(name, len(port["bits"])) for name, port in ports.items() if port["direction"] == "input"]
    outputs = [(name, len(port["bits"])) for name, port in ports.items() if port["direction"] == "output"]
    if (clock, 1) not in inputs or (reset, 1) not in inputs:
        fail(f"{spec['unit']} has no input {clock} or {reset}")
    registered = [(name, width) for name, width in inputs if name not in (clock, reset)]
    copies = [("gold", gold_module)]
    if spec["kind"] == "miter":
        copies.append(("gate", spec["unit"] + "_mutant"))

    def vector(width):
        return f"[{width - 1}:0] " if width > 1 else ""

    parameters = ", ".join(f".{key}({value})" for key, value in spec["parameters"].items())
    parameters = f" #({parameters})" if parameters else ""
    lines = [f"// Generated by tests/mutants/mutant_proof.py for the proof {proof}", ""]
    lines += ["// Replaced by mutant_clock.v when read", "(* blackbox *)",
              "module mutant_clock (output logic clk, output logic started);", "endmodule", ""]
    lines.append("module mutant_miter (")
    lines.append(",\n".join(f"    input logic {vector(width)}any_{name}" for name, width in inputs if name != clock))
    lines.append(");")
    lines += ["", "    // Toggle clk in every formal step", f"    logic {clock};", "    logic started;", "",
              f"    mutant_clock u_clock (.clk ({clock}), .started (started));", ""]
    lines.append("    // Change the inputs with the rising clk edge only; the reset may change at any step")
    for name, width in registered:
        lines.append(f"    logic {vector(width)}{name};")
    lines.append(f"    logic {reset};")
    lines.append(f"    assign {reset} = any_{reset};")
    lines += ["", f"    always_ff @(posedge {clock}) begin"]
    for name, width in registered:
        lines.append(f"        {name} <= any_{name};")
    lines += ["    end", ""]
    lines.append("    // Units")
    for copy, module in copies:
        for name, width in outputs:
            lines.append(f"    logic {vector(width)}{copy}_{name};")
    for copy, module in copies:
        lines.append("")
        lines.append(f"    {module}{parameters} {copy} (")
        connections = [f"        .{name} ({name})" for name, width in inputs]
        connections += [f"        .{name} ({copy}_{name})" for name, width in outputs]
        lines.append(",\n".join(connections))
        lines.append("    );")
    lines += ["", "    // Start with the reset asserted", "    always_comb begin",
              f"        if (!started) assume (!{reset});", "    end", ""]
    if spec["kind"] == "miter":
        lines += ["    // Compare every output in every step", "    always_comb begin"]
        for name, width in outputs:
            lines.append(f"        output_{name}: assert (gold_{name} == gate_{name});")
        lines += ["    end", ""]
    lines.append(f"    `include \"{proof}.svh\"")
    lines += ["", "endmodule", ""]
    with open(os.path.join(work, "mutant_miter.sv"), "w") as output:
        output.write("\n".join(lines))
    return len(outputs) if spec["kind"] == "miter" else 0


def prove(job, work, timeout):
    """Run sby on the job and return its verdict, the run time and the summary lines."""
    command = ["sby", "-f", "-d", os.path.join(work, "sby"), job]
    with open(os.path.join(work, "proof.cmd"), "w") as output:
        output.write(" ".join(command) + "\n")
    start = time.time()
    with open(os.path.join(work, "proof.log"), "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            status = None
    seconds = time.time() - start
    with open(os.path.join(work, "proof.log")) as source:
        log = source.read()
    summary = [line.split("summary:", 1)[1].strip() for line in log.splitlines() if "summary:" in line]
    if status is None:
        verdict = "TIMEOUT"
    elif "DONE (PASS, rc=0)" in log and ("successful proof by k-induction" in log
                                         or "engine_0 (abc pdr) returned pass" in log):
        verdict = "PASS"
    elif "DONE (FAIL, rc=2)" in log and "counterexample trace" in log:
        verdict = "FAIL"
    elif "DONE (UNKNOWN, rc=4)" in log:
        verdict = "UNKNOWN"
    else:
        verdict = "ERROR"
    return verdict, seconds, summary


def run_case(proof, spec, case, name, work_root, negative, timeout):
    """Write and run one proof, of the mutant or of a negative case, and return its verdict."""
    work = os.path.abspath(os.path.join(work_root, name))
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    print(f"mutant proof {name}: {case['mutant']}")

    # Write the changed RTL and the harness
    changed_files = write_mutant(name, case["edits"], work)
    if changed_files:
        print(f"mutant proof {name}: changed RTL in {', '.join(os.path.basename(path) for path in changed_files)}")
    design = read_unit(spec, work)
    gold_module = spec["unit"]
    if spec["kind"] == "timing" and negative:
        gold_module += "_mutant"
    output_count = write_harness(proof, spec, design, work, gold_module)
    sources = [os.path.join(ROOT, CELL_MODEL)] + [os.path.join(ROOT, path) for path in spec["files"]]
    sources += changed_files + [os.path.join(work, "mutant_miter.sv")]
    read = f"read_slang -I{ROOT}/rtl -I{HERE} {' '.join(sources)} --top mutant_miter\n"
    read += f"read_verilog -formal -overwrite {os.path.join(HERE, 'mutant_clock.v')}\n"
    job = os.path.join(work, "proof.sby")

    if spec["kind"] == "miter":
        # Elaborate and flatten the miter, with the memories as flip-flops
        script = os.path.join(work, "miter.ys")
        with open(script, "w") as output:
            output.write(read)
            output.write("hierarchy -top mutant_miter\nproc\nflatten\nmemory -nomap\nmemory_map\nopt_clean\n")
            output.write(f"write_json {os.path.join(work, 'miter.json')}\n")
        if run(["yosys", "-q", "-s", script], os.path.join(work, "miter.log")) != 0:
            fail(f"yosys could not elaborate the miter; see {work}/miter.log")

        # Merge the state that the mutant leaves alone
        kept_count, kept_bits, differing = merge_kept_state(os.path.join(work, "miter.json"),
                                                            os.path.join(work, "merged.json"), spec["differ"])
        print(f"mutant proof {name}: {output_count} outputs compared, {kept_count} flip-flops ({kept_bits} bits)"
              f" held equal, {len(differing)} left free: {', '.join(differing)}")
        with open(job, "w") as output:
            output.write(f"[options]\nmode prove\ndepth {spec['depth']}\nmulticlock on\n\n")
            output.write("[engines]\nsmtbmc yices\n\n[script]\n")
            output.write("read_json merged.json\nhierarchy -top mutant_miter\nopt_merge -share_all\nopt_clean\n")
            output.write("prep -top mutant_miter\n\n[files]\n")
            output.write(f"{os.path.join(work, 'merged.json')}\n")
    else:
        # Prove properties of the committed unit alone
        print(f"mutant proof {name}: properties of {gold_module} alone")
        with open(job, "w") as output:
            output.write(f"[options]\nmode prove\ndepth {spec['depth']}\nmulticlock on\n\n")
            output.write("[engines]\nsmtbmc yices\n\n[script]\n")
            output.write(read)
            output.write("hierarchy -top mutant_miter\nproc\nflatten\nmemory -nomap\nmemory_map\n")
            output.write("prep -top mutant_miter\n")

    # Prove
    print(f"mutant proof {name}: sby with smtbmc yices, k-induction to depth {spec['depth']} steps"
          f" ({spec['depth'] // 2} clk cycles)")
    verdict, seconds, summary = prove(job, work, timeout)
    for line in summary:
        print(f"mutant proof {name}: {line}")
    with open(os.path.join(work, "verdict"), "w") as output:
        output.write(f"{verdict} {seconds:.1f}\n")
    print(f"mutant proof {name}: {verdict} in {seconds:.1f} s (log {os.path.join(work, 'proof.log')})")
    return verdict


def main():
    parser = argparse.ArgumentParser(description="Prove a surviving mutant equivalent to the committed RTL.")
    parser.add_argument("proof", choices=sorted(PROOFS))
    parser.add_argument("--work", required=True)
    parser.add_argument("--negative", action="store_true",
                        help="run the proof on its negative cases, designs that change an output, and expect a "
                             "counterexample from each")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds before the proof counts as undecided")
    arguments = parser.parse_args()

    for tool in ("yosys", "sby", "yices-smt2"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    spec = PROOFS[arguments.proof]
    if not arguments.negative:
        verdict = run_case(arguments.proof, spec, spec, arguments.proof, arguments.work, False, arguments.timeout)
        return 0 if verdict == "PASS" else 1

    # Expect a counterexample from every negative case
    failed = 0
    for case in spec["negatives"]:
        name = f"{arguments.proof}_{case['name']}"
        print(f"mutant proof {name}: a negative case, which changes an output, so the proof must fail on it; "
              "the solver's 'failed' lines below are the expected outcome")
        verdict = run_case(arguments.proof, spec, case, name, arguments.work, True, arguments.timeout)
        if verdict == "FAIL":
            print(f"mutant proof {name}: pass, the proof found the change")
        else:
            print(f"mutant proof {name}: fail, the proof gave {verdict} where a counterexample was expected")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
