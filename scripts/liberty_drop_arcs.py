#!/usr/bin/env python3
"""Copy of a Liberty view without the timing groups of one pin"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view")
    parser.add_argument("pin")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    with open(arguments.view) as stream:
        lines = stream.read().split("\n")

    # Drop every timing() group of the pin, counting braces
    kept = []
    in_pin = False
    pin_depth = 0
    skip_depth = 0
    depth = 0
    dropped = 0
    pin_line = re.compile(r'^\s*pin\("%s"\)\s*\{' % re.escape(arguments.pin))
    for line in lines:
        opened = line.count("{")
        closed = line.count("}")
        if skip_depth:
            depth += opened - closed
            if depth < skip_depth:
                skip_depth = 0
            continue
        if pin_line.match(line):
            in_pin = True
            pin_depth = depth + 1
        elif in_pin and re.match(r"^\s*timing\(\)\s*\{", line):
            depth += opened - closed
            skip_depth = depth
            dropped += 1
            continue
        depth += opened - closed
        if in_pin and depth < pin_depth:
            in_pin = False
        kept.append(line)

    if not dropped:
        sys.exit(f"liberty_drop_arcs: FAIL, {arguments.view} has no timing group on pin {arguments.pin}")
    with open(arguments.copy, "w") as stream:
        stream.write("\n".join(kept))
    print(f"liberty_drop_arcs: {dropped} timing groups of {arguments.pin} left out of {arguments.copy}")


if __name__ == "__main__":
    main()
