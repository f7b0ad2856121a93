#!/usr/bin/env python3
"""Mulgara model correlation table"""

import argparse
import re
import sys
from pathlib import Path

GROUP = re.compile(r"group\t(\w+)\t(input|output)\t(\d+)((?:\t(?:setup|hold))+)")
SLACK = re.compile(r"slack\t(\w+)\t(setup|hold)\t(-?\d+\.\d+)\t(\S+)\t(\S+)")
NOPATH = re.compile(r"nopath\t(\w+)\t(setup|hold)")
REFERENCE = re.compile(r"set reference\((clk|aclk),(late|early)\) (-?\d+(?:\.\d+)?)")
REFERENCE_PIN = re.compile(r"set reference\((clk|aclk),pin\) (\S+)")


class Unreadable(Exception):
    pass


def read_table(path):
    """Read one session's groups and slacks"""
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    groups = {}
    slacks = {}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if ended:
            raise Unreadable(f"{path}:{number}: a line after the end: {line!r}")
        if line == "end":
            ended = True
        elif match := GROUP.fullmatch(line):
            name, direction, count, checks = match.groups()
            groups[name] = (direction, int(count), checks.split())
        elif match := SLACK.fullmatch(line):
            name, check, slack, start, end = match.groups()
            slacks[name, check] = (float(slack), start, end)
        elif match := NOPATH.fullmatch(line):
            slacks[match[1], match[2]] = None
        else:
            raise Unreadable(f"{path}:{number}: can't parse {line!r}")
    if not ended:
        raise Unreadable(f"{path} has no end line, so its session stopped early")
    return groups, slacks


def read_references(path):
    """Read the budgets' reference arrivals"""
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    found = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if match := REFERENCE.fullmatch(line):
            found[match[1], match[2]] = float(match[3])
        elif not REFERENCE_PIN.fullmatch(line):
            raise Unreadable(f"{path}:{number}: can't parse {line!r}")
    for clock in ("clk", "aclk"):
        for side in ("late", "early"):
            if (clock, side) not in found:
                raise Unreadable(f"{path} has no {side} arrival for {clock}")
    return found


def read_timing(folder, timing):
    """Read the flat and model tables and the references of one timing"""
    flat_groups, flat = read_table(folder / f"flat_{timing}.tsv")
    model_groups, model = read_table(folder / f"model_{timing}.tsv")
    arrivals = read_references(folder / f"reference_{timing}.tcl")
    if flat_groups != model_groups:
        raise Unreadable(f"{folder}: the flat and model sessions timed different groups, {timing}")
    return flat_groups, flat, model, arrivals


