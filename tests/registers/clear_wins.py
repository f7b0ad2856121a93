#!/usr/bin/env python3
"""Interrupt status clear-wins mutant"""

import argparse
import pathlib
import sys

ORIGINAL = "irq_status <= (irq_status & ~irq_clear) | irq_events;"
MUTATED = "irq_status <= (irq_status | irq_events) & ~irq_clear;"


def main():
    parser = argparse.ArgumentParser(description="Let a W1C clear win over an event in the same cycle")
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("target", type=pathlib.Path)
    args = parser.parse_args()

    # Refuse a source where the update is missing or repeated
    text = args.source.read_text()
    count = text.count(ORIGINAL)
    if count != 1:
        print(f"clear wins: FAIL, the interrupt status update occurs {count} times in {args.source}")
        return 1

    # Write the copy and confirm that exactly one line changed
    mutated = text.replace(ORIGINAL, MUTATED)
    changed = [new for old, new in zip(text.splitlines(), mutated.splitlines()) if old != new]
    if len(changed) != 1 or "irq_status <=" not in changed[0]:
        print(f"clear wins: FAIL, {len(changed)} lines changed in {args.target}")
        return 1
    args.target.write_text(mutated)
    print(f"clear wins: {args.target}: {changed[0].strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
