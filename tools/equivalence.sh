#!/bin/bash
# Equivalence of a netlist with the RTL

set -euo pipefail

if (( $# < 7 )); then
    echo "usage: tools/equivalence.sh TOP NETLIST STAGES WORK_DIR \"MACROS\" \"BLACKBOXES\" SOURCES..." >&2
    exit 2
fi

top=$1
netlist=$2
stages=$3
work=$4
macros=$5
boxes=$6
shift 6
platform=$FLOW_HOME/platforms/asap7
wall=${EQ_WALL_SECONDS:-3600}

# Work in the real folder, with the inputs one folder below
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in/lib"
echo "equivalence of $netlist with the RTL of $top in $work"

# Copy the cell and macro views
libs=()
for flavour in LVT RVT SLVT; do
    for file in "$platform"/lib/NLDM/asap7sc7p5t_{SIMPLE,INVBUF,AO,OA}_${flavour}_SS_nldm_2*.lib.gz "$platform"/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib; do
        name=$(basename "$file" .gz)
        if [[ $file == *.gz ]]; then
            gunzip -c "$file" > "$work/in/lib/$name"
        else
            cp "$file" "$work/in/lib/$name"
        fi
        libs+=("in/lib/$name")
    done
done
for master in $macros; do
    cp "$platform/lib/NLDM/$master.lib" "$work/in/lib/"
    libs+=("in/lib/$master.lib")
done

# Write the reference without the scan outputs
box_options=()
for box in $boxes; do
    box_options+=(--blackbox "$box")
done
lib_options=()
for lib in "${libs[@]}"; do
    lib_options+=(--lib "$work/$lib")
done
gatesyn ref --top "$top" "${lib_options[@]}" "${box_options[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@"
echo "reference written; findings other than names in use:"
awk '$1 !~ /^(wire|memory|module|file|box)$/' "$work/in/ref.findings"

# Prove with every x of the RTL free, so the netlist must agree whatever it holds
# The reference writer leaves an x in the default arm of priority selects
# whose arms cover every reachable case. A proof that needs one of them
# to take a chosen value fails here.
golden_x=free
echo "open values in the reference (x, undriven, full_case, parallel_case):"
awk '$1 ~ /^(x|undriven|full_case|parallel_case)$/ { print "  " $0; found = 1 } END { if (!found) print "  none" }' "$work/in/ref.findings"

# Copy the netlist without the scan outputs, and the stages that guide the search
python3 "$(dirname "$0")/strip_ports.py" "$netlist" "$work/in/net.v" "$top" scan_out
cp -r "$stages" "$work/in/stages"

# Drop the spare cells and their tie nets, because their flops are registers that the RTL lacks
python3 "$(dirname "$0")/drop_spares.py" "$work/in/net.v" "$work/in/net.v"

# Drop the physical cells, which have no function
physical=$(grep -ohE '\b(TAPCELL|TAPCELL_WITH_FILLER|FILLER|FILLERxp5|DECAPx[0-9]+b?)_ASAP7_75t_(L|R|SL)\b' "$work/in/net.v" | sort -u | tr '\n' ' ' || true)
ignored=""
if [[ -n $physical ]]; then
    ignored="ignored_cells: [$(printf "'%s', " $physical | sed 's/, $//')]"
    echo "physical cells left out: $physical"
fi

# Write the job
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: $wall
threads: 4
report_json: 'report.json'
log_file: 'eqcheck.log'
$ignored
JOB

# Prove; only exit 0 passes
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
    0) echo "EQUIVALENT: $netlist" ;;
    1) echo "NOT EQUIVALENT: $netlist" ;;
    2) echo "NO ANSWER: $netlist (counts as a failure)" ;;
    *) echo "NOT RUN: eqcheck exit $status" ;;
esac
exit $status
