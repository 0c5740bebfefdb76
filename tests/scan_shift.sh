#!/bin/bash
# shift a pattern through every scan chain of the routed partition and top netlists
set -uo pipefail
work=${1:-build/scan_shift}
rtl=${RTL:-rtl}
levels=${LEVELS:-host top}
host_netlist=${HOST_NETLIST:-build/host/final.v}
host_chains=${HOST_CHAINS:-build/host/reports/scan_chains.txt}
top_netlist=${TOP_NETLIST:-build/top/final.v}
top_chains=${TOP_CHAINS:-build/top/reports/scan_chains.txt}
mkdir -p "$work"
failed=0

make_variable() {
    make -s --no-print-directory -f "$1" --eval "print-variable: ; @echo \$($2)" print-variable
}

sim=${SIM_RUN:-$(make_variable tools/tools.mk SIM_RUN)}
if [ -z "$sim" ]; then
    echo "FAIL: no simulator command in tools/tools.mk"
    exit 1
fi

# The platform copy is made by the flow's setup, so the installed kit serves before it exists.
platform=${PLATFORM_DIR:-$(make_variable flow/config.mk PLATFORM_DIR)}
if [ ! -d "$platform/verilog/stdcell" ]; then
    platform=$(make_variable flow/config.mk KIT_PLATFORM)
fi
cells=$platform/verilog/stdcell
for file in "$host_netlist" "$host_chains" "$cells"/asap7sc7p5t_SEQ_RVT_*.v; do
    if [ ! -f "$file" ]; then
        echo "FAIL: $file is missing"
        exit 1
    fi
done

# cell models for every threshold voltage
# The kit has models of the regular threshold cells only. The low and super-low threshold cells
# have the same functions, so the models are copied under their names, and the primitives that
# every file repeats are kept once.
library=$work/cells.v
awk '/^primitive/ { keep = 1 } keep { print } /^endprimitive/ { keep = 0 }' "$cells"/asap7sc7p5t_INVBUF_RVT_*.v > "$library"
for vt in R L SL; do
    for file in "$cells"/asap7sc7p5t_*.v "$cells/empty.v"; do
        awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' "$file" |
            sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g"
    done
done >> "$library"

models="$rtl/models/fakeram_256x64.sv $rtl/models/fakeregfile_64x64.sv"
driver=tests/scan_shift_driver.sv

# chain lengths from the stitch reports, lines "chain K: N flops ..."
lengths() {
    sed -n 's/^chain \([0-9]*\): \([0-9]*\) flops.*/\1 \2/p' "$1"
}

run_level() {
    local level=$1
    local expected=$2
    shift 2
    local folder=$work/$level
    rm -rf "$folder"
    mkdir -p "$folder"

    local count
    count=$(grep -c '^+length' "$work/$level.args")
    if [ "${count:-0}" -ne "$expected" ]; then
        echo "FAIL: $level: ${count:-0} chain lengths in the reports, $expected expected"
        failed=1
        return
    fi

    local start=$SECONDS
    timeout "${SCAN_TIMEOUT:-900}" $sim "$@" -f "$work/$level.args" > "$folder/sim.log" 2>&1
    local status=$?
    local elapsed=$((SECONDS - start))
    if [ "$status" -eq 0 ] && grep -q "^SCAN SHIFT PASS" "$folder/sim.log"; then
        echo "pass: $level: $(sed -n 's/^SCAN SHIFT PASS: //p' "$folder/sim.log") in $elapsed s"
        return
    fi
    echo "FAIL: $level: exit $status after $elapsed s, see $folder/sim.log"
    grep -E "^chain [0-9]+: [0-9]+ flops" "$folder/sim.log" | grep -v " 0 mismatches$" | head -16
    grep -m 4 -E "^chain [0-9]+: cycle" "$folder/sim.log"
    grep -m 4 -E "SCAN SHIFT FAIL|ERROR|error" "$folder/sim.log"
    failed=1
}

for level in $levels; do
    case $level in
    host)
        lengths "$host_chains" | awk '{ printf "+length%d=%d\n", $1, $2 }' > "$work/host.args"
        run_level host 6 "$library" $models "$host_netlist" $driver tests/scan_shift_host_tb.sv
        ;;
    top)
        if [ ! -f "$top_netlist" ] || [ ! -f "$top_chains" ]; then
            echo "FAIL: top: $top_netlist or $top_chains is missing"
            failed=1
            continue
        fi
        # partition h carries chains 6h to 6h+5, the top its own from 48 on
        {
            for host in 0 1 2 3 4 5 6 7; do
                lengths "$host_chains" | awk -v host=$host '{ printf "+length%d=%d\n", 6 * host + $1, $2 }'
            done
            lengths "$top_chains" | awk '{ printf "+length%d=%d\n", $1, $2 }'
        } > "$work/top.args"
        run_level top 56 "$library" $models "$host_netlist" "$top_netlist" $driver tests/scan_shift_top_tb.sv
        ;;
    *)
        echo "FAIL: unknown level $level"
        failed=1
        ;;
    esac
done
exit $failed
