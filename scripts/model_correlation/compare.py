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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--limit-ps", type=float, default=50.0)
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="slow fast")
    options = parser.parse_args()

    # Compare each group's worst paths
    rows = []
    failures = []
    references = []
    for mode in options.modes.split():
        for corner in options.corners.split():
            folder = options.folder / mode / corner
            try:
                flat_groups, flat = read_table(folder / "flat.tsv")
                model_groups, model = read_table(folder / "model.tsv")
                arrivals = read_references(folder / "reference.tcl")
            except Unreadable as problem:
                failures.append(str(problem))
                continue
            references.append((mode, corner, arrivals))
            if flat_groups != model_groups:
                failures.append(f"{mode} {corner}: the flat and model sessions timed different groups")
                continue
            if not flat_groups:
                failures.append(f"{mode} {corner}: no group was timed")
            for name, (direction, count, checks) in flat_groups.items():
                if count == 0:
                    failures.append(f"{mode} {corner} {name}: no port matches the group")
                    continue
                for check in checks:
                    flat_path = flat.get((name, check))
                    model_path = model.get((name, check))
                    if flat_path is None or model_path is None:
                        side = "flat" if flat_path is None else "model"
                        failures.append(f"{mode} {corner} {name} {check}: no path in the {side} timing")
                        rows.append((mode, corner, name, check, model_path, flat_path, None, "no path"))
                        continue
                    difference = round((model_path[0] - flat_path[0]) * 1000)
                    verdict = "ok"
                    if abs(difference) > options.limit_ps:
                        verdict = "OVER"
                        failures.append(f"{mode} {corner} {name} {check}: {difference:+d} ps, model "
                                        f"{model_path[0]:+.4f} ns from {model_path[1]} to {model_path[2]}, flat "
                                        f"{flat_path[0]:+.4f} ns from {flat_path[1]} to {flat_path[2]}")
                    rows.append((mode, corner, name, check, model_path, flat_path, difference, verdict))

    # Print the references and the table
    print("model correlation: budgets' reference arrivals (ns), late and early")
    for mode, corner, arrivals in references:
        print(f"  {mode:5} {corner:4}  clk {arrivals['clk', 'late']:.4f} {arrivals['clk', 'early']:.4f}"
              f"  aclk {arrivals['aclk', 'late']:.4f} {arrivals['aclk', 'early']:.4f}")
    print()
    header = f"{'mode':5} {'corner':6} {'group':13} {'check':5} {'model_ns':>9} {'flat_ns':>9} {'diff_ps':>8}  verdict"
    lines = [header, "-" * len(header)]
    for mode, corner, name, check, model_path, flat_path, difference, verdict in rows:
        model_text = f"{model_path[0]:.4f}" if model_path else "-"
        flat_text = f"{flat_path[0]:.4f}" if flat_path else "-"
        difference_text = f"{difference:+d}" if difference is not None else "-"
        lines.append(f"{mode:5} {corner:6} {name:13} {check:5} {model_text:>9} {flat_text:>9} {difference_text:>8}"
                     f"  {verdict}")
    print("\n".join(lines))
    (options.folder / "correlation.rpt").write_text("\n".join(lines) + "\n")

    print()
    for failure in failures:
        print(f"model correlation: FAIL {failure}")
    if failures:
        print(f"model correlation: FAIL, {len(failures)} problems, limit {options.limit_ps:g} ps")
        return 1
    print(f"model correlation: pass, {len(rows)} comparisons within {options.limit_ps:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
