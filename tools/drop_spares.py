#!/usr/bin/env python3
"""Netlist copy without the unused spare cells and their tie nets"""

import re
import sys

INSTANCE = re.compile(r"^[ \t]*(\\?\S+)[ \t]+\\?(spare_\w+)\s*\((.*?)\)\s*;[ \t]*\n", re.M | re.S)
CONNECTION = re.compile(r"\.\\?\w+\s*\(\s*([^()]*?)\s*\)")
TIE = re.compile(r"^spare_\d+_tie$")
TIE_WIRE = re.compile(r"^[ \t]*wire[ \t]+(spare_\d+_tie)[ \t]*;[ \t]*\n", re.M)
TIE_CELL = re.compile(r"^TIE(LO|HI)")


def drop(text):
    # Spare cells on their tie nets alone are unused
    unused = {}
    used = []
    for match in INSTANCE.finditer(text):
        nets = [net for net in CONNECTION.findall(match.group(3)) if net]
        if all(TIE.match(net) for net in nets):
            unused[match.group(2)] = (match.group(1), set(nets))
        else:
            used.append(match.group(2))

    # Keep the tie cell of a tie net that anything else still reads
    rest = INSTANCE.sub(lambda match: "" if match.group(2) in unused else match.group(0), text)
    read = set(re.findall(r"\b(spare_\d+_tie)\b", TIE_WIRE.sub("", rest)))
    for name, (cell, nets) in list(unused.items()):
        if TIE_CELL.match(cell) and nets & read:
            del unused[name]
            used.append(name)

    text = INSTANCE.sub(lambda match: "" if match.group(2) in unused else match.group(0), text)
    ties = [net for net in TIE_WIRE.findall(text) if net not in read]
    text = TIE_WIRE.sub(lambda match: "" if match.group(1) in ties else match.group(0), text)
    return text, len(unused), ties, used


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: drop_spares.py IN OUT")
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()
    text, dropped, ties, used = drop(text)
    with open(target, "w") as handle:
        handle.write(text)
    print("drop_spares: %s written without %d spare cells and %d tie nets" % (target, dropped, len(ties)))
    if used:
        print("drop_spares: %d spare cells kept, because the logic uses them or their tie net: %s"
              % (len(used), " ".join(sorted(used)[:10])))


if __name__ == "__main__":
    main()
