#!/bin/bash
# four-state simulation of rre_top through both resets; no control output may stay unknown
set -uo pipefail
work=${1:-build/tests/reset_xcheck}
rtl=${RTL:-rtl}
sim=${SIM_RUN:-$(make -s --no-print-directory -f tools/tools.mk --eval 'sim-command: ; @echo $(SIM_RUN)' sim-command)}
rm -rf "$work"
mkdir -p "$work"
files="$rtl/rre_pkg.sv $rtl/models/*.sv $rtl/lib/*.sv $rtl/rre_host*.sv $rtl/rre_top*.sv tests/reset_xcheck_tb.sv"

if [ -z "$sim" ]; then
    echo "FAIL: no simulator command in tools/tools.mk"
    exit 1
fi
timeout 300 $sim $files > "$work/sim.log" 2>&1
status=$?
if [ "$status" -eq 0 ] && grep -q "^RESET XCHECK PASS" "$work/sim.log"; then
    echo "pass: no control output unknown after reset"
    exit 0
fi
echo "FAIL: see $work/sim.log"
grep -m 8 "ERROR" "$work/sim.log"
exit 1
