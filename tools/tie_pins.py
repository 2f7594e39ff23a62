#!/usr/bin/env python3
"""Netlist copy with some instance pins tied to 0

usage: tie_pins.py IN OUT INSTANCE_REGEX PIN

Every connection of PIN on an instance whose name matches INSTANCE_REGEX
becomes zeros of the same width. The equivalence of a top with scan
stitched after synthesis uses it on the blocks' scan inputs, which only the
shift mode reads.
"""

import re
import sys


def width(expression):
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        return len([item for item in expression[1:-1].split(",") if item.strip()])
    if re.fullmatch(r"\\?[^\s\[\]{},]+(\s*\[\d+\])?\s*", expression):
        return 1
    sys.exit(f"tie_pins: cannot tell the width of {expression}")


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__.strip().splitlines()[2])
    source, target, instances, pin = sys.argv[1:]
    text = open(source).read()
    pattern = re.compile(r"(\n\s*\S+\s+(\\?\S+)\s*\()")
    out = []
    position = 0
    tied = 0
    for match in pattern.finditer(text):
        if not re.fullmatch(instances, match.group(2).lstrip("\\")):
            continue
        end = text.find(");", match.end())
        block = text[match.end():end]
        found = re.search(r"\.%s\s*\(" % re.escape(pin), block)
        if not found:
            continue
        start = found.end()
        depth = 1
        index = start
        while depth:
            if block[index] == "(":
                depth += 1
            elif block[index] == ")":
                depth -= 1
            index += 1
        expression = block[start:index - 1]
        bits = width(expression)
        out.append(text[position:match.end() + start])
        out.append(f"{bits}'b{'0' * bits}")
        position = match.end() + index - 1
        tied += 1
    if tied == 0:
        sys.exit(f"tie_pins: no instance matching {instances} has a pin {pin}")
    out.append(text[position:])
    open(target, "w").write("".join(out))
    print(f"tie_pins: {tied} connections of {pin} tied to 0 in {target}")


if __name__ == "__main__":
    main()
