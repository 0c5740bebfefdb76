#!/bin/bash
# parity errors injected into the partition's header buffer, in the simulator and in Verilator
set -uo pipefail
work=${1:-build/tests/host_parity}
rtl=${RTL:-rtl}
sim=${SIM_RUN:-$(make -s --no-print-directory -f tools/tools.mk --eval 'sim-command: ; @echo $(SIM_RUN)' sim-command)}
rm -rf "$work"
mkdir -p "$work"
files="$rtl/rre_pkg.sv $rtl/models/*.sv $rtl/lib/*.sv $rtl/rre_host*.sv tests/host_parity_tb.sv"
failed=0

check() {
    local name=$1
    local log=$2
    if [ "$3" -eq 0 ] && grep -q "^HOST PARITY PASS" "$log"; then
        echo "pass: $name"
    else
        echo "FAIL: $name, see $log"
        grep -m 8 "ERROR" "$log"
        failed=1
    fi
}

if [ -z "$sim" ]; then
    echo "FAIL: no simulator command in tools/tools.mk"
    exit 1
fi
timeout 300 $sim $files > "$work/sim.log" 2>&1
check simulator "$work/sim.log" $?

timeout 600 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
    --top-module host_parity_tb -Mdir "$work/obj" -o bench $files > "$work/build.log" 2>&1 \
    && timeout 300 "$work/obj/bench" +verilator+rand+reset+2 > "$work/verilator.log" 2>&1
status=$?
[ -f "$work/verilator.log" ] || cp "$work/build.log" "$work/verilator.log"
check Verilator "$work/verilator.log" $status
exit $failed
