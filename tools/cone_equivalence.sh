#!/bin/bash
# Combinational equivalence of two modules with the same ports, output by output
#
# usage: tools/cone_equivalence.sh GOLDEN.v CANDIDATE.v TOP WORK_DIR
# Prints EQUIVALENT, or DIFFERENT and the outputs found to differ, one a
# line. Any other outcome (no answer, a refused input) exits non-zero.

set -euo pipefail

if (( $# != 4 )); then
    echo "usage: tools/cone_equivalence.sh GOLDEN.v CANDIDATE.v TOP WORK_DIR" >&2
    exit 2
fi
golden=$(realpath "$1")
candidate=$(realpath "$2")
top=$3
work=$4
platform=$FLOW_HOME/platforms/asap7

# The cells' functions, from the typical views of every flavour
mkdir -p "$work/lib"
libs=()
for file in "$platform"/lib/NLDM/asap7sc7p5t_{SIMPLE,INVBUF,AO,OA}_{LVT,RVT,SLVT}_TT_nldm_2*.lib.gz; do
    name=$work/lib/$(basename "$file" .gz)
    [[ -s $name ]] || gunzip -c "$file" > "$name"
    libs+=(--lib "$name")
done

status=0
eqcheck "$golden" "$candidate" --top "$top" "${libs[@]}" --report "$work/report.json" --log "$work/eqcheck.log" \
    --threads 4 --wall 600 > "$work/eqcheck.out" 2>&1 || status=$?
case $status in
    0)
        echo "EQUIVALENT"
        ;;
    1)
        echo "DIFFERENT"
        python3 -c '
import json, sys
report = json.load(open(sys.argv[1]))
names = {item["golden"] for item in report["comparison"]["differences"]}
names |= {item["golden"] for item in report.get("diagnosis", {}).get("failing", [])}
if not names:
    sys.exit("no differing output named in the report")
print("\n".join(sorted(names)))
' "$work/report.json"
        ;;
    *)
        tail -n 5 "$work/eqcheck.out" >&2
        echo "cone equivalence: no answer (exit $status)" >&2
        exit 1
        ;;
esac
