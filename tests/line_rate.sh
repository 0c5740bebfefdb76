#!/bin/bash
# The line rate with all eight hosts busy, against the figures that the specification lists for
# the requirement's round trip of 8 cycles per reorder entry (Interface specification, section
# Latency and throughput): for each size, the largest round trip at which every case keeps one line
# per 8 cycles, the worst case's cycles per line at 8 cycles per entry, and the bound on it for any
# start of the hosts, whose inequalities are checked on every request at 8 cycles per entry. The
# cases are reads, writes and random mixes, every host from line 0, host h from line h, odd hosts
# one or two lanes on, random first lines, writes from given starting lanes, and random first lines
# with late starts (scripts/line_rate.py).
#
# Exit 0: every case keeps 8.0 at 8 cycles per entry. Exit 1: the listed figures hold and the
# requirement is missed, which signoff/pending lists (row line_rate). Exit 2: a listed figure is
# contradicted, or a run failed for another reason.
set -uo pipefail
work=${1:-build/tests/line_rate}
rtl=${RTL:-rtl}
sim=${SIM_RUN:-$(make -s --no-print-directory -f tools/tools.mk --eval 'sim-command: ; @echo $(SIM_BATCH_RUN)' sim-command)}
jobs=${LINE_RATE_JOBS:-8}

# ROB_ENTRIES:HOLD:WORST:BOUND, as listed
listed="48:349:8.63:10.00 64:480:8.48:10.00"
# Seeds of the random cases, starting lanes of further write cases, and seeds of the cases with
# late starts: seed 61 gives the worst figure at 8 cycles per entry at both sizes in the sweeps,
# lanes 00122020 and 11232201 gave figures beyond those listed before the bound, writes with host h
# from line h (a fixed case) miss the rate one cycle beyond HOLD at 48 entries, and late starts
# with seed 7 at 64.
seeds="1 61"
lanes="00122020 11232201"
staggered="7"

if [ -z "$sim" ]; then
    echo "FAIL: no simulator command in tools/tools.mk"
    exit 2
fi
rm -rf "$work"
mkdir -p "$work"
SIM_RUN="$sim" timeout 3600 python3 scripts/line_rate.py check --rtl "$rtl" --work "$work" --jobs "$jobs" \
    --seeds $seeds --lanes $lanes --staggered $staggered --listed $listed
status=$?
case $status in
    0) echo "pass: every host keeps one line per 8 cycles at 8 cycles per reorder entry" ;;
    1) echo "FAIL: the line rate is missed at 8 cycles per reorder entry, with the figures listed" ;;
    *) echo "FAIL: the listed figures or the runs, see above and $work"; status=2 ;;
esac
exit $status
