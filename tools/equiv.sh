#!/bin/bash
# equivalence of a netlist with the RTL
# usage: tools/equiv.sh WORKDIR TOP NETLIST "LIBS" "BLACKBOXES" "DROPPED_PORTS" "CONSTANTS" "HINTS" RTL...
# WORKDIR must not lie behind a symbolic link, and the inputs go one folder below it
set -euo pipefail
work=$(realpath -m "$1")
top=$2
netlist=$3
libs=$4
blackboxes=$5
dropped=$6
constants=$7
hints=$8
shift 8
repo=$(pwd)

rm -rf "$work"
mkdir -p "$work/in"

lib_args=()
lib_list=""
for lib in $libs; do
    lib_args+=(--lib "$repo/$lib")
    lib_list="$lib_list'$repo/$lib', "
done
box_args=()
for box in $blackboxes; do
    box_args+=(--blackbox "$box")
done
remove_args=()
for port in $dropped; do
    remove_args+=(--remove-port "$port")
done

gatesyn ref --top "$top" "${lib_args[@]}" "${box_args[@]}" "${remove_args[@]}" \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1

if [ -n "$dropped" ]; then
    python3 scripts/drop_ports.py "$netlist" "$work/in/net.v" "$top" $dropped
else
    cp "$netlist" "$work/in/net.v"
fi

hint_line=""
if [ -n "$hints" ] && [ -d "$hints" ]; then
    cp -r "$hints" "$work/in/stages"
    hint_line="hints: ['in/stages']"
fi

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [${lib_list%, }]"
    echo "mode: replace"
    # case statements without a default leave an x for the unreachable select
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    [ -n "$constants" ] && echo "constants: {$constants}"
    [ -n "$hint_line" ] && echo "$hint_line"
    echo "budget_wall_s: 1500"
    echo "report_json: 'report.json'"
    echo "log_file: 'eq.log'"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -m1 "Verdict" run.log || echo "equiv: no verdict in $work/run.log"
exit $status
