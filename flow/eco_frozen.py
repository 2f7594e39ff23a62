#!/usr/bin/env python3
"""Sign-off's frozen table of a level's ECO, from the ECO stage's cell list.

The start is the routed level of release 1.0. Every cell that the ECO
removes stands under except, since sign-off counts a removed cell as a
change of placement; where the table keeps the clock tree, so does every
register that the ECO adds, since each adds a sink.
"""

import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cells", required=True, help="cell list of the ECO stage")
    parser.add_argument("--start", required=True, help="the start's routed DEF, as sign-off reads it")
    parser.add_argument("--keep", required=True, help="what the table keeps, comma separated")
    parser.add_argument("--what", required=True, help="what the ECO changes, for the reason")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    keep = args.keep.split(",")

    removed = []
    added = []
    for line in open(args.cells):
        words = line.split()
        if len(words) != 3 or words[0] not in ("added", "removed"):
            sys.exit(f"eco frozen: FAIL cannot read the line: {line.strip()}")
        (removed if words[0] == "removed" else added).append((words[1], words[2]))
    if not removed or not added:
        sys.exit("eco frozen: FAIL the cell list names no removed or no added cell")
    sinks = [(name, master) for name, master in added if SEQUENTIAL.match(master)] if "clock_tree" in keep else []

    lines = [
        f"# Frozen table of the 1.1 ECO, written by flow/eco_frozen.py from the ECO stage's",
        "# cell list. Generated: run make eco-frozen after the ECO changes.",
        "[frozen]",
        f'start = "{args.start}"',
        "keep = [" + ", ".join(f'"{item}"' for item in keep) + "]",
        "except = [",
    ]
    # A bus bit's brackets stand as wildcards, since a pattern would read them as a set of characters
    def pattern(name):
        return re.sub(r"\\?[\[\]]", "*", name)

    for name, master in sorted(removed):
        lines.append(f'    "{pattern(name)}",  # removed, {master}')
    for name, master in sorted(sinks):
        lines.append(f'    "{pattern(name)}",  # added register, {master}')
    lines.append("]")
    reason = (f"the ECO of {args.what} removes {len(removed)} cells, the registers of the old handshake and "
              "the gates that only the old logic used")
    if sinks:
        reason += f", and adds {len(sinks)} registers, each a new sink of the clock tree"
    lines.append(f'reason = "{reason}"')
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"eco frozen: {len(removed)} removed cells and {len(sinks)} added registers listed, {len(added)} cells added")


if __name__ == "__main__":
    main()
