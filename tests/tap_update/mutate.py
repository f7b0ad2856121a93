#!/usr/bin/env python3
"""Tap update weight mutant"""

import argparse
import pathlib
import sys

ORIGINAL = "{1'b0, head_im[15] ? -head_im : head_im}"
MUTATED = "{1'b0, (head_im[15] ? -head_im : head_im) | 16'h0800}"


def main():
    parser = argparse.ArgumentParser(description="Hold bit 11 of the imaginary magnitude of head_weight at 1")
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("target", type=pathlib.Path)
    args = parser.parse_args()

    # Refuse a source where the expression is missing or repeated
    text = args.source.read_text()
    count = text.count(ORIGINAL)
    if count != 1:
        print(f"mutate: FAIL, the imaginary magnitude of head_weight occurs {count} times in {args.source}")
        return 1

    # Write the copy and confirm that exactly one line changed
    mutated = text.replace(ORIGINAL, MUTATED)
    changed = [new for old, new in zip(text.splitlines(), mutated.splitlines()) if old != new]
    if len(changed) != 1 or "head_weight" not in changed[0]:
        print(f"mutate: FAIL, {len(changed)} lines changed in {args.target}")
        return 1
    args.target.write_text(mutated)
    print(f"mutate: {args.target}: {changed[0].strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
