#!/bin/bash
# the reorder buffer elaborates for every legal ROB_ENTRIES and refuses the values beside the range
set -uo pipefail
work=${1:-build/tests/rob_entries}
rtl=${RTL:-rtl}
rm -rf "$work"
mkdir -p "$work"
files="$rtl/lib/rre_clock_gate.sv $rtl/lib/rre_rf_64x64.sv $rtl/models/*.sv $rtl/rre_host_rob_queue.sv $rtl/rre_host_rob_sched.sv $rtl/rre_host_rob_status.sv $rtl/rre_host_cpl_out.sv $rtl/rre_host_rob.sv"
failed=0

elaborate() {
    local entries=$1
    sed "s/localparam int ROB_ENTRIES = [0-9]*;/localparam int ROB_ENTRIES = $entries;/" $rtl/rre_pkg.sv > "$work/rre_pkg_$entries.sv"
    grep -q "ROB_ENTRIES = $entries;" "$work/rre_pkg_$entries.sv" || { echo "rob_entries: package not rewritten"; return 2; }
    verilator --lint-only -Wno-fatal --top-module rre_host_rob "$work/rre_pkg_$entries.sv" $files > "$work/lint_$entries.log" 2>&1
}

for entries in 48 56 64; do
    if elaborate $entries; then
        echo "pass: ROB_ENTRIES=$entries elaborates"
    else
        echo "FAIL: ROB_ENTRIES=$entries does not elaborate, see $work/lint_$entries.log"
        failed=1
    fi
done
for entries in 47 65 80 96; do
    if elaborate $entries; then
        echo "FAIL: ROB_ENTRIES=$entries elaborates"
        failed=1
    elif grep -q "rob_entries_outside_48_to_64" "$work/lint_$entries.log"; then
        echo "pass: ROB_ENTRIES=$entries is refused"
    else
        echo "FAIL: ROB_ENTRIES=$entries fails for another reason, see $work/lint_$entries.log"
        failed=1
    fi
done
exit $failed
