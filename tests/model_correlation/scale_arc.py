#!/usr/bin/env python3
"""Scale one model arc"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    parser.add_argument("pin")
    parser.add_argument("factor", type=float)
    options = parser.parse_args()

    # Find the pin's clock-to-output delay tables
    text = options.source.read_text()
    start = text.find(f'pin("{options.pin}") {{')
    end = text.find('\n    pin(', start + 1)
    if start < 0 or end < 0:
        print(f"scale arc: no pin {options.pin} in {options.source}")
        return 1
    block = text[start:end]
    tables = r'((?:cell_rise|cell_fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)("\))'
    if len(re.findall(tables, block)) != 2:
        print(f"scale arc: {options.pin} has no rise and fall delay tables")
        return 1

    # Scale both tables
    def scaled(match):
        values = ",".join(f"{float(value) * options.factor:.5f}" for value in match[2].split(","))
        return match[1] + values + match[3]

    options.target.parent.mkdir(parents=True, exist_ok=True)
    options.target.write_text(text[:start] + re.sub(tables, scaled, block) + text[end:])
    print(f"scale arc: {options.pin} delays times {options.factor:g}, written to {options.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