def difference_ps(model_path, flat_path):
    if model_path is None or flat_path is None:
        return None
    return round((model_path[0] - flat_path[0]) * 1000)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--limit-ps", type=float, default=50.0)
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="slow fast")
    options = parser.parse_args()

    # Compare each group's worst paths without derates
    # The resets are held to the direction of the difference alone. The models write rst_n and aresetn as setup checks
    # that credit the synchronizer's clock latency, while the block bounds them with set_max_delay
    # -ignore_clock_latency, and the shift mode's reset bypass has no arc, so the models read more slack there.
    rows = []
    failures = []
    references = []
    resets_seen = False
    for mode in options.modes.split():
        for corner in options.corners.split():
            folder = options.folder / mode / corner
            try:
                groups, flat, model, arrivals = read_timing(folder, "nominal")
                _, flat_derated, model_derated, arrivals_derated = read_timing(folder, "derated")
            except Unreadable as problem:
                failures.append(str(problem))
                continue
            references.append((mode, corner, arrivals, arrivals_derated))
            if not groups:
                failures.append(f"{mode} {corner}: no group was timed")
            for name, (direction, count, checks) in groups.items():
                if count == 0:
                    failures.append(f"{mode} {corner} {name}: no port matches the group")
                    continue
                for check in checks:
                    flat_path = flat.get((name, check))
                    model_path = model.get((name, check))
                    derated = difference_ps(model_derated.get((name, check)), flat_derated.get((name, check)))
                    if flat_path is None or model_path is None:
                        side = "flat" if flat_path is None else "model"
                        failures.append(f"{mode} {corner} {name} {check}: no path in the {side} timing")
                        rows.append((mode, corner, name, check, model_path, flat_path, None, derated, "no path"))
                        continue
                    difference = difference_ps(model_path, flat_path)
                    paths = (f"model {model_path[0]:+.4f} ns from {model_path[1]} to {model_path[2]}, flat "
                             f"{flat_path[0]:+.4f} ns from {flat_path[1]} to {flat_path[2]}")
                    if name == "resets":
                        resets_seen = True
                        verdict = "reset"
                        if difference < -options.limit_ps:
                            verdict = "PESSIMISTIC"
                            failures.append(f"{mode} {corner} {name} {check}: {difference:+d} ps, the model reads "
                                            f"less slack than the flat timing, which the reset bound does not "
                                            f"explain, {paths}")
                    else:
                        verdict = "ok"
                        if abs(difference) > options.limit_ps:
                            verdict = "OVER"
                            failures.append(f"{mode} {corner} {name} {check}: {difference:+d} ps, {paths}")
                    rows.append((mode, corner, name, check, model_path, flat_path, difference, derated, verdict))
                    if derated is None:
                        failures.append(f"{mode} {corner} {name} {check}: no path in the derated timing")

    # Print the references and the table
    print("model correlation: budgets' reference arrivals (ns), late and early, without and with derates")
    for mode, corner, arrivals, arrivals_derated in references:
        print(f"  {mode:5} {corner:4}  clk {arrivals['clk', 'late']:.4f} {arrivals['clk', 'early']:.4f}"
              f"  aclk {arrivals['aclk', 'late']:.4f} {arrivals['aclk', 'early']:.4f}"
              f"   derated clk {arrivals_derated['clk', 'late']:.4f} {arrivals_derated['clk', 'early']:.4f}"
              f"  aclk {arrivals_derated['aclk', 'late']:.4f} {arrivals_derated['aclk', 'early']:.4f}")
    print()
    header = (f"{'mode':5} {'corner':6} {'group':13} {'check':5} {'model_ns':>9} {'flat_ns':>9} {'diff_ps':>8}"
              f"  {'verdict':11} {'derated_diff_ps':>15}")
    lines = [header, "-" * len(header)]
    for mode, corner, name, check, model_path, flat_path, difference, derated, verdict in rows:
        model_text = f"{model_path[0]:.4f}" if model_path else "-"
        flat_text = f"{flat_path[0]:.4f}" if flat_path else "-"
        difference_text = f"{difference:+d}" if difference is not None else "-"
        derated_text = f"{derated:+d}" if derated is not None else "-"
        lines.append(f"{mode:5} {corner:6} {name:13} {check:5} {model_text:>9} {flat_text:>9} {difference_text:>8}"
                     f"  {verdict:11} {derated_text:>15}")
    print("\n".join(lines))
    (options.folder / "correlation.rpt").write_text("\n".join(lines) + "\n")

    # Explain the columns
    print()
    print(f"model correlation: slacks and diff_ps without derates on either side, each group but the resets held to "
          f"{options.limit_ps:g} ps")
    print("model correlation: derated_diff_ps is the model under the wrapper's 5% derates less the flat sign-off "
          "timing, for information")
    if resets_seen:
        print(f"model correlation: resets are not held to {options.limit_ps:g} ps. The models write rst_n and aresetn "
              f"as setup checks that credit the synchronizer's clock latency, while the block bounds them with "
              f"set_max_delay -ignore_clock_latency, and the shift mode's reset bypass has no arc. They fail only "
              f"where the model reads more than {options.limit_ps:g} ps less slack than the flat timing.")

    print()
    for failure in failures:
        print(f"model correlation: FAIL {failure}")
    if failures:
        print(f"model correlation: FAIL, {len(failures)} problems, limit {options.limit_ps:g} ps")
        return 1
    judged = sum(1 for row in rows if row[8] == "ok")
    print(f"model correlation: pass, {judged} comparisons within {options.limit_ps:g} ps and "
          f"{len(rows) - judged} reset comparisons as the reset bound explains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
