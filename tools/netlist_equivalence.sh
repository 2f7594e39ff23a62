#!/bin/bash
# Equivalence of two netlists of one level, register by register

set -euo pipefail

if (( $# != 5 )); then
    echo "usage: tools/netlist_equivalence.sh TOP GOLDEN_NETLIST NETLIST WORK_DIR \"MACROS\"" >&2
    exit 2
fi

top=$1
golden=$2
netlist=$3
work=$4
macros=$5
platform=$FLOW_HOME/platforms/asap7

# Work in the real folder, with the inputs one folder below
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in/lib"
echo "equivalence of $netlist with $golden, register by register, in $work"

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
# Views of hardened blocks, such as the engine at the top, which are compared at their pins
for view in ${EQ_BLOCK_LIBS:-}; do
    cp "$view" "$work/in/lib/"
    libs+=("in/lib/$(basename "$view")")
done

# Both without the scan outputs, which layout drives
python3 "$(dirname "$0")/strip_ports.py" "$golden" "$work/in/golden.v" "$top" scan_out
python3 "$(dirname "$0")/strip_ports.py" "$netlist" "$work/in/net.v" "$top" scan_out

# Drop the spare cells and their tie nets, because their flops have no partner in the synthesized netlist
python3 "$(dirname "$0")/drop_spares.py" "$work/in/net.v" "$work/in/net.v"

# Blocks' scan inputs, which the chains stitched after synthesis drive, tied to 0 in both (EQ_TIE_PINS="INSTANCES:PIN")
if [[ -n ${EQ_TIE_PINS:-} ]]; then
    for side in golden net; do
        python3 "$(dirname "$0")/tie_pins.py" "$work/in/$side.v" "$work/in/$side.tied.v" "${EQ_TIE_PINS%%:*}" "${EQ_TIE_PINS##*:}"
        mv "$work/in/$side.tied.v" "$work/in/$side.v"
    done
fi

# Drop the physical cells, which have no function
physical=$(grep -ohE '\b(TAPCELL|TAPCELL_WITH_FILLER|FILLER|FILLERxp5|DECAPx[0-9]+b?)_ASAP7_75t_(L|R|SL)\b' "$work/in/net.v" | sort -u | tr '\n' ' ' || true)
ignored=""
if [[ -n $physical ]]; then
    ignored="ignored_cells: [$(printf "'%s', " $physical | sed 's/, $//')]"
fi

lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/net.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
registers: paired
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
budget_wall_s: ${EQ_WALL_SECONDS:-3600}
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
    0) echo "EQUIVALENT: $netlist with $golden" ;;
    1) echo "NOT EQUIVALENT: $netlist with $golden" ;;
    2) echo "NO ANSWER: $netlist with $golden (counts as a failure)" ;;
    *) echo "NOT RUN: eqcheck exit $status" ;;
esac
exit $status
