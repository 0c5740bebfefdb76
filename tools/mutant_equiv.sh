#!/bin/bash
# a mutant of the RTL against the frozen RTL, at the ports of a top with the given modules as black
# boxes in both designs
# usage: tools/mutant_equiv.sh WORKDIR PATCH "LIBS"
# The patch's leading lines name the top ("top: rre_top"), the boxes ("boxes: rre_host ..."), the
# outcome that passes ("expect: equal" or "expect: different"), and may name the mode ("mode:
# reset", default replace) and further job lines ("job: key: value").
# WORKDIR must not lie behind a symbolic link, and the inputs go one folder below it
set -euo pipefail
work=$(realpath -m "$1")
patch_file=$(realpath "$2")
libs=$3
repo=$(pwd)
name=$(basename "$patch_file" .patch)

field() {
    sed -n "s/^$1: *//p" "$patch_file" | head -1
}
top=$(field top)
boxes=$(field boxes)
expect=$(field expect)
mode=$(field mode)

rm -rf "$work"
mkdir -p "$work/in"
cp -r rtl "$work/rtl"
patch -s -p1 -d "$work" < "$patch_file"

lib_args=()
lib_list=""
read_libs=""
for lib in $libs; do
    lib_args+=(--lib "$repo/$lib")
    lib_list="$lib_list'$repo/$lib', "
    read_libs="$read_libs read_liberty -lib $repo/$lib;"
done

# Every file holds one module of its name, and boxed modules keep only their ports. The clock
# gate cell is taken from Liberty in both designs, not from its simulation model.
sources=""
candidate_sources=""
box_args=()
for file in rre_pkg.sv $(cd rtl && ls lib/*.sv models/fake*.sv rre_host*.sv rre_top*.sv | sort); do
    sources="$sources $file"
    module=$(basename "$file" .sv)
    if [[ " $boxes " == *" $module "* ]]; then
        box_args+=(--blackbox "$module")
    else
        candidate_sources="$candidate_sources $file"
    fi
done

# golden: the frozen RTL as word-level cells
if ! (cd rtl && gatesyn ref --top "$top" "${lib_args[@]}" "${box_args[@]}" --findings "$work/in/findings.txt" \
    -o "$work/in/ref.v" $sources) > "$work/ref.log" 2>&1; then
    tail -5 "$work/ref.log"
    exit 1
fi

# candidate: the mutated copy as gate-level cells, with the golden's boxes
if ! (cd "$work/rtl" && yosys -q -l "$work/candidate.log" -p "$read_libs
    read_slang --top $top --ignore-assertions --empty-blackboxes $work/in/ref.v.boxes $candidate_sources
    proc; flatten; memory; opt_clean; techmap; setundef -zero; opt_clean
    write_verilog -noattr -noexpr $work/in/net.v") > /dev/null 2>&1; then
    grep -i error "$work/candidate.log" | head -5
    exit 1
fi

# the clocks and resets that the top has
has_port() {
    grep -q "input $1;" "$work/in/ref.v"
}
clocks=""
for port in clk apb_clk; do
    if has_port $port; then
        clocks="$clocks'$port', "
    fi
done
resets=""
for port in rst_n apb_rst_n apb_reset_n; do
    if has_port $port; then
        resets="$resets$port: 0, "
    fi
done
constants=""
if has_port scan_en; then
    constants="constants: {scan_en: 0}"
fi

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [${lib_list%, }]"
    echo "mode: ${mode:-replace}"
    echo "reset: {${resets%, }}"
    echo "reset_cycles: 8"
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "fine_cells: both"
    echo "clock: [${clocks%, }]"
    # with two clocks the check of pulses across them is left to the crossing check
    [ "$clocks" != "'clk', " ] && echo "control_rule: off"
    [ -n "$constants" ] && echo "$constants"
    sed -n "s/^job: *//p" "$patch_file"
    echo "budget_wall_s: ${MUTANT_EQUIV_WALL_S:-1200}"
    echo "threads: ${MUTANT_EQUIV_THREADS:-3}"
    echo "report_json: 'report.json'"
    echo "log_file: 'eq.log'"
    echo "trace_vcd: 'difference.vcd'"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
echo "$name: $(grep -m1 "Verdict" run.log || echo "no verdict in $work/run.log")"

# only exit 0 proves equality, and only exit 1 shows a difference
if [ "$expect" = equal ] && [ $status -eq 0 ]; then
    exit 0
elif [ "$expect" = different ] && [ $status -eq 1 ]; then
    exit 0
fi
echo "$name: expected $expect, eqcheck exit $status"
exit 1
