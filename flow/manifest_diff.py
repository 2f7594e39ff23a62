#!/usr/bin/env python3
"""Lines of two hand-off manifests, grouped as changed, unchanged, added and removed."""

import sys


def read(path):
    sums = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 2 or len(words[0]) != 64:
            sys.exit(f"manifest diff: FAIL cannot read the line: {line.strip()}")
        sums[words[1]] = words[0]
    if not sums:
        sys.exit(f"manifest diff: FAIL {path} lists no file")
    return sums


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: manifest_diff.py OLD NEW")
    old, new = read(sys.argv[1]), read(sys.argv[2])
    groups = {
        "changed": sorted(name for name in new if name in old and new[name] != old[name]),
        "unchanged": sorted(name for name in new if name in old and new[name] == old[name]),
        "added": sorted(name for name in new if name not in old),
        "removed": sorted(name for name in old if name not in new),
    }
    for group, names in groups.items():
        print(f"manifest diff: {len(names)} {group}")
        for name in names:
            print(f"  {group} {name}")


if __name__ == "__main__":
    main()
