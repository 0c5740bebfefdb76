#!/bin/bash
# the workload's line rate at a memory round trip of 8 cycles per reorder entry
set -uo pipefail
work=${1:-build/tests/line_rate}
rtl=${RTL:-rtl}
sim=${SIM_RUN:-$(make -s --no-print-directory -f tools/tools.mk --eval 'sim-command: ; @echo $(SIM_RUN)' sim-command)}
rm -rf "$work"
mkdir -p "$work"
files="$rtl/models/*.sv $(sed "s|^rtl/|$rtl/|" $rtl/files.f)"
bench="tb/rre_tb_pkg.sv tb/rre_ref_model.sv tb/rre_runs.sv tb/rre_mem_model.sv tb/rre_host_agent.sv tb/rre_apb_agent.sv tb/rre_tb.sv"
log=$work/workload.log

entries=$(sed -n 's/.*localparam int ROB_ENTRIES = \([0-9]*\);.*/\1/p' $rtl/rre_pkg.sv)
if [ -z "$entries" ]; then
    echo "FAIL: no ROB_ENTRIES in $rtl/rre_pkg.sv"
    exit 2
fi
trip=$((8 * entries))

if [ -z "$sim" ]; then
    echo "FAIL: no simulator command in tools/tools.mk"
    exit 2
fi
timeout 900 $sim --top rre_tb --timescale 1ns/1ps $files $bench +test=workload +round_trip=$trip +line_rate_check \
    +period_ns=1.0 > "$log" 2>&1
status=$?
interval=$(sed -n 's/^FIGURE line_interval_cycles //p' "$log" | tail -1)
measured=$(sed -n 's/.*workload: round trip \([0-9]*\) cycles.*/\1/p' "$log" | tail -1)
verdict=$(grep "^BENCH " "$log" | tail -1)
errors=$(grep -c "^ERROR cycle" "$log")
echo "line interval ${interval:-missing} cycles at a round trip of ${measured:-missing} cycles (ROB_ENTRIES $entries)"

# the miss alone is a failure of the design, anything else a failure of the run
if [ -z "$interval" ] || [ "$measured" != "$trip" ]; then
    echo "FAIL: the workload run gave no interval at a round trip of $trip cycles, see $log"
    exit 2
fi
if [ "$verdict" = "BENCH PASS" ] && [ "$status" -eq 0 ] && [ "$errors" -eq 0 ]; then
    echo "pass: the worst host completes a line every $interval cycles, at most 8.0"
    exit 0
fi
if [ "$verdict" = "BENCH FAIL" ] && [ "$errors" -eq 1 ] && grep -q "^ERROR cycle.*workload: line rate missed" "$log"; then
    echo "FAIL: the worst host completes a line every $interval cycles at a round trip of $trip cycles, above 8.0"
    exit 1
fi
echo "FAIL: the workload run ended with '${verdict:-no BENCH line}' (exit $status), see $log"
grep -m 8 "ERROR" "$log"
exit 2
